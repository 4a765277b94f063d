# Compare an ECO's DEF with its start

import sys


def read_sections(path):
    sections = {}
    name = None
    entries = None
    entry = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                    name = words[0]
                    entries = {}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                sections[name] = entries
                name = None
                continue
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entries[text.split()[1]] = text
                entry = []
    return sections


start_file, eco_file, list_file = sys.argv[1:4]
start = read_sections(start_file)
eco = read_sections(eco_file)
failed = False

# Cells, fill included, supplies and pins stay as they were
for section in ("COMPONENTS", "SPECIALNETS", "PINS"):
    before = start.get(section, {})
    after = eco.get(section, {})
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    print(f"compare: {section.lower()}: {len(after)}, {len(changed)} changed")
    for name in changed[:20]:
        print(f"compare:   {name}")
    failed = failed or bool(changed)

# Nets whose connections or wires differ
before = start.get("NETS", {})
after = eco.get("NETS", {})
added = sorted(after.keys() - before.keys())
removed = sorted(before.keys() - after.keys())
rerouted = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])
with open(list_file, "w") as out:
    out.write(f"# Nets that differ between {start_file} and {eco_file}, written by flow/common/eco_compare.py\n")
    for kind, names in (("added", added), ("removed", removed), ("rerouted", rerouted)):
        for name in names:
            out.write(f"{kind}\t{name}\n")
print(f"compare: nets: {len(after)}, {len(rerouted)} rerouted, {len(added)} added, {len(removed)} removed, listed in {list_file}")
if failed:
    print("compare: FAIL, the placement, supplies or pins changed")
    sys.exit(1)
