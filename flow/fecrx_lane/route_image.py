# Lane partition routed layout picture
#
# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd png=PNG -r route_image.py

import pya

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Show the metals and vias only, because the cell layers hide the wires
shown = ("M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4")
for layer in view.each_layer():
    name = layer.source_name or ""
    layer.visible = any(name.startswith(metal) for metal in shown) or layer.source_layer in (19, 20, 30, 40, 50)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1200, 800)
print(f"image: {png} written")
