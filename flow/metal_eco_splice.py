"""usage: metal_eco_splice.py BASE.def ROUTE.def TOUCHED.txt OUT.def

Writes BASE.def with the NETS entries of the nets named in TOUCHED.txt taken from ROUTE.def, where the metal
ECO routed them with every other net held as special wiring. New nets are appended to the NETS section. A net
that is not touched but has other pins in ROUTE.def is an error, as is a touched net that ROUTE.def lacks."""

import re
import sys


def fail(message):
    sys.exit(f"metal ECO splice: {message}")


def read_nets(path):
    """Lines before NETS, the entries in order as (name, text), and the lines from END NETS on."""
    head, entries, tail = [], [], []
    part = head
    current = None
    with open(path) as handle:
        for line in handle:
            if part is head and re.match(r"NETS \d+ ;", line):
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                match = re.match(r"\s*- (\S+)", line)
                if current is None:
                    if not match:
                        fail(f"{path}: unparsed line in NETS: {line.rstrip()}")
                    current = [match.group(1), line]
                else:
                    current[1] += line
                if line.rstrip().endswith(";"):
                    entries.append(tuple(current))
                    current = None
                continue
            part.append(line)
    if part is not tail or current is not None:
        fail(f"{path}: no complete NETS section")
    return head, entries, tail


def connections(text):
    """An entry's pins and properties, without its wiring."""
    text = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return " ".join(text.replace(";", " ").split())


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    base_path, route_path, touched_path, out_path = sys.argv[1:]
    touched = set(open(touched_path).read().split())
    head, base, tail = read_nets(base_path)
    _, routed, _ = read_nets(route_path)
    routed = dict(routed)

    missing = sorted(name for name in touched if name not in routed)
    if missing:
        fail(f"touched nets not in {route_path}: {' '.join(missing)}")

    base_names = set()
    out = []
    replaced = 0
    for name, text in base:
        base_names.add(name)
        if name in touched:
            text = routed[name]
            replaced += 1
        elif name in routed and connections(routed[name]) != connections(text):
            fail(f"net {name} has other pins in {route_path} but is not touched")
        out.append(text)
    added = [name for name in routed if name not in base_names]
    for name in added:
        if name not in touched:
            fail(f"new net {name} is not in the touched list")
        out.append(routed[name])

    with open(out_path, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(out)} ;\n")
        handle.writelines(out)
        handle.writelines(tail)
    print(f"metal ECO splice: {replaced} nets replaced, {len(added)} added, {len(out)} nets in {out_path}")


main()
