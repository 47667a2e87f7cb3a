# ============================================================================
# image.py            Placed layout picture from a DEF
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

# -rd marks=FILE draws lines "box X0 Y0 X1 Y1" filled and "circle X Y R"
# as outlines, in um, over the layout (spare islands and their reach).
marks = globals().get("marks", "")
if marks:
    layout = view.cellview(0).layout()
    cell = view.cellview(0).cell
    boxes = layout.layer(pya.LayerInfo(1000, 0, "mark_boxes"))
    circles = layout.layer(pya.LayerInfo(1001, 0, "mark_circles"))
    count = 0
    with open(marks) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "box" and len(fields) == 5:
                x0, y0, x1, y1 = (float(value) for value in fields[1:])
                cell.shapes(boxes).insert(pya.DBox(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5))
            elif fields[0] == "circle" and len(fields) == 4:
                x, y, radius = (float(value) for value in fields[1:])
                ring = pya.DPolygon.ellipse(pya.DBox(x - radius, y - radius, x + radius, y + radius), 72)
                points = list(ring.each_point_hull())
                cell.shapes(circles).insert(pya.DPath(points + points[:1], 0.4))
            else:
                raise SystemExit(f"image: unread mark line: {line.strip()}")
            count += 1
    if count == 0:
        raise SystemExit(f"image: no marks in {marks}")
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.source_layer == 1000:
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.dither_pattern = 0
        elif layer.source_layer == 1001:
            layer.fill_color = 0xd000d0
            layer.frame_color = 0xd000d0
            layer.dither_pattern = 0

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The width in pixels can be given with -rd width=N.
box = view.box()
width = int(globals().get("width", 1600))
height = int(round(width * box.height() / box.width()))
view.save_image(out, width, height)
