import glob
import os
import re

import pya

# Run as: klayout -zz -r flow/layout_image.py -rd def_file=DEF -rd image=PNG
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(kit, name + ".lef") for name in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram7_256x256")]

# UNITS AND COLOURS
# Cells are grouped by their top-level instance. Gated clock buffers carry the
# unit in their own name (clkbuf_..._u_egress\/...), so they are matched first
# and drawn with the clock tree.
units = [
    ("u_ingress", "ingress", 0x1f77b4),
    ("u_desc_queue", "descriptor queue", 0x17becf),
    ("u_strings", "string store", 0x8c564b),
    ("u_merge", "merge", 0x2ca02c),
    ("u_checksum", "checksum", 0xbcbd22),
    ("u_egress", "egress", 0xd62728),
    ("u_tracker", "tracker", 0x9467bd),
    ("u_reverse", "reverse path", 0xff7f0e),
    ("u_axil", "AXI4-Lite", 0xe377c2),
    ("u_counters", "counters", 0x7f7f7f),
    ("u_clock_reset", "clock and reset", 0x000000),
]
clock_group = ("clock tree", 0x404040)
top_group = ("top level (ports, scan, hold, repair)", 0xa0a0a0)
skipped = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def group_of(name):
    if name.startswith(("clkbuf", "clkload", "clkgate")):
        return clock_group[0]
    prefix = name.split("/")[0]
    for unit, label, _ in units:
        if prefix == unit:
            return label
    return top_group[0]


# CELL SIZES
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# PLACEMENT
# Components are read from the DEF text: name, master, orientation and origin.
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
cells = []
die = None
dbu = 1000.0
with open(def_file) as source:
    inside = False
    pending = ""
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / dbu for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            pending += line
            if ";" not in line:
                continue
            match = component.match(pending.replace("\n", " "))
            pending = ""
            if match and ("PLACED" in match.group(0) or "FIXED" in match.group(0)):
                name, master, x, y, orientation = match.groups()
                cells.append((name.replace("\\", ""), master, float(x) / dbu, float(y) / dbu, orientation))

# SHAPES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("omolon_tpr")
groups = [(label, colour) for _, label, colour in units] + [clock_group, top_group]
layer_of = {}
for index, (label, colour) in enumerate(groups):
    layer_of[label] = layout.layer(index + 1, 0, label)
macro_layer = layout.layer(100, 0, "macros")
outline_layer = layout.layer(101, 0, "die")
legend_layer = layout.layer(102, 0, "legend")

macros = []
counts = {label: 0 for label, _ in groups}
for name, master, x, y, orientation in cells:
    if skipped.match(master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("fake"):
        macros.append((name, box))
        continue
    label = group_of(name)
    counts[label] += 1
    top.shapes(layer_of[label]).insert(box)

# Macros are outlined over the cells, with their short names.
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    short = name.split("/")[1].replace("u_", "")
    bank = re.match(r"bank\[(\d+)\]", short)
    if bank:
        short = bank.group(1)
    top.shapes(macro_layer).insert(pya.DText(short, box.center().x, box.center().y))
top.shapes(outline_layer).insert(pya.DBox(*die))

# LEGEND
# One swatch for each group, east of the die, with its cell count.
legend_x = die[2] + 12.0
legend_y = die[3] - 8.0
for label, colour in groups:
    top.shapes(layer_of[label]).insert(pya.DBox(legend_x, legend_y, legend_x + 8.0, legend_y + 6.0))
    top.shapes(legend_layer).insert(pya.DText("%s (%d cells)" % (label, counts[label]), legend_x + 11.0, legend_y + 3.0))
    legend_y -= 10.0
top.shapes(macro_layer).insert(pya.DBox(legend_x, legend_y, legend_x + 8.0, legend_y + 6.0))
top.shapes(legend_layer).insert(pya.DText("SRAM macro (outline)", legend_x + 11.0, legend_y + 3.0))

# DRAWING
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
colours = {layer_of[label]: colour for label, colour in groups}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    index = properties.layer_index()
    if index in colours:
        properties.fill_color = colours[index]
        properties.frame_color = colours[index]
        properties.dither_pattern = 0
        properties.width = 0
    elif index == macro_layer:
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 3
    else:
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.zoom_box(pya.DBox(die[0] - 4.0, die[1] - 4.0, die[2] + 190.0, die[3] + 4.0))
view.save_image(image, 2000, 1000)
