import klayout.db as db
import klayout.lay as lay


def save_picture(layout, styles, frame, png_path, width):
    # styles: (layer index, fill colour, frame colour, dither pattern, line width), drawn in order
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer_index, fill, edge, dither, line in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = edge
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(frame)
    height = int(width * frame.height() / frame.width())
    view.save_image_with_options(png_path, width, height, 1, 2, 0.5, db.DBox(), False)
