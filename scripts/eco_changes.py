#!/usr/bin/env python3
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def read_def(path):
    """Components by name, and each net's connections and wiring as text."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                match = COMPONENT.match(stripped)
                name, master, _, x, y, orient = match.groups()
                components[name] = (master, x, y, orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = [[], []]
                    nets[name] = current
                    current[0].append(stripped)
                elif current is not None:
                    target = 1 if re.match(r"^\+\s+(ROUTED|FIXED|COVER|NOSHIELD)|^NEW\s", stripped) or current[1] else 0
                    current[target].append(stripped)
                if stripped.endswith(";") and current is not None:
                    current = None
    return components, {name: (" ".join(pins), " ".join(wires)) for name, (pins, wires) in nets.items()}


before_components, before_nets = read_def(sys.argv[1])
after_components, after_nets = read_def(sys.argv[2])


def logic(components):
    return {name: value for name, value in components.items() if not FILL.match(value[0])}


before = logic(before_components)
after = logic(after_components)
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
common = sorted(set(before) & set(after))
resized = [name for name in common if before[name][0] != after[name][0]]
moved = [name for name in common if before[name][1:] != after[name][1:]]
fill_before = set(before_components) - set(before)
fill_after = set(after_components) - set(after)
new_nets = sorted(set(after_nets) - set(before_nets))
gone_nets = sorted(set(before_nets) - set(after_nets))
rerouted = sorted(name for name in set(before_nets) & set(after_nets) if before_nets[name][1] != after_nets[name][1])
repinned = sorted(name for name in set(before_nets) & set(after_nets) if before_nets[name][0] != after_nets[name][0])

print(f"cells added {len(added)}")
for name in added:
    master, x, y, orient = after[name]
    print(f"  {name} {master} {int(x) / 1000:.3f} {int(y) / 1000:.3f} {orient}")
print(f"cells removed {len(removed)}")
for name in removed:
    print(f"  {name} {before[name][0]}")
print(f"cells resized {len(resized)}")
for name in resized:
    print(f"  {name} {before[name][0]} to {after[name][0]} at {int(after[name][1]) / 1000:.3f} {int(after[name][2]) / 1000:.3f}")
print(f"cells moved {len(moved)}")
for name in moved:
    if name in resized:
        continue
    print(f"  {name} {before[name][1:]} to {after[name][1:]}")
print(f"fill cells removed {len(fill_before - fill_after)}, added {len(fill_after - fill_before)}")
print(f"nets new {len(new_nets)}, removed {len(gone_nets)}, existing with other pins {len(repinned)}, existing with other wiring {len(rerouted)}")
print(f"nets rerouted {len(new_nets) + len(rerouted)}")
print("  new: " + " ".join(new_nets))
print("  other pins: " + " ".join(repinned))
print("  other wiring, same pins: " + " ".join(name for name in rerouted if name not in repinned))
