import os
import sys

import klayout.db as db
import klayout.lay as lay

units_path, out_png, title = sys.argv[1:4]
if not os.path.isfile(units_path):
    raise SystemExit(f"CLOCK PICTURE FAIL: no units file {units_path}")
width_px = 900

# UNITS
# Outline, banks, segments, buffers, gates and summary counts, as written by scripts/clock_units.py.
dbu_per_um = None
outline = []
banks = []
segments = {}
buffers = {}
gates = {}
register_gates = []
summary = {}
with open(units_path) as units:
    for number, line in enumerate(units, 1):
        kind, *fields = line.split() or [""]
        try:
            if kind == "dbu":
                dbu_per_um = int(fields[0])
            elif kind == "outline":
                values = [int(value) for value in fields]
                outline = [db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]
            elif kind == "bank":
                banks.append((fields[0], db.Box(*[int(value) for value in fields[1:5]])))
            elif kind == "segment":
                x1, y1, x2, y2 = [int(value) for value in fields[1:5]]
                segments.setdefault(fields[0], []).append(db.Edge(x1, y1, x2, y2))
            elif kind == "buffer":
                buffers.setdefault(fields[0], []).append(db.Point(int(fields[1]), int(fields[2])))
            elif kind == "gate":
                point = db.Point(int(fields[2]), int(fields[3]))
                if fields[0] == "reg_clk":
                    register_gates.append(point)
                else:
                    gates.setdefault(int(fields[1]), []).append(point)
            elif kind == "summary":
                summary[fields[0]] = fields[1]
            else:
                raise ValueError(f"unknown line kind {kind!r}")
        except (ValueError, IndexError) as error:
            raise SystemExit(f"CLOCK PICTURE FAIL: {units_path} line {number}: {error}")

if dbu_per_um is None or len(outline) < 4:
    raise SystemExit(f"CLOCK PICTURE FAIL: {units_path} has no dbu or outline")
if not segments.get("trunk") or not gates:
    raise SystemExit(f"CLOCK PICTURE FAIL: {units_path} has no trunk segment or no gate")
unknown = set(segments) - {"trunk", "below", "reg_clk"}
if unknown:
    raise SystemExit(f"CLOCK PICTURE FAIL: segment classes without a colour: {sorted(unknown)}")
for key in ("buffers_above", "buffers_below", "registers_gated", "registers_ungated", "banks",
            "wire_trunk_mm", "wire_below_mm"):
    if key not in summary:
        raise SystemExit(f"CLOCK PICTURE FAIL: {units_path} has no summary {key}")

die = db.Polygon(outline)
bounds = die.bbox()

# COLOURS
TRUNK = 0xc0151b
BUFFER = 0x5a0a0d
BELOW = 0x9cc3e6
REGISTER_CLOCK = 0x1a9850
BANK = 0xc4c4c4
LEVELS = {1: 0xff8c00, 2: 0x6a3d9a, 3: 0x0b6e75}
for level in gates:
    if level not in LEVELS:
        raise SystemExit(f"CLOCK PICTURE FAIL: gate level {level} has no colour")

# DRAWING
# Labels use the viewer's bitmap font, whose size is fixed in pixels (about 9.5 px a character and
# 14 px a line), so markers, label offsets and margins are given in pixels and converted with the scale.
margin_um = 3.0
scale = width_px / (bounds.width() / dbu_per_um + 2 * margin_um)


def px(value):
    return int(round(value / scale * dbu_per_um))


layout = db.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell("clock")
styles = []
texts = []


def layer(colour, pattern=0, width=1, frame=None):
    """A new layer, drawn over every layer made before it."""
    number = 1001 + len(styles)
    styles.append((number, colour, frame if frame is not None else colour, pattern, width))
    return top.shapes(layout.layer(number, 0))


def label(string, x, y, halign="left", valign="center"):
    text = db.Text(string, db.Trans(db.Point(x, y)))
    text.halign = {"left": db.Text.HAlignLeft, "center": db.Text.HAlignCenter,
                   "right": db.Text.HAlignRight}[halign]
    text.valign = {"bottom": db.Text.VAlignBottom, "center": db.Text.VAlignCenter,
                   "top": db.Text.VAlignTop}[valign]
    texts.append(text)


def square(centre, size_px):
    half = px(size_px / 2)
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def diamond(centre, size_px):
    half = px(size_px / 2)
    return db.Polygon([db.Point(centre.x - half, centre.y), db.Point(centre.x, centre.y + half),
                       db.Point(centre.x + half, centre.y), db.Point(centre.x, centre.y - half)])


# LAYOUT
layer(0xf6f6f6).insert(die)
bank_shapes = layer(BANK, frame=0x8c8c8c)
for name, box in banks:
    bank_shapes.insert(box)
    label(name, box.center().x, box.center().y, "center")
layer(0x000000, 1, 2).insert(die)

# The leaf segments go first and stay thin, so that the trunk and the gates read over them.
below = layer(BELOW)
for edge in segments.get("below", []):
    below.insert(edge)
register_clock = layer(REGISTER_CLOCK, width=2)
for edge in segments.get("reg_clk", []):
    register_clock.insert(edge)
register_markers = layer(REGISTER_CLOCK, frame=0x000000)
for point in register_gates:
    register_markers.insert(diamond(point, 7))
trunk = layer(TRUNK, width=2)
for edge in segments["trunk"]:
    trunk.insert(edge)
above = layer(BUFFER)
for point in buffers.get("trunk", []):
    above.insert(square(point, 5))
for level in sorted(gates, reverse=True):
    markers = layer(LEVELS[level], frame=0x000000)
    for point in gates[level]:
        markers.insert(diamond(point, 9 if level == 1 else 7))

# LEGEND
entries = [
    ("line", TRUNK, f"ungated nets, {summary['wire_trunk_mm']} mm of star wire"),
    ("square", BUFFER, f"{summary['buffers_above']} buffers above gates"),
]
for level in sorted(gates):
    entries.append(("diamond", LEVELS[level], f"{len(gates[level])} level-{level} clock gates"))
entries += [
    ("line", BELOW, f"gated nets, {summary['wire_below_mm']} mm of star wire"),
    (None, None, f"{summary['buffers_below']} buffers below gates"),
    (None, None, f"{summary['registers_gated']} gated, {summary['registers_ungated']} ungated registers"),
    ("box", BANK, f"SRAM bank, {summary['banks']} clocked from clk"),
]
if segments.get("reg_clk"):
    entries.append(("line", REGISTER_CLOCK, f"reg_clk, {summary.get('reg_clk_gates', '?')} gates,"
                                            f" {summary.get('reg_clk_registers', '?')} registers,"
                                            f" {summary.get('reg_clk_wire_mm', '?')} mm"))
else:
    entries.append((None, None, "reg_clk not drawn, no port"))

columns = 2
rows = (len(entries) + columns - 1) // columns
row_px = 19
column_px = (width_px - 12) / columns
margin = int(margin_um * dbu_per_um)
left = bounds.left - margin + px(8)
legend_top = bounds.bottom - margin - px(4)
swatch = px(22)
for index, (shape, colour, string) in enumerate(entries):
    column, row = divmod(index, rows)
    x = left + px(column * column_px)
    y = legend_top - px((row + 0.5) * row_px)
    centre = db.Point(x + swatch // 2, y)
    if shape == "line":
        layer(colour, width=1 if colour == BELOW else 2).insert(db.Edge(x, y, x + swatch, y))
    elif shape == "square":
        layer(colour).insert(square(centre, 6))
    elif shape == "diamond":
        layer(colour, frame=0x000000).insert(diamond(centre, 10))
    elif shape == "box":
        layer(colour, frame=0x8c8c8c).insert(square(centre, 11))
    label(string, x + swatch + px(8), y)
legend_bottom = legend_top - px(rows * row_px + 12)

title_y = bounds.top + margin + px(12)
label(title, left, title_y)

# SAVE
# The text colour is set for the view, and the layer colour only marks each text's origin.
texts_layer = layer(0xffffff)
for text in texts:
    texts_layer.insert(text)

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
for number, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view_box = db.Box(bounds.left - margin, legend_bottom, bounds.right + margin, title_y + px(12))
height = int(round(width_px * view_box.height() / view_box.width()))
view.save_image_with_options(out_png, width_px, height, 0, 1, 0, db.DBox(view_box) * layout.dbu, False)
print(f"CLOCK PICTURE {out_png} {width_px} x {height} px, {os.path.getsize(out_png) // 1024} kB")
