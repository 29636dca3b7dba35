#!/usr/bin/env python3
# Seven-metal platform check

import re
import sys
from pathlib import Path

UPPER_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
UPPER_WORD = re.compile(r"\b(" + "|".join(UPPER_LAYERS) + r")\b", re.IGNORECASE)
RCX_UPPER = re.compile(r"^Metal\s+(\d+)\b.*$|^LayerCount\s+(\d+)")
TEXT_SUFFIXES = {".lef", ".tcl", ".mk", ".lyt", ".lyp", ".lydrc", ".rules", ".sdc", ".cfg", ".v", ".md"}


def routing_layers(tech_lef):
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", tech_lef.read_text(), re.MULTILINE | re.DOTALL):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.MULTILINE):
            layers.append(match.group(1))
    return layers


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_kit.py PLATFORM_DIR")
    platform = Path(sys.argv[1])
    misses = 0

    def report(ok, item, detail=""):
        nonlocal misses
        misses += not ok
        print(f"{'ok  ' if ok else 'MISS'} {item}{': ' + detail if detail else ''}")

    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    print(f"check_kit: {platform}")
    if not tech_lef.is_file():
        report(False, "technology LEF present", str(tech_lef))
        sys.exit(1)

    # Check the routing stack
    layers = routing_layers(tech_lef)
    report(bool(layers) and layers[-1] == "M7", "top routing layer is M7", " ".join(layers))

    # Check every text file for upper layers
    hits = []
    for path in sorted(platform.rglob("*")):
        if not path.is_file() or path.suffix not in TEXT_SUFFIXES:
            continue
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            rcx = RCX_UPPER.match(line) if path.suffix == ".rules" else None
            if UPPER_WORD.search(line):
                hits.append(f"{path.relative_to(platform)}:{number}: {line.strip()[:100]}")
            elif rcx and int(rcx.group(1) or rcx.group(2)) > 7:
                hits.append(f"{path.relative_to(platform)}:{number}: {line.strip()[:100]}")
    report(not hits, "no layer, via or setting above M7", f"{len(hits)} lines")
    for hit in hits[:20]:
        print(f"     {hit}")
    if len(hits) > 20:
        print(f"     ... and {len(hits) - 20} more")

    # Check the routing setting
    config = (platform / "config.mk").read_text()
    setting = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\?=\s*(\S+)", config, re.MULTILINE)
    report(setting is not None and setting.group(1) == "M7", "MAX_ROUTING_LAYER is M7",
           setting.group(1) if setting else "not set")

    print(f"check_kit: {'FAIL' if misses else 'PASS'} ({misses} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
