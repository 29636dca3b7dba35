#!/usr/bin/env python3
"""Compare the hand-off files of two release manifests, item by item.

Each manifest is a file written by make_manifest.py. The comparison passes only when both list the
same items and every item has the same size and SHA-256 digest in both. It fails on a manifest
that it cannot read, on an item that only one of them lists and on any difference.

Usage: compare_manifests.py FIRST.rst SECOND.rst
"""

import re
import sys

ROW = re.compile(r"^(?P<item>\S.*?)\s{2,}(?P<path>\S+)\s{2,}(?P<size>[0-9,]+)\s{2,}(?P<digest>[0-9a-f]{64})$")


def read_manifest(path):
    """Return the fields and the items of a manifest; stop on a table row that does not parse."""
    fields = {}
    items = {}
    section = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if re.fullmatch(r"=+(  =+)+", line):
                section += 1
                continue
            # Tables: rules 1-3 enclose the field table, rules 4-6 the item table
            if section == 2 and line.strip():
                name, _, value = line.partition("  ")
                fields[name.strip()] = value.strip()
            elif section == 5 and line.strip():
                match = ROW.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: row does not parse: {line}")
                items[match["item"]] = (match["path"], int(match["size"].replace(",", "")), match["digest"])
    if section != 6 or not items:
        raise ValueError(f"{path}: expected two tables, found {section} table rules and {len(items)} items")
    return fields, items


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        manifests = [read_manifest(path) for path in sys.argv[1:]]
    except (OSError, ValueError) as error:
        print(f"compare_manifests: FAIL, {error}")
        return 1
    (fields_a, items_a), (fields_b, items_b) = manifests
    for label, fields in zip(("first ", "second"), (fields_a, fields_b)):
        print(f"compare_manifests: {label} commit {fields.get('Commit', '?')}, run {fields.get('Run', '?')}")
    differ = 0
    for item in list(items_a) + [name for name in items_b if name not in items_a]:
        if item not in items_a or item not in items_b:
            print(f"MISS {item}: listed in one manifest only")
            differ += 1
            continue
        (_, size_a, digest_a), (_, size_b, digest_b) = items_a[item], items_b[item]
        if (size_a, digest_a) == (size_b, digest_b):
            print(f"same {item:28} {size_a:>15,} bytes  {digest_a}")
        else:
            print(f"MISS {item:28} {size_a:>15,} / {size_b:,} bytes  {digest_a[:16]} / {digest_b[:16]}")
            differ += 1
    total = len(set(items_a) | set(items_b))
    if differ:
        print(f"compare_manifests: FAIL, {differ} of {total} items differ")
        return 1
    print(f"compare_manifests: PASS, {total} of {total} items have the same size and SHA-256")
    return 0


if __name__ == "__main__":
    sys.exit(main())
