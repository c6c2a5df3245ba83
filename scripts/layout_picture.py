# Layout picture for the README
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd spares=REPORT -rd png=PNG

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Draw each macro and each logic cell as one box, and each signal pin as a
# marker large enough to read at the picture's size, in a layout of their
# own. The power grid, the fill and the cells' insides stay out.
picture = pya.Layout()
picture.dbu = layout.dbu
outline = picture.create_cell(top.name)
macros = picture.layer(200, 0)
cells = picture.layer(202, 0)
pins = picture.layer(201, 0)
frame = picture.layer(203, 0)
outline.shapes(frame).insert(top.bbox())
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith("RM_"):
        outline.shapes(macros).insert(inst.bbox())
    elif not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        outline.shapes(cells).insert(inst.bbox())

# Mark each spare group from the spares report, whose group lines give
# the box in um, and the groups that a patch has used in another colour
groups = picture.layer(204, 0)
used_groups = picture.layer(205, 0)
with open(spares) as report:
    lines = [line.split() for line in report]
used = {fields[2] for fields in lines if len(fields) > 2 and fields[0] == "used" and fields[1].startswith("spare_g")}
found = 0
for fields in lines:
    if len(fields) > 3 and fields[0].startswith("spare_g"):
        left, bottom, right, upper = (float(value) / layout.dbu for value in fields[3].split(","))
        box = pya.Box(int(left), int(bottom), int(right), int(upper))
        if fields[0] in used:
            outline.shapes(used_groups).insert(box.enlarged(int(14.0 / layout.dbu), int(14.0 / layout.dbu)))
        else:
            outline.shapes(groups).insert(box.enlarged(int(8.0 / layout.dbu), int(8.0 / layout.dbu)))
        found += 1
if found == 0:
    raise SystemExit(f"layout_picture: no spare group in {spares}")
print(f"layout_picture: {found} spare groups marked, {len(used)} with used spares")

marker = int(6.0 / layout.dbu)
for pin_layer in ((10, 2), (30, 2)):
    for shape in top.shapes(layout.layer(*pin_layer)).each():
        outline.shapes(pins).insert(shape.bbox().enlarged(marker, marker))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).set_cell_name(top.name)
view.max_hier()

# Show the die outline, the cells, the macros, the spare groups, the used groups and the pins
for source, fill, edge, pattern in (("203/0", "#ffffff", "#404040", 1), ("202/0", "#7f93b5", "#7f93b5", 0),
                                    ("200/0", "#f2c46d", "#9a6a10", 0), ("204/0", "#1e9e4a", "#0b5c27", 0),
                                    ("205/0", "#8e24aa", "#4a148c", 0), ("201/0", "#d11f1f", "#d11f1f", 0)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(edge[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 800, 660)
print(f"layout_picture: wrote {png}")
