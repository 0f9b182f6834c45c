#!/usr/bin/env python3
import os
import re
import sys


def fail(message):
    print(f"spare cells: FAIL, {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {' '.join(words)[:80]}")
        name = words[1]
        if not name.startswith("spare_"):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            fail(f"spare cell {name} is not placed in {path}")
        components[name] = (words[2], place.group(2), place.group(3), place.group(4))
    nets = {}
    for entry in section(text, "NETS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed net in {path}: {' '.join(words)[:80]}")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[words[1]] = [(instance, pin) for instance, pin in pins if instance != "PIN"]
    return components, nets


def read_directions(lef_path, masters):
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error.strerror}")
    directions = {}
    for master in masters:
        match = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.S | re.M)
        if not match:
            fail(f"no {master} in {lef_path}")
        pins = re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", match.group(1), re.S | re.M)
        directions[master] = {name: re.search(r"DIRECTION (\w+)", body).group(1) for name, body in pins
                             if "DIRECTION" in body and not re.search(r"USE (POWER|GROUND)", body)}
    return directions


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: check_spare_cells.py FLOORPLAN.def FINAL.def CELLS.lef [USED.txt]")
    floorplan_path, final_path, lef_path = sys.argv[1:4]
    used = set()
    if len(sys.argv) == 5:
        try:
            used = set(open(sys.argv[4]).read().split())
        except OSError as error:
            fail(f"cannot read {sys.argv[4]}: {error.strerror}")
        if not used:
            fail(f"no spare cells listed in {sys.argv[4]}")
    tie = os.environ.get("SPARE_TIE_CELL", "")
    cells = os.environ.get("SPARE_CELLS", "").split()
    clock = os.environ.get("SPARE_CLOCK", "")
    if not tie or not cells or not clock:
        fail("SPARE_TIE_CELL, SPARE_CELLS and SPARE_CLOCK must be set")
    flops = [cell for cell in cells if cell.startswith("DFF")]
    if len(flops) != 1:
        fail(f"SPARE_CELLS must name one flop, not {len(flops)}")
    flop = flops[0]
    planned, _ = read_def(floorplan_path)
    final, nets = read_def(final_path)
    if not planned:
        fail(f"no spare cells in {floorplan_path}")

    faults = []
    for name in sorted(used - set(planned)):
        faults.append(f"{name} is listed as used but is no spare cell of the floorplan")
    for name in sorted(set(planned) | set(final)):
        if name not in final:
            faults.append(f"{name} is gone")
        elif name not in planned:
            faults.append(f"{name} was added after the floorplan")
        elif planned[name] != final[name]:
            faults.append(f"{name} changed from {' '.join(planned[name])} to {' '.join(final[name])}")

    groups = {}
    for name, (master, *_) in final.items():
        match = re.fullmatch(r"spare_(\d+)_(\d+)", name)
        if not match:
            faults.append(f"{name} is no spare group member")
            continue
        groups.setdefault(int(match.group(1)), {})[int(match.group(2))] = master
    mix = [tie] + cells
    directions = read_directions(lef_path, sorted(set(mix)))
    connected = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                connected[(instance, pin)] = net
    for group, members in sorted(groups.items()):
        masters = [members[index] for index in sorted(members)]
        if masters != mix:
            faults.append(f"group {group} holds {' '.join(masters)}")
            continue
        tie_net = f"spare_{group}_tie"
        for index, master in enumerate(masters):
            instance = f"spare_{group}_{index}"
            if instance in used:
                continue
            for pin, direction in directions[master].items():
                net = connected.get((instance, pin))
                if master == flop and pin == "CLK":
                    if not net or not (net == clock or net.endswith(f"_{clock}")):
                        faults.append(f"{instance}/CLK on {net or 'no net'}, not in the tree of {clock}")
                    continue
                wanted = tie_net if direction == "INPUT" or master == tie else None
                if net != wanted:
                    faults.append(f"{instance}/{pin} ({direction.lower()}) on {net or 'no net'}, not {wanted or 'open'}")
        others = [f"{instance}/{pin}" for instance, pin in nets.get(tie_net, []) if not instance.startswith(f"spare_{group}_")
                  or instance in used]
        if others:
            faults.append(f"{tie_net} also reaches {others[0]}")

    left = {}
    for name, (master, *_) in final.items():
        if name not in used and master != tie:
            left[master] = left.get(master, 0) + 1

    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        fail(f"{len(faults)} faults in {len(final)} spare cells")
    if used:
        print(f"spare cells: {len(used)} used by the metal ECO: {' '.join(sorted(used))}")
    print("spare cells: left " + ", ".join(f"{master} {left.get(master, 0)}" for master in sorted(set(cells))))
    print(f"spare cells: PASS, {len(groups)} groups of {len(mix)} cells ({' '.join(mix)}), placed as at the floorplan, "
          f"the unused ones with inputs tied and outputs open, flops on {clock}")


if __name__ == "__main__":
    main()
