#!/usr/bin/env python3
"""Before-and-after table of two power breakdowns

Reads the classes.json files that power_classes.py writes for two layouts
and prints a reStructuredText table of the block's power by class and clock
domain, for one activity, in milliwatts.

Usage: power_compare.py ACTIVITY BEFORE_LABEL BEFORE.json AFTER_LABEL AFTER.json
"""

import json
import sys

CLASSES = ["clock to gates", "clock gates", "clock below gates", "flops", "logic", "repair and hold",
           "port buffers", "spares", "SRAMs"]
DOMAINS = ["core", "axi", "ts", "none"]


def totals(path, activity):
    data = json.load(open(path))
    if activity not in data:
        raise ValueError(f"{path} has no activity '{activity}'")
    table = data[activity]["table"]
    rows = {}
    for key, value in table.items():
        level, kind, domain, part = key.split("|")
        name = "leakage" if part == "leakage" else kind
        rows[name] = rows.get(name, 0.0) + value * 1e3
        rows["domain " + domain] = rows.get("domain " + domain, 0.0) + value * 1e3
        rows["total"] = rows.get("total", 0.0) + value * 1e3
    return rows


def main():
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
