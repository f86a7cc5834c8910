# Lane partition routed layout picture

import pya

# Load the layout
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layout = view.cellview(0).layout()

# Show M3 to M5 only, each in a solid colour on black, because M1, M2 and
# the kit's stipples hide the upper wires at this size
colours = {30: 0x3060ff, 40: 0x30c030, 50: 0xff40ff}
view.clear_layers()
indexes = sorted(layout.layer_indexes(), key=lambda index: layout.get_info(index).layer)
for index in indexes:
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in colours:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/0@1"
    props.fill_color = colours[info.layer]
    props.frame_color = colours[info.layer]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, 1200, 800)
print(f"image: {png} written")
