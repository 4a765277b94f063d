#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys

LEVELS = ("eoc_partition", "tarazed_eoc")
MANIFEST = "manifest.tsv"
GDS_HEADER = b"\x00\x06\x00\x02"


def level_of(name):
    """Return the level that a hand-off file is named by, or None."""
    for level in sorted(LEVELS, key=len, reverse=True):
        if name == level or name.startswith(level + ".") or name.startswith(level + "_"):
            return level
    return None


def head(path, size=1 << 16):
    with open(path, "rb") as file:
        return file.read(size).decode("latin-1")


def problems_of(path):
    """Return what is wrong with one file, judged by its kind."""
    if not path.is_file():
        return ["is missing"]
    if path.stat().st_size == 0:
        return ["is empty"]
    level = level_of(path.name)
    kind = path.suffix
    found = []
    if kind == ".gds" and head(path, 4).encode("latin-1") != GDS_HEADER:
        found.append("has no GDSII header")
    elif kind == ".def" and not re.search(rf"^DESIGN {level} ;", head(path), re.M):
        found.append(f"names no DESIGN {level}")
    elif kind == ".v" and not re.search(rf"^module {level}\b", head(path), re.M):
        found.append(f"does not begin module {level}")
    elif kind == ".lef":
        text = path.read_text(errors="replace")
        if not re.search(rf"^MACRO {level}$", text, re.M):
            found.append(f"has no MACRO {level}")
        pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S)
        for use in ("POWER", "GROUND"):
            if not any(re.search(rf"USE {use} ;", body) for name, body in pins):
                found.append(f"has no supply pin with USE {use}")
    elif kind == ".lib":
        text = head(path, 1 << 20)
        if not re.search(rf'cell \("{level}"\)', text):
            found.append(f"has no cell {level}")
    elif kind == ".spef":
        text = head(path)
        if f'*DESIGN "{level}"' not in text or not re.search(r"^\*C_UNIT \S+ PF$", text, re.M):
            found.append(f"has no SPEF header of {level}")
        elif "*D_NET" not in head(path, 1 << 24):
            found.append("holds no net")
    elif kind == ".tsv":
        lines = path.read_text(errors="replace").splitlines()
        if not lines or lines[0] != "instance\tcell\tx_um\ty_um\torient\tstate":
            found.append("has no spare-cell table header")
        elif len(lines) < 2:
            found.append("lists no spare cell")
        elif any(len(line.split("\t")) != 6 or not line.startswith("spare_") for line in lines[1:]):
            found.append("has a row that is not a spare cell")
    elif kind == ".sdc":
        text = head(path)
        if f"current_design {level}" not in text or "create_clock" not in text:
            found.append(f"holds no clock of {level}")
    return found


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def signoff_line(level, reports, hashes):
    """Return the verdict of a level's whole sign-off run, and whether it judged these files."""
    report = reports / level / "report.json"
    if not report.is_file():
        return f"{level}: no sign-off report in {report.parent}"
    data = json.loads(report.read_text())
    stamp = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
    judged = {pathlib.Path(name).name: digest for name, digest in data.get("inputs", {}).items()}
    matches = []
    for name in (f"{level}.def", f"{level}.gds"):
        if name in judged:
            matches.append(f"{name} {'same' if judged[name] == hashes.get(name) else 'DIFFERENT'}")
    judged_text = ", ".join(matches) if matches else "layout files not listed in the report"
    return f"{level}: {data.get('verdict', 'no verdict')} at {stamp:%Y-%m-%d %H:%M} UTC ({judged_text})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="hand-off folder")
    parser.add_argument("--run", default="", help="name of the layout run that the files come from")
    parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff"),
                        help="folder of the whole sign-off runs")
    parser.add_argument("names", nargs="+", help="files that the hand-off must hold")
    arguments = parser.parse_args()

    # Check every file by its kind
    failures = []
    for name in arguments.names:
        for problem in problems_of(arguments.dir / name):
            failures.append(f"{name} {problem}")
    extra = sorted(path.name for path in arguments.dir.iterdir()
                   if path.name not in arguments.names and path.name != MANIFEST)
    for name in extra:
        failures.append(f"{name} is not a hand-off file; remove it")
    if failures:
        for failure in failures:
            print(f"handoff: {failure}")
        count = f"{len(failures)} problem" + ("s" if len(failures) > 1 else "")
        print(f"handoff: FAIL, {count} in {arguments.dir}; no manifest written")
        (arguments.dir / MANIFEST).unlink(missing_ok=True)
        return 1
    print(f"handoff: {len(arguments.names)} files checked")

    # Hash the files
    rows = []
    hashes = {}
    for name in sorted(arguments.names):
        path = arguments.dir / name
        hashes[name] = sha256_of(path)
        rows.append((name, path.stat().st_size, hashes[name]))

    # Record the commit and the run
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"not clean, {len(changed)} paths changed or untracked"
    made = datetime.datetime.now(datetime.timezone.utc)
    lines = [
        "# Tarazed-EOC hand-off",
        f"# commit {commit} ({tree})",
        f"# run {arguments.run or 'not named'}, made {made:%Y-%m-%d %H:%M} UTC",
    ]
    lines += [f"# sign-off {signoff_line(level, arguments.signoff, hashes)}" for level in LEVELS]
    lines.append("name\tbytes\tsha256")
    lines += [f"{name}\t{size}\t{digest}" for name, size, digest in rows]
    (arguments.dir / MANIFEST).write_text("\n".join(lines) + "\n")

    for line in lines[1:2 + len(LEVELS) + 1]:
        print(f"handoff: {line[2:]}")
    total = sum(size for name, size, digest in rows)
    print(f"handoff: {arguments.dir / MANIFEST}, {len(rows)} files, {total / 1e6:.1f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
