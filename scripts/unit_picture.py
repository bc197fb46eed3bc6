import sys

import klayout.db as db
import klayout.lay as lay

# usage: unit_picture.py MAP PNG [WIDTH]
if len(sys.argv) not in (3, 4):
    sys.exit("usage: unit_picture.py MAP PNG [WIDTH]")
map_file = sys.argv[1]
png_file = sys.argv[2]
width = sys.argv[3] if len(sys.argv) > 3 else "1800"
if not width.isdigit() or int(width) < 100:
    sys.exit(f"unit_picture.py: bad width {width}")
width = int(width)

# UNITS AND COLOURS
# Each lane has a blue of its own, dark and light in turn, so that neighbouring columns stay apart.
lane_colours = [0x08306b, 0x9ecae1, 0x08519c, 0xb7d4ea, 0x2171b5, 0x8dbee0, 0x3a86c8, 0xc6dbef]
unit_colours = {f"lane_{lane}": colour for lane, colour in enumerate(lane_colours)}
unit_colours.update({f"capture_{lane}": 0xf38400 for lane in range(8)})
unit_colours.update({
    "crossbar": 0xbe0032,
    "frame_control": 0x875692,
    "sorter": 0x008856,
    "tree_west": 0xf3c300,
    "tree_east": 0xe68fac,
    "egress": 0x882d17,
    "ring_bridge": 0x8db600,
    "other": 0xa0a0a0,
})
legend_entries = [
    ("lane_0", "ingress lanes 0-7"),
    ("capture_0", "capture queues"),
    ("crossbar", "crossbar"),
    ("frame_control", "frame control"),
    ("sorter", "sorter"),
    ("tree_west", "merge tree west"),
    ("tree_east", "merge tree east"),
    ("egress", "root and egress"),
    ("ring_bridge", "ring bridge"),
    ("other", "other"),
    ("macro", "register files"),
    ("trunk", "clock trunk"),
]

# MAP
die = None
cells = {name: [] for name in unit_colours}
macros = []
trunk = []
trunk_kinds = set()
with open(map_file) as lines:
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        except ValueError:
            sys.exit(f"unit_picture.py: {map_file}:{number}: bad coordinates: {line.rstrip()}")
        if kind == "die" and len(fields) == 5:
            die = db.DBox(x0, y0, x1, y1)
        elif kind == "macro" and len(fields) == 6:
            macros.append((db.DBox(x0, y0, x1, y1), fields[5]))
        elif kind == "trunk" and len(fields) == 7 and fields[6] in ("route", "line"):
            trunk.append([db.DPoint(x0, y0), db.DPoint(x1, y1)])
            trunk_kinds.add(fields[6])
        elif kind in cells and len(fields) == 5:
            cells[kind].append(db.DBox(x0, y0, x1, y1))
        else:
            sys.exit(f"unit_picture.py: {map_file}:{number}: can't parse: {line.rstrip()}")
cell_count = sum(len(boxes) for boxes in cells.values())
if die is None or cell_count == 0 or not trunk:
    sys.exit(f"unit_picture.py: {map_file}: needs a die line, cells and trunk lines "
             f"(die {'found' if die else 'missing'}, {cell_count} cells, {len(trunk)} trunk lines)")
if "line" in trunk_kinds:
    legend_entries[-1] = ("trunk", "clock trunk (unrouted)")

# SIZES
# Every size is in microns and chosen for the picture at 600 pixels, a third of the rendered width, where one
# micron is about 1.5 pixels. The font's strokes are thickened by a fifth of a micron to stay a pixel and a half
# wide there.
text_size = 6.0
text_bold = 0.2
swatch = 6.0
wide_swatch = 16.0
legend_rows = 4
legend_row = 9.0
legend_columns = -(-len(legend_entries) // legend_rows)
legend_top = die.bottom - 5.0
legend_bottom = legend_top - legend_rows * legend_row
trunk_width = 1.2
casing_width = 2.2
macro_gap = 1.0

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
generator = db.TextGenerator.default_generator()
cap_height = generator.text("X", layout.dbu, 1.0).bbox().height() * layout.dbu


def text_region(text, size):
    region = generator.text(text, layout.dbu, size / cap_height)
    return region.sized(round(text_bold / 2 / layout.dbu))


def trunk_region(points, width):
    path = db.DPath(points, width, width / 2, width / 2)
    return db.Region(path.to_itype(layout.dbu))


# Layers in drawing order, the last one on top
layer_names = list(unit_colours) + ["macro", "casing", "trunk", "macro_label", "die", "legend"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(layer_names, 1)}

for name, boxes in cells.items():
    shapes = top.shapes(layers[name])
    for box in boxes:
        shapes.insert(box)

# Macros, each labelled along its height and kept apart from its abutting neighbour by a gap
macro_region = db.Region()
for box, name in macros:
    box = box.enlarged(-macro_gap / 2, 0)
    macro_region.insert(box.to_itype(layout.dbu))
    label = name.split(".")[0].replace("gen_bank[", "bank ").replace("]", "").replace("u_late_queue", "late q")
    length = text_region(label, 1.0).bbox().width() * layout.dbu
    label_region = text_region(label, min(text_size, 0.72 * box.width(), 0.85 * box.height() / length))
    centre = label_region.bbox().center()
    label_region.transform(db.ICplxTrans(1.0, 90, False, round(box.center().x / layout.dbu) + centre.y,
                                         round(box.center().y / layout.dbu) - centre.x))
    top.shapes(layers["macro_label"]).insert(label_region)
top.shapes(layers["macro"]).insert(macro_region)

outline = db.Region(die.to_itype(layout.dbu)) - db.Region(die.enlarged(-0.6, -0.6).to_itype(layout.dbu))
top.shapes(layers["die"]).insert(outline)

# Clock trunk, with a white casing to part it from the cells. Over the macros the casing is left out, where the
# labels would vanish in it.
casing = db.Region()
for points in trunk:
    casing += trunk_region(points, casing_width)
    top.shapes(layers["trunk"]).insert(trunk_region(points, trunk_width))
top.shapes(layers["casing"]).insert(casing - macro_region)

# LEGEND
column_width = die.width() / legend_columns
for index, (name, text) in enumerate(legend_entries):
    x = die.left + (index // legend_rows) * column_width
    y = legend_top - (index % legend_rows + 1) * legend_row + (legend_row - swatch) / 2
    if name == "lane_0":
        step = wide_swatch / 8
        for lane in range(8):
            top.shapes(layers[f"lane_{lane}"]).insert(db.DBox(x + lane * step, y, x + (lane + 1) * step, y + swatch))
        x += wide_swatch
    elif name == "trunk":
        points = [db.DPoint(x + trunk_width / 2, y + swatch / 2), db.DPoint(x + wide_swatch - trunk_width / 2,
                                                                            y + swatch / 2)]
        top.shapes(layers["trunk"]).insert(trunk_region(points, trunk_width))
        x += wide_swatch
    else:
        top.shapes(layers[name]).insert(db.DBox(x, y, x + swatch, y + swatch))
        x += swatch
    label = text_region(text, text_size)
    label.move(round((x + 2.0) / layout.dbu), round((y + (swatch - text_size) / 2) / layout.dbu))
    top.shapes(layers["legend"]).insert(label)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
layer_colours = dict(unit_colours, macro=0x4a5068, macro_label=0xffffff, die=0x000000, casing=0xffffff,
                     trunk=0x000000, legend=0x000000)
for name in layer_names:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = layer_colours[name]
    properties.frame_color = layer_colours[name]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

picture_box = db.DBox(die.left, legend_bottom, die.right, die.top).enlarged(2.0, 2.0)
height = round(width * picture_box.height() / picture_box.width())
view.zoom_box(picture_box)
view.save_image_with_options(png_file, width, height, 0, 3, 0, picture_box, False)
counts = ", ".join(f"{name} {len(boxes)}" for name, boxes in cells.items() if boxes)
print(f"unit_picture.py: {png_file}, {width} x {height} pixels, {len(macros)} macros, {len(trunk)} trunk lines, "
      f"cells: {counts}")
