import os
import re
from collections import Counter, defaultdict

import numpy
import pya

# units of the standard cells, by instance path
ports = "abi"
units = [
    ("port a", 0x4e79a7),
    ("port b", 0x59a14f),
    ("port i", 0xb07aa1),
    ("Sync tracker", 0xf28e2b),
    ("peer delay engine", 0xedc948),
    ("time base and grid", 0xe15759),
    ("register block", 0x9c755f),
    ("other logic", 0xbab0ac),
]
order = {name: index for index, (name, _) in enumerate(units)}
other = order["other logic"]
unit_rules = [
    (re.compile(r"(g_port|g_rx_reset)\[(\d)\]\."), None),
    (re.compile(r"u_sync_track\."), "Sync tracker"),
    (re.compile(r"u_pdelay\."), "peer delay engine"),
    (re.compile(r"(u_time_base|u_tx_grid|u_tx_time_copy|g_rx_copy\[\d\])\."), "time base and grid"),
    (re.compile(r"(u_config|u_axi)\."), "register block"),
]


def unit_of(path):
    for pattern, unit in unit_rules:
        found = pattern.match(path)
        if found:
            return order[unit] if unit else int(found.group(2))
    return other


def pin_unit(name):
    found = re.search(r"_([%s])(_|$)" % ports, name)
    if found:
        return ports.index(found.group(1))
    if name.startswith("axi_"):
        return order["register block"]
    return None


def sram_label(path):
    parts = path.split(".")[:-1]
    loop = re.fullmatch(r"g_(\w+)\[(\d+)\]", parts[-2]) if len(parts) > 1 else None
    if loop:
        # the link-delay histories are indexed by port
        index = int(loop.group(2))
        if loop.group(1) == "history" and index < len(ports):
            return f"history {ports[index]}"
        return f"{loop.group(1)} {index}"
    words = parts[-1].removeprefix("u_").split("_")
    if len(words[-1]) == 1:
        words[-1] = words[-1].upper()
    return " ".join(words)


# macro sizes from the kit's LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sram_macros = ("fakeram7_128x64", "fakeram7_64x256", "fakeram7_64x28")
lefs = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{macro}.lef" for macro in sram_macros]
sizes = {}
for name in lefs:
    macro = None
    for line in open(os.path.join(platform, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# layout from the DEF
units_per_um = 1000.0
die = None
rows = []
components = {}
unplaced = []
blockages = []
straps = []
pins = []
nets = []
section = None
net = None
pin = None
placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for line in open(def_in):
    words = line.split()
    if not words:
        continue
    if words[0] == "END" and len(words) > 1:
        section = None
        continue
    if section is None:
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "UNITS":
            units_per_um = float(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[index]) / units_per_um for index in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        continue

    if section == "COMPONENTS":
        if words[0] == "-" and not words[2].startswith("FILLER"):
            found = placed.match(line.strip())
            if found:
                name, macro, x, y, orientation = found.groups()
                components[name.replace("\\", "")] = (macro, int(x), int(y), orientation)
            else:
                unplaced.append(words[1])
    elif section == "PINS":
        if words[0] == "-":
            pin = [words[1], None, "USE" in words and words[words.index("USE") + 1] == "SIGNAL"]
            pins.append(pin)
        elif len(words) > 4 and words[1] in ("PLACED", "FIXED"):
            pin[1] = (int(words[3]), int(words[4]))
    elif section == "BLOCKAGES":
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            blockages.append([int(words[at + index]) for index in (2, 3, 6, 7)])
    elif section == "SPECIALNETS":
        if "M7" in words and "STRIPE" in words:
            at = words.index("M7")
            numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+|\*)\s*\)", line)
            (x0, y0), (x1, y1) = numbers[:2]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append((int(words[at + 1]), int(x0), int(y0), int(x1), int(y1)))
    elif section == "NETS":
        if words[0] == "-":
            net = []
            nets.append(net)
        elif words[0] == "+" or words[0] == "NEW":
            net = None
        if net is not None:
            head = line.split(" + ")[0]
            net += [(cell.replace("\\", ""), pin_name) for cell, pin_name in connection.findall(head) if cell != "PIN"]
            if " + " in line or line.rstrip().endswith(";"):
                net = None

if die is None or not components or not nets:
    raise RuntimeError(f"{def_in}: no die area, components or nets")
if unplaced:
    raise RuntimeError(f"{def_in}: {len(unplaced)} components not placed, first {unplaced[0]}")
die_width, die_height = die[2] - die[0], die[3] - die[1]

# the logic is every standard cell on a signal net, which leaves out taps and decaps
srams = {name: place for name, place in components.items() if place[0] in sram_macros}
neighbours = defaultdict(list)
for members in nets:
    # scan pins and nets of more than 32 cells are left out because they join unrelated units
    members = [cell for cell, pin_name in members if pin_name not in ("SI", "SE")]
    if len(members) > 32:
        continue
    for cell in members:
        neighbours[cell].append(members)
connected = set()
for members in nets:
    connected.update(cell for cell, _ in members)
logic = sorted(name for name in components if name not in srams and name in connected)
logic_set = set(logic)
missing = sorted({components[name][0] for name in logic} - set(sizes))
if missing:
    raise RuntimeError(f"no LEF size for {', '.join(missing[:5])}")

# Synthesis keeps the RTL path only in register names. Every other cell takes the most common unit among the
# cells it shares a net with, spreading out from the registers one net at a time.
label = {name: unit_of(name) for name in logic if "." in name}
named = len(label)
frontier = set(label)
while frontier:
    candidates = set()
    for cell in frontier:
        for members in neighbours[cell]:
            candidates.update(member for member in members if member not in label and member in logic_set)
    update = {}
    for cell in sorted(candidates):
        votes = Counter(label[member] for members in neighbours[cell] for member in members if member in label)
        if votes:
            update[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
    label.update(update)
    frontier = set(update)
for name in logic:
    label.setdefault(name, other)

counts = Counter(label[name] for name in logic)
by_name = Counter(unit_of(name) for name in logic if "." in name)
print(f"{len(logic)} cells, {named} named in the RTL hierarchy, {len(logic) - named} placed by connection")
for index, (name, _) in enumerate(units):
    print(f"{name:20s} {counts[index]:7d} {100.0 * counts[index] / len(logic):5.1f} %  named {by_name[index]:6d}")

# cells at four times the resolution, then a pixel takes its most common unit where cells cover half of it
scale = 3.6
fine = 4
left, top = 24, 16
width_px, height_px = round(die_width * scale), round(die_height * scale)
to_fine = scale * fine / units_per_um
raster = numpy.zeros((height_px * fine, width_px * fine), numpy.uint8)
for name in logic:
    macro, x, y, orientation = components[name]
    width, height = sizes[macro]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y1 = round(x * to_fine), raster.shape[0] - round(y * to_fine)
    x1, y0 = round((x + width * units_per_um) * to_fine), raster.shape[0] - round((y + height * units_per_um) * to_fine)
    raster[max(y0, 0):y1, max(x0, 0):x1] = label[name] + 1
blocks = raster.reshape(height_px, fine, width_px, fine)
votes = numpy.stack([(blocks == index + 1).sum(axis=(1, 3)) for index in range(len(units))])
dominant = votes.argmax(axis=0)
filled = votes.sum(axis=0) >= fine * fine // 2

palette = numpy.array([[(color >> 16) & 255, (color >> 8) & 255, color & 255] for _, color in units], numpy.uint8)
core_color = numpy.array([238, 238, 238], numpy.uint8)
row_area = numpy.zeros((height_px, width_px), bool)
row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
for x, y, count, step in rows:
    row_area[height_px - round((y + row_height) * scale / units_per_um):height_px - round(y * scale / units_per_um),
             round(x * scale / units_per_um):round((x + count * step) * scale / units_per_um)] = True
pixels = numpy.full((height_px, width_px, 3), 255, numpy.uint8)
pixels[row_area] = core_color
pixels[filled] = palette[dominant[filled]]

image_width = width_px + 2 * left
image_height = height_px + top + 120
canvas = numpy.full((image_height, image_width, 4), 255, numpy.uint8)
canvas[top:top + height_px, left:left + width_px, :3] = pixels[..., ::-1]
data = canvas.tobytes()
image = pya.QImage(data, image_width, image_height, image_width * 4, pya.QImage.Format_RGB32).copy()

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, False)


def point(x, y):
    return pya.QPointF(left + x * scale / units_per_um, top + height_px - y * scale / units_per_um)


def box(x0, y0, x1, y1):
    return pya.QRectF(point(x0, y1), point(x1, y0))


def color(value, alpha=255):
    return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255, alpha)


# keep-out halos, supply straps and SRAMs
painter.setPen(pya.QPen(pya.Qt.NoPen))
painter.setBrush(pya.QBrush(color(0x808080), pya.Qt.BDiagPattern))
for rectangle in blockages:
    painter.drawRect(box(*rectangle))
painter.setBrush(pya.QBrush(color(0x303030, 60)))
for width, x0, y0, x1, y1 in straps:
    painter.drawRect(box(x0 - width // 2, y0, x1 + width // 2, y1))

font = pya.QFont("DejaVu Sans")
font.setPixelSize(10)
painter.setFont(font)
for name in sorted(srams):
    macro, x, y, orientation = srams[name]
    width, height = sizes[macro]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    area = box(x, y, x + width * units_per_um, y + height * units_per_um)
    painter.setPen(pya.QPen(color(0x000000)))
    painter.setBrush(pya.QBrush(color(0x3b3f46)))
    painter.drawRect(area)
    painter.setPen(pya.QPen(color(0xffffff)))
    painter.drawText(area, pya.Qt.AlignCenter.to_i(), sram_label(name))

# pins as ticks outside the die edge
for name, position, signal in pins:
    if not signal or position is None:
        continue
    unit = pin_unit(name)
    painter.setPen(pya.QPen(color(0x404040 if unit is None else units[unit][1])))
    x, y = position
    at = point(x, y)
    if x <= die[0] * units_per_um + 1000:
        painter.drawLine(pya.QLineF(at.x - 7, at.y, at.x - 2, at.y))
    elif x >= die[2] * units_per_um - 1000:
        painter.drawLine(pya.QLineF(at.x + 2, at.y, at.x + 7, at.y))
    elif y <= die[1] * units_per_um + 1000:
        painter.drawLine(pya.QLineF(at.x, at.y + 2, at.x, at.y + 7))
    else:
        painter.drawLine(pya.QLineF(at.x, at.y - 7, at.x, at.y - 2))

# spare cell groups as marks at their centres
spare_groups = {}
for name, (macro, x, y, orientation) in components.items():
    found = re.fullmatch(r"spare_(\d+)_\d+", name)
    if found:
        width = sizes[macro][0] * units_per_um
        low_x, high_x, low_y = spare_groups.get(found.group(1), (x, x + width, y))
        spare_groups[found.group(1)] = (min(low_x, x), max(high_x, x + width), low_y)
# groups with cells that a metal ECO uses (the list given as spares_used) are marked apart from free ones
used_groups = set()
if globals().get("spares_used"):
    for name in open(spares_used).read().split():
        found = re.fullmatch(r"spare_(\d+)_\d+", name)
        if not found or found.group(1) not in spare_groups:
            raise SystemExit(f"{name} in {spares_used} is no placed spare cell")
        used_groups.add(found.group(1))
painter.setPen(pya.QPen(color(0x000000)))
for group, (low_x, high_x, low_y) in spare_groups.items():
    painter.setBrush(pya.QBrush(color(0xe8231e if group in used_groups else 0xffd400)))
    at = point((low_x + high_x) / 2, low_y)
    painter.drawRect(pya.QRectF(at.x - 3.5, at.y - 3.5, 7, 7))

painter.setPen(pya.QPen(color(0x000000)))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(pya.QRectF(left - 0.5, top - 0.5, width_px, height_px))

# legend
entries = [(name, value, pya.Qt.SolidPattern) for name, value in units]
entries += [("SRAM", 0x3b3f46, pya.Qt.SolidPattern), ("keep-out", 0x808080, pya.Qt.BDiagPattern), ("M7 supply strap", 0xc0c0c0, pya.Qt.SolidPattern)]
entries += [(f"spare group ({len(spare_groups) - len(used_groups)})", 0xffd400, pya.Qt.SolidPattern)]
if used_groups:
    entries += [(f"spare group used by the ECO ({len(used_groups)})", 0xe8231e, pya.Qt.SolidPattern)]
font.setPixelSize(12)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
caption = f"{die_width:g} x {die_height:g} um, {len(logic):,} cells, pins coloured by unit"
x, y = left, top + height_px + 16
for name, value, pattern in entries:
    advance = 18 + metrics.horizontalAdvance(name) + 16
    if x + advance > left + width_px:
        x, y = left, y + 20
    painter.setPen(pya.QPen(color(0x606060)))
    painter.setBrush(pya.QBrush(color(value), pattern))
    painter.drawRect(pya.QRectF(x, y, 12, 12))
    painter.setPen(pya.QPen(color(0x000000)))
    painter.drawText(pya.QPointF(x + 18, y + 11), name)
    x += advance
if x + metrics.horizontalAdvance(caption) > left + width_px:
    y += 20
painter.setPen(pya.QPen(color(0x404040)))
painter.drawText(pya.QRectF(left, y - 2, width_px, 16), pya.Qt.AlignRight.to_i(), caption)
painter.end()

image_height = y + 24
if not image.copy(0, 0, image_width, image_height).save(png, "PNG"):
    raise RuntimeError(f"cannot write {png}")
print(f"wrote {png}, {image_width} x {image_height}")
