# fecrx routed layout picture

import sys

import klayout.lay as lay

gds, layers, png = sys.argv[1:4]

# Draw every level of the hierarchy with the platform's layer colours.
print(f"image: reading {gds}")
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.load_layer_props(layers)
view.zoom_fit()
view.save_image(png, 1400, 640)
print(f"image: wrote {png}")
