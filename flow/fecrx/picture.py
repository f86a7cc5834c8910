# Layout pictures

import klayout.lay as lay


def save(layout, cell, colours, framed, image, size, box=None, text_size=None):
    """Show layer N/0 in the fill of the Nth colour, and save the picture."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    if text_size:
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", str(text_size))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = cell
    for number, kind in enumerate(colours, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(colours[kind][1:], 16)
        properties.frame_color = 0x000000 if kind in framed else int(colours[kind][1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if box is None:
        view.zoom_fit()
    else:
        view.zoom_box(box)
    view.save_image(image, *size)
