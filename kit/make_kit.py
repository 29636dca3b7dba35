#!/usr/bin/env python3
# Seven-metal ASAP7 platform

import re
import shutil
import sys
from pathlib import Path

UPPER_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
UPPER_WORD = re.compile(r"\b(" + "|".join(UPPER_LAYERS) + r")\b", re.IGNORECASE)
TOP_METAL = 7


def read(path):
    with open(path, newline="") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w", newline="") as handle:
        handle.write(text)


def names_upper(text):
    return UPPER_WORD.search(text) is not None


def strip_tech_lef(path):
    lines = read(path).splitlines(keepends=True)
    kept = []
    removed = []
    i = 0
    while i < len(lines):
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[i])
        if not match:
            kept.append(lines[i])
            i += 1
            continue
        kind, name = match.groups()
        end = i + 1
        while end < len(lines) and not re.match(r"^END\s+" + re.escape(name) + r"\b", lines[end]):
            end += 1
        block = lines[i:end + 1]
        inner_layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.MULTILINE)
        if kind == "LAYER":
            drop = name in UPPER_LAYERS
        else:
            drop = any(layer in UPPER_LAYERS for layer in inner_layers)
        if drop:
            removed.append(f"{kind} {name}")
        else:
            kept.extend(block)
        i = end + 1
    write(path, "".join(kept))
    return removed


def drop_lines(path, predicate):
    lines = read(path).splitlines(keepends=True)
    kept = [line for line in lines if not predicate(line)]
    write(path, "".join(kept))
    return len(lines) - len(kept)


def strip_layer_map(path):
    text = read(path)

    def trim(match):
        entries = match.group(1).split(";")
        kept = [entry for entry in entries if not names_upper(entry.split(":")[0].split(".")[0])]
        return "layer_map(" + ";".join(kept) + ")"

    text, count = re.subn(r"layer_map\(([^)]*)\)", trim, text)
    write(path, text)
    return drop_lines(path, lambda line: ("<connection>" in line or "<symbols>" in line) and names_upper(line))


def strip_layer_properties(path):
    text = read(path)
    blocks = re.split(r"(?<=</properties>\n)", text)
    kept = []
    dropped = 0
    for block in blocks:
        name = re.search(r"<name>([^<]*)</name>", block)
        if "<properties>" in block and name and names_upper(name.group(1)):
            dropped += 1
            continue
        kept.append(block)
    write(path, "".join(kept))
    return dropped


def strip_drc_deck(path):
    lines = read(path).splitlines(keepends=True)
    kept = []
    dropped = 0
    for line in lines:
        if "all_drawing" in line and "[" in line:
            trimmed = re.sub(r"\s*:(" + "|".join(UPPER_LAYERS) + r"),", "", line, flags=re.IGNORECASE)
            dropped += trimmed != line
            kept.append(trimmed)
        elif names_upper(line):
            dropped += 1
        else:
            kept.append(line)
    write(path, "".join(kept))
    return dropped


def strip_rcx_rules(path):
    lines = read(path).splitlines(keepends=True)
    kept = []
    dropped = 0
    i = 0
    while i < len(lines):
        line = lines[i]
        header = re.match(r"^Metal\s+(\d+)\s+([A-Z]+.*)$", line)
        if line.startswith("LayerCount"):
            kept.append(f"LayerCount {TOP_METAL}\n")
            i += 1
            continue
        if not header:
            kept.append(line)
            i += 1
            continue
        numbers = [int(n) for n in re.findall(r"\d+", line)]
        end = i + 1
        if len(numbers) > 1:
            while end < len(lines) and not lines[end].startswith("END DIST"):
                end += 1
            end += 1
        else:
            while end < len(lines) and lines[end].startswith("WIDTH"):
                end += 1
        if max(numbers) > TOP_METAL:
            dropped += 1
        else:
            kept.extend(lines[i:end])
        i = end
    write(path, "".join(kept))
    return dropped


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_kit.py STOCK_PLATFORM_DIR TARGET_DIR")
    source = Path(sys.argv[1])
    target = Path(sys.argv[2])
    if not (source / "config.mk").is_file():
        sys.exit(f"make_kit: no platform at {source}")

    print(f"make_kit: copying {source} to {target}")
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=False)

    # Cut the technology LEF at M7
    removed = strip_tech_lef(target / "lef" / "asap7_tech_1x_201209.lef")
    print(f"make_kit: tech LEF, removed {len(removed)}: {' '.join(removed)}")

    # Drop tracks and RC lines above M7
    count = drop_lines(target / "openRoad" / "make_tracks.tcl",
                       lambda line: re.match(r"^\s*make_tracks\s+(\S+)", line) is not None
                       and names_upper(line.split()[1]))
    print(f"make_kit: make_tracks.tcl, removed {count} lines")
    count = drop_lines(target / "setRC.tcl",
                       lambda line: re.search(r"-(layer|via)\s+(\S+)", line) is not None
                       and names_upper(re.search(r"-(layer|via)\s+(\S+)", line).group(2)))
    print(f"make_kit: setRC.tcl, removed {count} lines")

    # Trim the KLayout layer maps and DRC deck
    count = strip_layer_map(target / "KLayout" / "asap7.lyt")
    print(f"make_kit: asap7.lyt, removed the upper layer map entries and {count} connection lines")
    count = strip_layer_properties(target / "KLayout" / "asap7.lyp")
    print(f"make_kit: asap7.lyp, removed {count} layer entries")
    count = strip_drc_deck(target / "drc" / "asap7.lydrc")
    print(f"make_kit: asap7.lydrc, removed or trimmed {count} lines")

    # Cut the extraction rules at metal 7
    count = strip_rcx_rules(target / "rcx_patterns.rules")
    print(f"make_kit: rcx_patterns.rules, removed {count} tables")

    # Drop the LibreLane set-up, which this flow never reads and which lists M8 and M9 RC
    shutil.rmtree(target / "openlane")
    print("make_kit: removed openlane/")

    print(f"make_kit: done, {target}")


if __name__ == "__main__":
    main()
