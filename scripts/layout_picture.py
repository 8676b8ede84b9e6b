"""Draw a DEF with its standard cells coloured by kind and its blocks as named outlines.

klayout -b -r scripts/layout_picture.py -rd def_file=IN.def -rd png_file=OUT.png -rd lefs="TECH.lef CELLS.lef ..."
  [-rd wires=on] [-rd window="X0 Y0 X1 Y1"] [-rd width=1600] [-rd caption="..."]
"""

import re
import struct
import zlib

import pya

wires = globals().get("wires", "off")
window = globals().get("window", "")
width = int(globals().get("width", "1600"))
caption = globals().get("caption", "")
if wires not in ("off", "on"):
    raise RuntimeError(f"layout_picture: wires={wires}, expected off or on")

# kinds in drawing order
kinds = [
    ("physical", "tap, decap, fill", "#dcdcdc"),
    ("logic", "logic", "#3a9a3a"),
    ("buffer", "buffer, inverter", "#2b6cc4"),
    ("hold", "hold buffer", "#f08c1a"),
    ("clock", "clock tree, clock gate", "#a03cc8"),
    ("register", "flop, latch", "#d42020"),
]
physical_masters = ("TAPCELL", "DECAP", "FILLER", "TIEHI", "TIELO")
register_masters = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
wire_colours = {"M2": "#d8d8d8", "M3": "#d8d8d8", "M4": "#cacaca", "M5": "#cacaca", "M6": "#bcbcbc", "M7": "#bcbcbc"}

# layout
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = "name"
config.special_routing_datatype = 7
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

# KLayout keeps no connectivity, so the cells on nets of USE CLOCK are found in the
# DEF text. A net's connections end where its first property starts.
clock_cells = set()
with open(def_file) as text:
    in_nets = connecting = clock = False
    members = []
    for line in text:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        item = line.strip()
        if item.startswith("- "):
            if clock:
                clock_cells.update(members)
            connecting, clock, members = True, False, []
            item = item[2:].partition(" ")[2]
        if not connecting:
            continue
        head, plus, _ = item.partition("+")
        members += [name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN"]
        if plus:
            clock = clock or re.search(r"\+\s*USE\s+CLOCK", item) is not None
            connecting = "ROUTED" not in item and not item.endswith(";")
    if clock:
        clock_cells.update(members)


def kind_of(master, name):
    base = master.split("_ASAP7")[0]
    if base.startswith(physical_masters):
        return "physical"
    if base.startswith(register_masters):
        return "register"
    if name in clock_cells or base.startswith("ICG"):
        return "clock"
    if base.startswith("HB") or name.startswith("hold"):
        return "hold"
    if base.startswith(("BUF", "INV")):
        return "buffer"
    return "logic"


# cells and blocks
kind_index = {name: index for index, (name, _, _) in enumerate(kinds)}
kind_layers = [layout.layer(1000 + index, 0) for index in range(len(kinds))]
swatch_layers = [layout.layer(1100 + index, 0) for index in range(len(kinds))]
block_layer = layout.layer(1200, 0)
label_layer = layout.layer(1201, 0)
die_layer = layout.layer(1202, 0)
legend_layer = layout.layer(1203, 0)
legend_text_layer = layout.layer(1204, 0)

counts = [0] * len(kinds)
blocks = []
missing = set()
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    master = instance.cell.name
    box = instance.bbox()
    if box.empty() or box.width() == 0:
        missing.add(master)
    elif "_ASAP7_" not in master:
        blocks.append((name, box))
        top.shapes(block_layer).insert(box)
    else:
        index = kind_index[kind_of(master, name)]
        counts[index] += 1
        top.shapes(kind_layers[index]).insert(box)
if missing:
    raise RuntimeError(f"layout_picture: no LEF macro for {' '.join(sorted(missing))}")
if sum(counts) == 0:
    raise RuntimeError(f"layout_picture: no standard cells in {def_file}")

die = top.bbox()
top.shapes(die_layer).insert(die)


# Fill and decap would hide the wires below them.
def shown_kind(index):
    return counts[index] > 0 and not (wires == "on" and kinds[index][0] == "physical")


# area shown
if window:
    x0, y0, x1, y1 = (int(round(float(value) / dbu)) for value in window.split())
    area = pya.Box(x0, y0, x1, y1)
else:
    margin = int(die.width() * 0.01)
    area = die.enlarged(margin, margin)
if area.empty() or (area & die).empty():
    raise RuntimeError(f"layout_picture: window {window} is off the die {die}")

# block names on the part of each block in view
for name, box in blocks:
    visible = box & area
    if visible.empty():
        continue
    label = pya.Text(name, pya.Trans(visible.center()))
    label.size = int(min(visible.width(), visible.height(), area.height() * 0.6) / 12)
    label.halign = pya.Text.HAlignCenter
    label.valign = pya.Text.VAlignCenter
    top.shapes(label_layer).insert(label)

# The legend goes in a band below the area and covers whatever lies there, and it is
# shrunk to fit a narrow window.
band = int(area.width() * 0.035)
legend_area = pya.Box(area.left, area.bottom - band, area.right, area.bottom)
top.shapes(legend_layer).insert(legend_area)
entries = [(index, f"{kinds[index][1]} ({counts[index]})") for index in range(len(kinds)) if shown_kind(index)]
length = sum(3 + 0.6 * len(words) for _, words in entries)
swatch = int(min(band * 0.4, area.width() * 0.96 / length))
x = area.left + swatch
y = legend_area.center().y
for index, words in entries:
    top.shapes(swatch_layers[index]).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    label = pya.Text(words, pya.Trans(pya.Vector(x + swatch + swatch // 2, y)))
    label.size = int(swatch * 0.8)
    label.valign = pya.Text.VAlignCenter
    top.shapes(legend_text_layer).insert(label)
    x += int(swatch * (3 + 0.6 * len(words)))

# view, drawn bottom to top
view = pya.LayoutView()
view.show_layout(layout, True)
view.clear_layers()


def show(layer_index, colour, frame=None, dither=0, line_width=1):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


if wires == "on":
    routing = [(index, layout.get_info(index).name) for index in layout.layer_indexes()]
    routing = [(index, name) for index, name in routing if name in wire_colours and layout.get_info(index).datatype == 0]
    if not routing:
        raise RuntimeError(f"layout_picture: no routing in {def_file}")
    for layer_index, name in sorted(routing, key=lambda item: item[1]):
        show(layer_index, wire_colours[name])
show(block_layer, "#f4f4f4", frame="#000000", line_width=2)
for index in range(len(kinds)):
    if shown_kind(index):
        show(kind_layers[index], kinds[index][2])
show(die_layer, "#000000", dither=1, line_width=2)
show(label_layer, "#000000", line_width=2)
show(legend_layer, "#ffffff")
for index in range(len(kinds)):
    show(swatch_layers[index], kinds[index][2])
show(legend_text_layer, "#000000")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
shown = pya.Box(area.left, legend_area.bottom, area.right, area.top)
view.zoom_box(shown.to_dtype(dbu))
height = int(round(width * shown.height() / shown.width()))
view.save_image(png_file, width, height)


# The picture names its generator, its database and what it shows in PNG text chunks.
def text_chunk(key, value):
    body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
    return struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))


with open(png_file, "rb") as image:
    data = image.read()
end = data.rindex(b"IEND") - 4
chunks = text_chunk("Software", "scripts/layout_picture.py") + text_chunk("Source", "/".join(def_file.split("/")[-2:]))
if caption:
    chunks += text_chunk("Description", caption)
with open(png_file, "wb") as image:
    image.write(data[:end] + chunks + data[end:])
print(f"{png_file}: {width} x {height} px, " + ", ".join(f"{kinds[i][0]} {counts[i]}" for i in range(len(kinds))))
