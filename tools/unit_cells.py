import re
import sys
from collections import defaultdict

own_cells = {}
own_area = {}
children = defaultdict(list)
module = None
in_submodules = False
for line in open(sys.argv[1]):
    header = re.match(r"=== (.+) ===", line)
    if header:
        module = header.group(1)
        in_submodules = False
        continue
    if module is None:
        continue
    cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
    if cells:
        own_cells[module] = int(cells.group(1))
        own_area[module] = float(cells.group(2))
        continue
    if re.match(r"\s+\d+\s+- submodules", line):
        in_submodules = True
        continue
    child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
    if in_submodules and child:
        children[module].append((child.group(2), int(child.group(1))))


def total(name):
    cells, area = own_cells.get(name, 0), own_area.get(name, 0.0)
    for child, count in children.get(name, []):
        child_cells, child_area = total(child)
        cells += count * child_cells
        area += count * child_area
    return cells, area


def base(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


if "atoll_tc" not in own_cells:
    sys.exit("no report for atoll_tc in " + sys.argv[1])
units = defaultdict(lambda: [0, 0, 0.0])
for child, count in children["atoll_tc"]:
    cells, area = total(child)
    entry = units[base(child)]
    entry[0] += count
    entry[1] += count * cells
    entry[2] += count * area
units["atoll_tc (top level logic)"] = [1, own_cells["atoll_tc"], own_area["atoll_tc"]]

rows = [(name, str(copies), str(cells), f"{area:.1f}") for name, (copies, cells, area) in sorted(units.items(), key=lambda item: -item[1][1])]
all_cells, all_area = total("atoll_tc")
rows.append(("total", "", str(all_cells), f"{all_area:.1f}"))
widths = [max(len(row[i]) for row in rows + [("Unit", "Copies", "Cells", "Area (um2)")]) for i in range(4)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(("Unit", "Copies", "Cells", "Area (um2)"), widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
