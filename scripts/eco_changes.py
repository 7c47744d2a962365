#!/usr/bin/env python3
import re
import sys
from collections import Counter

FILL = re.compile(r"(FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"eco_changes: {path} has no {name} section")
        found[name] = [statement.strip() for statement in match.group(1).split(";") if statement.strip()]
    return found


def components(statements):
    cells = {}
    for statement in statements:
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        cells[words[1]] = (words[2], place.groups() if place else None)
    return cells


def nets(statements):
    wiring = {}
    for statement in statements:
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        wiring[name] = " ".join(statement[routed:].split()) if routed >= 0 else ""
    return wiring


def main():
    before_path, after_path = sys.argv[1:3]
    before = sections(before_path)
    after = sections(after_path)
    old = {name: cell for name, cell in components(before["COMPONENTS"]).items() if not FILL.match(cell[0])}
    new = {name: cell for name, cell in components(after["COMPONENTS"]).items() if not FILL.match(cell[0])}
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    kept = sorted(set(old) & set(new))
    resized = [name for name in kept if old[name][0] != new[name][0]]
    moved = [name for name in kept if old[name][1] != new[name][1]]
    old_wires = nets(before["NETS"])
    new_wires = nets(after["NETS"])
    rerouted = [name for name in set(old_wires) & set(new_wires) if old_wires[name] != new_wires[name]]

    print(f"eco changes: {before_path} to {after_path}, fill cells left out")
    print(f"cells added     {len(added):6d}")
    print(f"cells removed   {len(removed):6d}")
    print(f"cells resized   {len(resized):6d}")
    print(f"cells moved     {len(moved):6d}")
    print(f"nets rerouted   {len(rerouted):6d}  of {len(old_wires)} nets of the start")
    print(f"nets added      {len(set(new_wires) - set(old_wires)):6d}")
    print(f"nets removed    {len(set(old_wires) - set(new_wires)):6d}")
    print("added by master: " + ", ".join(f"{count} {master}" for master, count in
                                          sorted(Counter(new[name][0] for name in added).items())))
    for name in resized:
        print(f"resized {name} {old[name][0]} {new[name][0]}")
    for name in moved:
        print(f"moved {name} {old[name][1]} {new[name][1]}")


if __name__ == "__main__":
    main()
