# ============================================================================
# congestion.py
# KLayout rendering of a guide density map to PNG
# ============================================================================
# klayout -zz -r flow/congestion.py -rd map=FILE -rd png=FILE
import pya

# Usage bands and their colours, from free to full
bands = [(0.2, "#1a3a8a"), (0.4, "#2f7fd0"), (0.6, "#3cb371"), (0.8, "#e0c020"), (1.0, "#e07020"), (99.0, "#c00000")]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
with open(map) as handle:
    for line in handle:
        x0, y0, x1, y1, usage = (float(field) for field in line.split())
        band = next(index for index, (limit, colour) in enumerate(bands) if usage < limit)
        top.shapes(layers[band]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, (limit, colour) in enumerate(bands):
    props = pya.LayerPropertiesNode()
    props.source = f"{index + 1}/0"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 560)
