#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

WIDTH = 1200
HEIGHT = 700

# lengths in um
LONG_WIRE = 20.0
CELL_GAP = 1.0
LABEL_HEIGHT = 2.6
LEGEND_HEIGHT = 2.0

BACKGROUND = "#15171a"
CELL_COLOUR = "#3a3d42"
MACRO_COLOUR = "#23262b"
FRAME_COLOUR = "#f2f2f2"
WIRE_COLOURS = {"M4": "#009e73", "M5": "#56b4e9", "M6": "#e69f00", "M7": "#e26fd0"}
SPARE_COLOUR = "#f0e442"
TAKEN_COLOUR = "#d55e00"
SPARE_MARK = 1.5

# drawn from the bottom up
STYLE = [
    ("cells", CELL_COLOUR),
    ("macros", MACRO_COLOUR),
    *WIRE_COLOURS.items(),
    ("frames", FRAME_COLOUR),
    ("spares", SPARE_COLOUR),
    ("taken", TAKEN_COLOUR),
    ("label_background", BACKGROUND),
    ("labels", FRAME_COLOUR),
]


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def macro_names(lef_file):
    with open(lef_file) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))


def pair_label(instance):
    # pool pair p holds pool macros p and p + 4, a queue pair the two macros of its queue
    name = instance.replace("\\", "")
    pool = re.search(r"u_pool\.g_ram\[(\d+)\]", name)
    if pool:
        return f"pool pair {int(pool.group(1)) % 4}"
    queue = re.search(r"u_q(\d+)\.", name)
    if queue:
        return f"queue {queue.group(1)}"
    return name.removesuffix(".u_macro")


if len(sys.argv) not in (3, 4):
    fail("usage: picture.py ROUTED.def OUT.png [ECO_CHANGES.txt]")
def_file, png_file = sys.argv[1:3]

# spares that an ECO's change list takes, drawn apart from the free ones
taken_names = set()
if len(sys.argv) == 4:
    with open(sys.argv[3]) as changes:
        taken_names = set(re.findall(r"^take\s+(\S+)", changes.read(), re.MULTILINE))
    if not taken_names:
        fail(f"{sys.argv[3]} takes no spare")

# inputs
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
block_lefs = [os.path.join(lef_dir, f"fakeregfile_{size}.lef") for size in ("64x64", "128x64")]
for path in [def_file, tech_lef, *cell_lefs, *block_lefs]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

standard_cells = set().union(*(macro_names(lef) for lef in cell_lefs))
blocks = set().union(*(macro_names(lef) for lef in block_lefs))

# routed layout with outlines and signal wires only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef, *cell_lefs, *block_lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = "name"
config.net_property_name = None
for kind in ("special_routing", "via_geometry", "pins", "lef_pins", "labels", "lef_labels",
             "obstructions", "blockages", "fills"):
    setattr(config, f"produce_{kind}", False)

# the reader warns once for every layer that the settings above leave out
tl.Logger.set_verbosity(-1)
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
um = round(1 / layout.dbu)

# placed cells and macros
cells = db.Region()
spares = db.Region()
taken = db.Region()
macros = []
for instance in top.each_inst():
    master = instance.cell.name
    if master in blocks:
        macros.append((instance.bbox(), instance.property("name")))
    elif master in standard_cells and not master.startswith(("FILLER", "TAPCELL")):
        cells.insert(instance.bbox())
        name = str(instance.property("name"))
        if name in taken_names:
            taken.insert(instance.bbox())
        elif name.startswith("spare_"):
            spares.insert(instance.bbox())

# long signal wires of the bus layers
wires = {}
for name in WIRE_COLOURS:
    index = layout.find_layer(name)
    region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    region.merged_semantics = False
    wires[name] = region.with_bbox_max(round(LONG_WIRE * um), None, False)

islands = spares.merged().sized(round(SPARE_MARK * um)).merged()
print(f"picture: {cells.count()} placed cells, {islands.count()} spare islands, {len(macros)} macros, long wires "
      + ", ".join(f"{name} {region.count()}" for name, region in wires.items()))
if cells.is_empty() or not macros or any(region.is_empty() for region in wires.values()):
    fail(f"{def_file} lacks placed cells, macros or long wires on one of the bus layers")

# picture layout
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
shapes = {name: canvas.shapes(picture.layer(db.LayerInfo(name))) for name, _ in STYLE}
font = db.TextGenerator.default_generator()


def text(string, x, y, height, centred=False):
    glyphs = font.text(string, layout.dbu, height * layout.dbu / (font.height() * font.dbu()))
    if centred:
        x -= glyphs.bbox().width() // 2
    return glyphs.moved(x, y)


def frame(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


# small gaps between cells are closed to give an even fill
gap = round(CELL_GAP * um / 2)
shapes["cells"].insert(cells.merged().sized(gap).sized(-gap))
die = top.bbox()
shapes["frames"].insert(frame(die, um // 5))
for box, _ in macros:
    shapes["macros"].insert(box)
    shapes["frames"].insert(frame(box, um // 3))
for name, region in wires.items():
    shapes[name].insert(region)
shapes["spares"].insert(islands)
shapes["taken"].insert(taken.sized(round(SPARE_MARK * um / 2)))
if taken_names and taken.count() != len(taken_names):
    fail(f"{taken.count()} of the {len(taken_names)} spares taken are in {def_file}")

# one label per macro pair, north of the pair
pairs = {}
for box, instance in macros:
    label = pair_label(instance)
    pairs[label] = pairs.get(label, db.Box()) + box
for label, box in pairs.items():
    glyphs = text(label, box.center().x, box.top + um, round(LABEL_HEIGHT * um), centred=True)
    shapes["label_background"].insert(glyphs.bbox().enlarged(um // 2, um // 2))
    shapes["labels"].insert(glyphs)

# legend under the die
size = round(LEGEND_HEIGHT * um)
x = die.left
y = die.bottom - 2 * size
legend = [("placed cells", ["cells"]), ("register-file macros", ["macros", "frames"])]
legend += [(f"{name} signal wires", [name]) for name in WIRE_COLOURS]
legend += [("spare-cell islands", ["spares"])]
if taken_names:
    legend += [("spares taken by the ECO", ["taken"])]
for string, names in legend:
    swatch = db.Box(x, y, x + round(1.5 * size), y + size)
    for name in names:
        shapes[name].insert(frame(swatch, um // 3) if name == "frames" else swatch)
    glyphs = text(string, x + 2 * size, y, size)
    shapes["labels"].insert(glyphs)
    x = glyphs.bbox().right + 3 * size

# view
view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, colour in STYLE:
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.fill_color = node.frame_color = int(colour.lstrip("#"), 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# one pixel lines at three times oversampling keep the thin wires faint
area = db.DBox(canvas.bbox().enlarged(um, um)) * layout.dbu
if os.path.exists(png_file):
    os.remove(png_file)
view.save_image_with_options(png_file, WIDTH, HEIGHT, 1, 3, 0, area, False)
if not os.path.isfile(png_file):
    fail(f"no picture written to {png_file}")
