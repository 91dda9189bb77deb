"""Picture of the metal change: the routed nets of the patch and its spares over the base's wires,
run as klayout -zz -r with -rd def_file, lef_files, changed, spares, area (x1,y1,x2,y2 in um) and png."""

import sys

import klayout.db as db
import klayout.lay as lay

names = ("def_file", "lef_files", "changed", "spares", "area", "png")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"picture_eco.py: missing -rd {' '.join(missing)}")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.net_property_name = "net"
config.produce_special_routing = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

changed_nets = set(open(changed).read().split())
used_spares = set(spares.split())
x1, y1, x2, y2 = (float(value) for value in area.split(","))
window = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)

# base wires in grey, the patch's wires in red, its spares and ties in blue
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("eco")
base_layer = picture.layer(1, 0)
patch_layer = picture.layer(2, 0)
spare_layer = picture.layer(4, 0)
found = 0
for info in layout.layer_infos():
    if not info.name.startswith("M") or info.name in ("M1",):
        continue
    index = layout.layer(info)
    for shape_iter in [top.begin_shapes_rec_touching(index, window)]:
        while not shape_iter.at_end():
            shape = shape_iter.shape()
            box = shape.bbox().transformed(shape_iter.trans())
            net = shape.property("net")
            if net in changed_nets:
                cell.shapes(patch_layer).insert(box)
                found += 1
            else:
                cell.shapes(base_layer).insert(box)
            shape_iter.next()
# The DEF reader keeps no instance names, so the spares' places come from the DEF's text.
placed = {}
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if len(words) > 8 and words[0] == "-" and words[1] in used_spares:
            at = words.index("(")
            placed[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]))
        elif line.startswith("END COMPONENTS"):
            break
missing_spares = used_spares - set(placed)
if missing_spares:
    sys.exit(f"picture_eco.py: {' '.join(sorted(missing_spares))} not in the DEF")
for master, x, y in placed.values():
    size = layout.cell(master).bbox()
    cell.shapes(spare_layer).insert(db.Box(x, y, x + size.width(), y + size.height()))
if not found:
    sys.exit("picture_eco.py: no wire of the patch's nets in the area")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
colours = {base_layer: (0xd8d8d8, 1, 1), spare_layer: (0x1f5fbf, 3, 0),
           patch_layer: (0xd01010, 2, 0)}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    layer = picture.find_layer(props.source_layer, props.source_datatype)
    colour, width, pattern = colours[layer]
    props.fill_color = colour
    props.frame_color = colour
    props.width = width
    props.dither_pattern = pattern
    view.set_layer_properties(node, props)
    node.next()
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(png, 900, int(900 * (y2 - y1) / (x2 - x1)))
print(f"picture_eco.py: wrote {png} with {found} shapes of the patch")
