import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

base_path, eco_path, out_png = sys.argv[1:4]
for path in (base_path, eco_path):
    if not os.path.isfile(path):
        raise SystemExit(f"missing {path}")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
width_px = 900

# MASTER SIZES
sizes = {}
blocks = set()
master = None
for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"):
    with open(os.path.join(lef_dir, name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)

# DEF READING
SKIPPED = re.compile(r"(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path, wiring_of):
    """Cells as name -> (master, x, y, orient), macro boxes, the outline and the dbu.

    Each net's text from + ROUTED to its end (empty when unrouted) goes to wiring_of."""
    cells = {}
    macros = []
    outline = []
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            if net is not None:
                net.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(net)
                    start = text.find("+ ROUTED")
                    wiring_of(text.split()[1], text[start:] if start >= 0 else "")
                    net = None
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                outline = [db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master, x, y, orient = COMPONENT.match(" ".join(words)).groups()
                if master in blocks:
                    macros.append(cell_box((master, int(x), int(y), orient), dbu))
                elif not SKIPPED.match(master):
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "NETS" and words[0] == "-":
                net = [line]
                if line.rstrip().endswith(";"):
                    net = None
                    wiring_of(words[1], "")
    return cells, macros, outline, dbu


def cell_box(cell, dbu):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def wire_edges(wiring):
    edges = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED", wiring):
        if "RECT" in piece or "VIRTUAL" in piece:
            continue
        previous = None
        for x, y in POINT.findall(piece):
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and point != previous:
                edges.append(db.Edge(*previous, *point))
            previous = point
    return edges


# COMPARISON
# Wiring is compared with its whitespace removed, so that a rewrapped line is not taken for a reroute.
def squeeze(text):
    return "".join(text.split())


base_wiring = {}


def keep_wiring(name, wiring):
    base_wiring[name] = squeeze(wiring)


base_cells, _, _, _ = read_def(base_path, keep_wiring)

rerouted = []
wires = []


def compare_wiring(name, wiring):
    if base_wiring.get(name) != squeeze(wiring):
        rerouted.append(name)
        wires.extend(wire_edges(wiring))


eco_cells, macros, outline, dbu = read_def(eco_path, compare_wiring)

added = [name for name in eco_cells if name not in base_cells]
changed = [name for name in eco_cells if name in base_cells and eco_cells[name] != base_cells[name]]
removed = [name for name in base_cells if name not in eco_cells]
if not added:
    raise SystemExit(f"no cell added between {base_path} and {eco_path}")
if len(macros) != 6:
    raise SystemExit(f"expected six SRAM macros in {eco_path}, found {len(macros)}")

counts = [("added", len(added), 0xe00000),
          ("resized or moved", len(changed), 0xff8c00),
          ("removed", len(removed), 0x1f5fbf),
          ("rerouted nets", len(rerouted), 0x8b0000)]
for label, count, colour in counts:
    print(f"ECO_PICTURE {label:17s} {count:6d}")

# DRAWING
die = db.Polygon(outline)
bounds = die.bbox()
inside = [point for point in die.each_point_hull()
          if bounds.left < point.x < bounds.right and bounds.bottom < point.y < bounds.top]
if len(inside) != 1:
    raise SystemExit(f"expected an L outline with one inside corner, found {len(inside)}")
notch = db.Box(inside[0].x, inside[0].y, bounds.right, bounds.top)

margin = 3 * dbu
view_box = bounds.enlarged(margin, margin)
pixel = view_box.width() / width_px
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco")
styles = []


def layer(colour, pattern=0, width=1):
    """A new layer, drawn over every layer made before it."""
    number = 1001 + len(styles)
    styles.append((number, colour, pattern, width))
    return top.shapes(layout.layer(number, 0))


# Marks are enlarged by a pixel or two so that single cells stay visible at this scale. Added cells
# crowd the patched cone, so the resized and removed ones are drawn over them.
layer(0xcfcfcf).insert(db.Region([cell_box(cell, dbu) for cell in eco_cells.values()]).merged())
layer(0x8b0000).insert(db.Edges(wires))
layer(0xe00000).insert(db.Region([cell_box(eco_cells[name], dbu) for name in added]).sized(round(2 * pixel)))
layer(0xff8c00).insert(db.Region([cell_box(eco_cells[name], dbu) for name in changed]).sized(round(pixel)))
layer(0x1f5fbf).insert(db.Region([cell_box(base_cells[name], dbu) for name in removed]).sized(round(pixel)))

frames = layer(0x000000, 1, 2)
frames.insert(die)
for box in macros:
    frames.insert(box)

# LEGEND
# Sits in the notch; the bitmap font is about 14 px a line whatever the scale.
swatch = round(12 * pixel)
labels = layer(0xffffff)
for index, (label, count, colour) in enumerate(counts):
    x = notch.left + round(40 * pixel)
    y = notch.top - round((40 + 24 * index) * pixel)
    layer(colour).insert(db.Box(x, y - swatch, x + swatch, y))
    text = db.Text(f"{label} {count}", db.Trans(db.Point(x + swatch + round(8 * pixel), y - swatch // 2)))
    text.valign = db.Text.VAlignCenter
    labels.insert(text)

# The text colour is set for the view, and the layer colour only marks each text's origin.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "1")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
for number, colour, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
height_px = round(width_px * view_box.height() / view_box.width())
view.save_image_with_options(out_png, width_px, height_px, 0, 1, 0, db.DBox(view_box) * layout.dbu, False)
print(f"ECO_PICTURE {out_png} {width_px} x {height_px} px, {os.path.getsize(out_png) // 1024} kB")
