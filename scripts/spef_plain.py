#!/usr/bin/env python3
"""Parasitics copy with the plain names of a netlist copy"""

import json
import re
import sys

# The parasitics name nets and instances as the layout does, with escaped
# names. The netlist copy that the activity file matches has plain names
# instead (plain_names.py), so each name-map entry is translated with the map
# that plain_names.py wrote. A name that is neither in the map nor a plain
# identifier (or such a name with one bit index) stops the copy.
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")
BIT = re.compile(r"(.*)(\[\d+\])$")


def translate(name, names):
    raw = re.sub(r"\\(.)", r"\1", name)
    if raw in names:
        return names[raw], "mapped"
    bit = BIT.match(raw)
    if bit and bit.group(1) in names:
        return names[bit.group(1)] + bit.group(2), "mapped"
    if PLAIN.match(raw):
        return name, "plain"
    raise ValueError(f"name '{name}' is in no map and is not plain")


def main():
    if len(sys.argv) != 4:
        print("spef_plain: usage: spef_plain.py PARASITICS COPY NAME_MAP")
        return 1
    counts = {"mapped": 0, "plain": 0}
    try:
        names = json.load(open(sys.argv[3]))
        with open(sys.argv[1]) as source, open(sys.argv[2], "w") as copy:
            in_map = False
            for line in source:
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                    in_map = False
                if in_map and re.match(r"\*\d+ ", line):
                    index, name = line.split(None, 1)
                    new, kind = translate(name.strip(), names)
                    counts[kind] += 1
                    line = f"{index} {new}\n"
                copy.write(line)
    except (OSError, ValueError) as error:
        print(f"spef_plain: FAIL {error}")
        return 1
    if counts["mapped"] + counts["plain"] == 0:
        print(f"spef_plain: FAIL {sys.argv[1]} has no name map")
        return 1
    print(f"spef_plain: {counts['mapped']} escaped and {counts['plain']} plain names in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
