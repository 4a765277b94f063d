#!/usr/bin/env python3
"""Netlist copy with plain names"""

import json
import re
import sys

# Escaped names (\a.b[3]$x) become plain identifiers, so that activity files
# and the timer name every net and instance alike.
ESCAPED = re.compile(r"\\(\S+)\s")


def plain(match, seen):
    name = "e_" + re.sub(r"[^A-Za-z0-9_]", "_", match.group(1))
    if seen.setdefault(name, match.group(1)) != match.group(1):
        raise ValueError(f"{match.group(1)} and {seen[name]} would both become {name}")
    return name + " "


def main():
    if len(sys.argv) not in (3, 4):
        print("plain_names: usage: plain_names.py NETLIST COPY [NAME_MAP]")
        return 1
    try:
        text = open(sys.argv[1]).read()
        seen = {}
        text = ESCAPED.sub(lambda match: plain(match, seen), text)
        open(sys.argv[2], "w").write(text)
        if len(sys.argv) == 4:
            # The map from each escaped name to its plain one, for the parasitics
            json.dump({old: new for new, old in seen.items()}, open(sys.argv[3], "w"))
    except (OSError, ValueError) as error:
        print(f"plain_names: FAIL {error}")
        return 1
    print(f"plain_names: {len(seen)} escaped names made plain in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
