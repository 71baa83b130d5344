import pya

# input, layers, output and size come from -rd gds=, lyp=, png=, width=, height=
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png, int(width), int(height), 0, 0, 0, pya.DBox(), False)
