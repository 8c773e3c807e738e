# Layout picture
import os
import re
import subprocess
import sys
import tempfile

import pya


# Exit through sys.exit with a number: KLayout returns 0 for a SystemExit
# that carries a message.
def fail(message):
    print(f"layout_picture: {message}")
    sys.exit(1)


# Check the inputs
odb = globals().get("odb")
png = globals().get("png")
width = int(globals().get("width", "1600"))
if not odb or not png:
    fail("run as klayout -zz -r scripts/layout_picture.py -rd odb=FILE -rd png=FILE [-rd width=PIXELS]")
if not os.path.isfile(odb):
    fail(f"missing {odb}")

# Dump cells and pins with OpenROAD
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_picture.tcl")
with tempfile.TemporaryDirectory() as folder:
    dump = os.path.join(folder, "layout.txt")
    environment = dict(os.environ, DESIGN_FILE=odb, DUMP_FILE=dump)
    try:
        run = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", script],
                             env=environment, capture_output=True, text=True)
    except FileNotFoundError:
        fail("openroad not found")
    for line in run.stdout.splitlines():
        if line.startswith("layout_picture:"):
            print(line)
    if run.returncode != 0 or not os.path.isfile(dump):
        print(run.stderr[-2000:], end="")
        fail(f"openroad failed on {odb}")
    with open(dump) as file:
        records = [line.split() for line in file]

# Sort the cells into units
units = {
    "column_even": ("columns 0, 2, 4, 6", "#7fb2e5"),
    "column_odd": ("columns 1, 3, 5, 7", "#4a86c5"),
    "normalizer": ("normalizer, capture", "#f6b26b"),
    "score": ("score", "#e06666"),
    "config": ("configuration, ring", "#93c47d"),
    "activation": ("activation, sequencer", "#b4a7d6"),
    "other": ("clock tree, buffers, other", "#c4c4c4"),
    "sram": ("SRAM fakeram_256x64", "#efe6cc"),
}
unit_of_module = {
    "u_normalizer": "normalizer", "u_capture": "normalizer", "u_score": "score",
    "u_config": "config", "u_ring": "config",
    "u_activation": "activation", "u_sequencer": "activation",
}
die = None
cells = []
srams = []
pins = []
for record in records:
    if record[0] == "die":
        dbu = 1.0 / int(record[1])
        die = pya.Box(*map(int, record[2:6]))
    elif record[0] == "cell":
        name = record[1].replace("\\", "")
        box = pya.Box(*map(int, record[3:7]))
        module = name.split("/")[0]
        column = re.fullmatch(r"gen_column\[(\d+)\]\..*", module)
        if record[2] == "BLOCK":
            srams.append((f"SRAM {column.group(1) if column else len(srams)}", box))
        elif column:
            cells.append(("column_odd" if int(column.group(1)) % 2 else "column_even", f"column {column.group(1)}", box))
        elif module in unit_of_module:
            cells.append((unit_of_module[module], module[2:], box))
        else:
            cells.append(("other", None, box))
    elif record[0] == "pin":
        pins.append((record[1], record[2], pya.Box(*map(int, record[3:7]))))
if die is None or not cells:
    fail(f"no die or no cell in {odb}")
print(f"layout_picture: {len(cells)} cells, {len(srams)} SRAMs, {len(pins)} pins")

# Set up the drawing
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("majuro_adt")
layers = {}


def layer(key, colour=None, fill=True):
    if key not in layers:
        layers[key] = (layout.layer(len(layers) + 1, 0), colour, fill)
    return top.shapes(layers[key][0])


def text(string, height):
    region = pya.TextGenerator.default_generator().text(string, dbu, height / 0.7, False, 0.02 * height)
    return region.moved(-region.bbox().center().x, -region.bbox().center().y)


def micron(value):
    return int(round(value / dbu))


# Draw the cells and SRAMs
for key, (label, colour) in units.items():
    layer(key, colour)
for key, label, box in cells:
    layer(key).insert(box)
layer("outline", "#505050", False).insert(die)
layer("halo", "#ffffff")
layer("label", "#000000")
for label, box in srams:
    layer("sram").insert(box)
    layer("outline").insert(box)
    layer("label").insert(text(label, 2.6).moved(box.center().x, box.center().y))

# Find the cell area of each unit on a grid
bin_size = micron(6)
density = {}
for key, label, box in cells:
    if label:
        spot = (label, box.center().x // bin_size, box.center().y // bin_size)
        density[spot] = density.get(spot, 0) + box.area()
totals = {}
for (label, x, y), area in density.items():
    totals[label] = totals.get(label, 0) + area

# Name each unit at a dense spot clear of other names, the smallest unit first
taken = [box for label, box in srams]
for label in sorted(totals, key=totals.get):
    spots = sorted(((sum(density.get((label, x + i, y + j), 0) for i in (-1, 0, 1) for j in (-1, 0, 1)), x, y)
                    for name, x, y in density if name == label), reverse=True)
    for area, x, y in spots:
        region = text(label, 3.2).moved(x * bin_size + bin_size // 2, y * bin_size + bin_size // 2)
        box = region.bbox().enlarged(micron(1), micron(1))
        if box.inside(die) and not any(box.overlaps(other) for other in taken):
            break
    taken.append(box)
    layer("halo").insert(region.sized(micron(0.6)))
    layer("label").insert(region)

# Sort the pins into groups by die edge
group_colours = {"west": "#1f4e9c", "east": "#b22222", "ring": "#2e7d32", "scan": "#7b1fa2", "clk": "#e65100"}
tolerance = micron(0.5)
groups = {}
for name, direction, box in pins:
    prefix = name.split("_")[0]
    group = f"{prefix}_*" if prefix in group_colours and prefix != "clk" else re.sub(r"\[\d+\]$", "", name)
    if box.left <= die.left + tolerance:
        edge = "west"
    elif box.right >= die.right - tolerance:
        edge = "east"
    elif box.bottom <= die.bottom + tolerance:
        edge = "south"
    else:
        edge = "north"
    entry = groups.setdefault((edge, group), {"colour": group_colours.get(prefix, "#424242"), "boxes": [], "names": {}})
    entry["boxes"].append(box)
    entry["names"].setdefault(direction, set()).add(name)
print("layout_picture: pins on the " + ", ".join(sorted({edge for edge, group in groups})) + " edges")


def outside(edge, start, end, inner, outer):
    return {
        "west": pya.Box(die.left - outer, start, die.left - inner, end),
        "east": pya.Box(die.right + inner, start, die.right + outer, end),
        "south": pya.Box(start, die.bottom - outer, end, die.bottom - inner),
        "north": pya.Box(start, die.top + inner, end, die.top + outer),
    }[edge]


# Draw a tick per pin and a labelled bracket per group
tick = micron(1.5)
half = micron(0.25)
label_height = 2.6
pitch = micron(label_height + 1.8)
lanes = {}
for (edge, group), entry in sorted(groups.items(), key=lambda item: -len(item[1]["boxes"])):
    side = edge in ("west", "east")
    along = sorted(box.center().y if side else box.center().x for box in entry["boxes"])
    for position in along:
        layer(group, entry["colour"]).insert(outside(edge, position - half, position + half, 0, tick))
    words = {"INPUT": "in", "OUTPUT": "out", "INOUT": "in/out"}
    directions = [(words.get(direction, direction.lower()), len(names)) for direction, names in sorted(entry["names"].items())]
    if group.endswith("*"):
        label = group + " " + ", ".join(f"{count} {word}" for word, count in directions)
    else:
        label = group + " " + ", ".join(word for word, count in directions)
    region = text(label, label_height)
    if side:
        region = region.transformed(pya.Trans(pya.Trans.R90))
    length = region.bbox().height() if side else region.bbox().width()
    centre = (along[0] + along[-1]) // 2
    extent = (min(along[0], centre - length // 2) - micron(1), max(along[-1], centre + length // 2) + micron(1))
    edge_lanes = lanes.setdefault(edge, [])
    lane = next((i for i, used in enumerate(edge_lanes) if all(extent[1] < a or extent[0] > b for a, b in used)), len(edge_lanes))
    if lane == len(edge_lanes):
        edge_lanes.append([])
    edge_lanes[lane].append(extent)
    inner = tick + micron(0.6) + lane * pitch
    layer(group).insert(outside(edge, min(along[0], centre - micron(0.5)), max(along[-1], centre + micron(0.5)), inner, inner + micron(0.3)))
    offset = inner + micron(0.7) + (region.bbox().width() if side else region.bbox().height()) // 2
    anchor = {"west": (die.left - offset, centre), "east": (die.right + offset, centre),
              "south": (centre, die.bottom - offset), "north": (centre, die.top + offset)}[edge]
    layer(group).insert(region.moved(*anchor))

# Draw the legend below the die
size = micron(2.4)
x = die.left
y = top.bbox().bottom - micron(3) - size
for key, (label, colour) in units.items():
    region = text(label, 2.4)
    if x + size + micron(1) + region.bbox().width() > die.right:
        x = die.left
        y -= size + micron(1.6)
    layer(key).insert(pya.Box(x, y, x + size, y + size))
    layer("label").insert(region.moved(x + size + micron(1) + region.bbox().width() // 2, y + size // 2))
    x += size + micron(5) + region.bbox().width()
region = text(f"majuro_adt, {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, routing left out", 2.4)
y -= size + micron(1.6)
layer("label").insert(region.moved(die.left + region.bbox().width() // 2, y + size // 2))

# Render the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(name, value)
view.clear_layers()
for key, (index, colour, fill) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
box = top.dbbox().enlarged(2, 2)
height_pixels = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height_pixels, 0, 2, 0, box, False)
print(f"layout_picture: wrote {png} ({width} x {height_pixels})")
