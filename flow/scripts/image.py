# Picture of a placed block from its DEF: cell outlines, macros, M5 straps, pins and, when given,
# the global router's congested cells
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
congestion = None
lefs = []
for arg in sys.argv[3:]:
    if arg.startswith("--congestion="):
        congestion = arg.split("=", 1)[1]
    else:
        lefs.append(arg)

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# congested global routing cells, one shape per reported cell
marker = None
if congestion:
    marker = layout.layer(db.LayerInfo(1000, 0, "CONGESTION"))
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(congestion) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                top.shapes(marker).insert(db.DBox(x0, y0, x1, y1))

styles = {
    "OUTLINE": ("#404040", 1),
    "M5": ("#9bbbe0", 0),
    "M4.PIN": ("#c02020", 0),
    "CONGESTION": ("#ff8000", 0),
}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    color, stipple = styles[info.name]
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = props.frame_color = int(color[1:], 16)
    props.dither_pattern = stipple
    view.insert_layer(view.end_layers(), props)

# The picture follows the block's aspect ratio, so the top's strip fills it.
view.zoom_fit()
box = top.bbox()
height = max(200, min(780, round(900 * box.height() / box.width() * 1.15)))
view.save_image(png_file, 900, height)
