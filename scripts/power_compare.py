#!/usr/bin/env python3
"""Before-and-after table of two power breakdowns

Reads the classes.json files that power_classes.py writes for two layouts
and prints a reStructuredText table of the block's power by class and clock
domain, for one activity, in milliwatts.

With --levels, prints one layout's table with a column for each level.

Usage: power_compare.py ACTIVITY BEFORE_LABEL BEFORE.json AFTER_LABEL AFTER.json
       power_compare.py --levels ACTIVITY CLASSES.json
"""

import json
import sys

CLASSES = ["clock to gates", "clock gates", "clock below gates", "flops", "logic", "repair and hold",
           "port buffers", "spares", "SRAMs"]
DOMAINS = ["core", "axi", "ts", "none"]


def totals(path, activity, only_level=None):
    data = json.load(open(path))
    if activity not in data:
        raise ValueError(f"{path} has no activity '{activity}'")
    table = data[activity]["table"]
    rows = {}
    for key, value in table.items():
        level, kind, domain, part = key.split("|")
        if only_level is not None and level != only_level:
            continue
        name = "leakage" if part == "leakage" else kind
        rows[name] = rows.get(name, 0.0) + value * 1e3
        rows["domain " + domain] = rows.get("domain " + domain, 0.0) + value * 1e3
        rows["total"] = rows.get("total", 0.0) + value * 1e3
    return rows


def levels(activity, path):
    top, partitions = totals(path, activity, "top"), totals(path, activity, "partitions")
    names = CLASSES + ["leakage", "total"] + ["domain " + domain for domain in DOMAINS]
    width = max(len(name) for name in names) + 2
    rule = f"{'=' * width}  {'=' * 10}  {'=' * 10}  {'=' * 10}"
    print(rule)
    print(f"{'Class (' + activity + ')':<{width}}  {'top':>10}  {'partitions':>10}  {'block':>10}")
    print(rule)
    for name in names:
        a, b = top.get(name, 0.0), partitions.get(name, 0.0)
        print(f"{name:<{width}}  {a:10.3f}  {b:10.3f}  {a + b:10.3f}")
    print(rule)
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--levels":
        try:
            return levels(sys.argv[2], sys.argv[3])
        except (OSError, ValueError, KeyError) as error:
            print(f"power_compare: FAIL {error}")
            return 1
    if len(sys.argv) != 6:
        print(__doc__)
        return 1
    activity, before_label, before_path, after_label, after_path = sys.argv[1:]
    try:
        before, after = totals(before_path, activity), totals(after_path, activity)
    except (OSError, ValueError, KeyError) as error:
        print(f"power_compare: FAIL {error}")
        return 1
    names = CLASSES + ["leakage", "total"] + ["domain " + domain for domain in DOMAINS]
    width = max(len(name) for name in names) + 2
    rule = f"{'=' * width}  {'=' * 10}  {'=' * 10}  {'=' * 10}"
    print(rule)
    print(f"{'Class (' + activity + ')':<{width}}  {before_label:>10}  {after_label:>10}  {'Change':>10}")
    print(rule)
    for name in names:
        old, new = before.get(name, 0.0), after.get(name, 0.0)
        print(f"{name:<{width}}  {old:10.3f}  {new:10.3f}  {new - old:+10.3f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
