# ============================================================================
# picture.py
# KLayout rendering of a placed DEF to PNG
# ============================================================================
# klayout -zz -r flow/picture.py -rd def=FILE -rd lefs="TECH CELLS..." -rd png=FILE
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

layout = pya.Layout(True)
layout.read(globals()["def"], options)

# Names and the block outline would cover the cells
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for shape in [shape for shape in shapes.each(pya.Shapes.STexts)]:
            shapes.erase(shape)
for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        layout.top_cell().shapes(index).clear()

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.max_hier()
view.add_missing_layers()

# Cell outlines, macro obstructions, the M9 straps and the pins only
shown = {"OUTLINE": "#9db4d8", "M3": "#505050", "M9": "#d09020", "M4.PIN": "#d02020", "M5.PIN": "#d02020"}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = props.source_name if props.source_name else props.name
    match = [key for key in shown if name == key]
    props.visible = bool(match)
    if match:
        props.fill_color = int(shown[match[0]][1:], 16)
        props.frame_color = props.fill_color
        props.dither_pattern = 5 if match[0] == "M9" else 0
        props.width = 0
    view.set_layer_properties(node, props)
    node.next()

view.zoom_fit()
view.save_image(png, 2400, 700)
