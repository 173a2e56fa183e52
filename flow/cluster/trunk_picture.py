# Picture of the clock trunk's routed wires, one row per trunk net, each piece drawn in its layer's colour at its
# true x position; and each net's routed length per layer, printed. The nets are those of the DEF that carry the
# clock_trunk rule; their loads are marked in the row of the net that drives them.
# klayout -z -rd def=FILE -rd png=FILE -r trunk_picture.py (offscreen Qt when headless)

import re
import sys

import pya

def_path = globals()["def"]
png_path = globals()["png"]

with open(def_path) as handle:
    text = handle.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit(f"trunk picture: no UNITS in {def_path}")
scale = float(units.group(1))

components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
place = {}
for match in re.finditer(r"\n\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    place[match.group(1)] = (int(match.group(3)) / scale, match.group(2))

nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
nets = {}
for match in re.finditer(r"\n\s*- (\S+)\s+((?:\(\s*\S+\s+\S+\s*\)\s*)+)\+[^;]*?NONDEFAULTRULE clock_trunk[^;]*;", nets_text):
    name, pins, body = match.group(1), match.group(2), match.group(0)
    pieces = []
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        layer = segment.split()[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            pieces.append((layer, previous, current))
            previous = current
    loads = [instance for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins) if pin != "Y"]
    nets[name] = (pieces, loads)
if len(nets) < 8:
    sys.exit(f"trunk picture: {len(nets)} nets with the clock_trunk rule in {def_path}, expected eight or more")

colours = {"M2": 0xE08020, "M3": 0xE0B020, "M4": 0xD02020, "M5": 0x3070D0, "M6": 0x40A040, "M7": 0x207020}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("trunk")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(sorted(colours) + ["CELL"], 1)}
row_pitch = 8.0


# Rows from the port down the trunk: port net, root, repeaters, centre, middles, halves
def rank(name):
    for position, pattern in enumerate(("^clk$", "root", "repeater_(\\d+)", "centre", "middle", "_(west|east)$")):
        found = re.search(pattern, name)
        if found:
            return (position, name)
    return (len(name), name)


order = sorted(nets, key=rank)
print("trunk picture: routed length per layer, um")
for row, name in enumerate(order):
    y = -row * row_pitch
    pieces, loads = nets[name]
    lengths = {}
    for layer, a, b in pieces:
        length = (abs(b[0] - a[0]) + abs(b[1] - a[1])) / scale
        lengths[layer] = lengths.get(layer, 0.0) + length
        if layer not in layers:
            continue
        x0, x1 = sorted((a[0] / scale, b[0] / scale))
        half = 1.2 if layer in ("M6", "M7") else 0.8
        if x1 - x0 < 0.4:
            x0, x1 = x0 - 0.2, x1 + 0.2
        top.shapes(layers[layer]).insert(pya.DBox(x0, y - half, x1, y + half))
    for instance in loads:
        if instance in place:
            x = place[instance][0]
            top.shapes(layers["CELL"]).insert(pya.DBox(x - 0.6, y - 2.6, x + 0.6, y + 2.6))
    summary = ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items()) if value >= 0.05)
    print(f"  {name}: {summary}")

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    colour = colours.get(name, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_path, 1400, 260)
print(f"trunk picture: {len(order)} nets, rows from the top: {' '.join(order)}")
