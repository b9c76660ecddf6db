# Layout picture of a placed or routed block: cells, macros and wires from its DEF, drawn by KLayout
# Run: klayout -zz -r flow/picture.py -rd source=FILE.def -rd lefs="A.lef B.lef" -rd out=FILE.png [-rd width=1600]
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.read_lef_with_def = True

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("show-properties-as-tips", "false")
view.zoom_fit()

size = int(globals().get("width", 1600))
layout = view.cellview(0).layout()
box = view.cellview(0).cell.bbox()
height = max(200, int(size * box.height() / max(1, box.width())))
view.save_image(out, size, height)
print(f"picture {out} {size}x{height}")
