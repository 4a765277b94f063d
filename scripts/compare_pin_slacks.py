#!/usr/bin/env python3
"""Partition pin slacks with views against flat timing."""

import argparse
import csv
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


def fail(message):
    print(f"pins: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["pin", "direction", "setup", "hold"]:
            fail(f"{path} has the columns {reader.fieldnames}")
        for row in reader:
            values = {}
            for check in CHECKS:
                text = row[check]
                if text == "":
                    continue
                try:
                    values[check] = float(text)
                except (TypeError, ValueError):
                    fail(f"{path}: {row['pin']} has {check} slack '{text}'")
            slacks[row["pin"]] = (row["direction"], values)
    if not slacks:
        fail(f"{path} holds no pin")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", type=Path, help="folder with flat_CORNER.tsv and views_CORNER.tsv")
    parser.add_argument("--label", default="", help="name of the view set, for the printed lines")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""

    # Compare each pin that both analyses time
    largest = None
    for corner in CORNERS:
        flat = read_table(args.tables / f"flat_{corner}.tsv")
        views = read_table(args.tables / f"views_{corner}.tsv")
        only_flat = sorted(set(flat) - set(views))
        only_views = sorted(set(views) - set(flat))
        if only_flat or only_views:
            print(f"pins: {label}{corner}: {len(only_flat)} pins timed flat only, {len(only_views)} with views only"
                  + "".join(f"\npins:   flat only {pin}" for pin in only_flat[:10])
                  + "".join(f"\npins:   views only {pin}" for pin in only_views[:10]))
        for check in CHECKS:
            differences = []
            for pin in sorted(set(flat) & set(views)):
                direction, flat_values = flat[pin]
                if check in flat_values and check in views[pin][1]:
                    flat_slack = flat_values[check]
                    view_slack = views[pin][1][check]
                    differences.append((view_slack - flat_slack, pin, direction, view_slack, flat_slack))
            if not differences:
                fail(f"no pin compared at the {corner} corner for {check}")
            worst = max(differences, key=lambda entry: abs(entry[0]))
            above = max(differences)
            below = min(differences)
            mean = sum(entry[0] for entry in differences) / len(differences)
            print(f"pins: {label}{corner} {check}: {len(differences)} pins, views minus flat from "
                  f"{below[0]:+.3f} ns ({below[1]}) to {above[0]:+.3f} ns ({above[1]}), mean {mean:+.3f} ns")
            if largest is None or abs(worst[0]) > abs(largest[0][0]):
                largest = (worst, corner, check)

    (difference, pin, direction, view_slack, flat_slack), corner, check = largest
    print(f"pins: {label}largest difference {difference:+.3f} ns at {pin} ({direction}), {corner} {check}, "
          f"slack {view_slack:.3f} ns with views against {flat_slack:.3f} ns flat")


if __name__ == "__main__":
    main()
