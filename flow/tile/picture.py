import pya

# routing layers only: the cells' own layers hide the wires at this scale
routing = {20, 30, 40, 50, 60}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    properties.visible = properties.source_layer in routing and properties.source_datatype == 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.zoom_fit()
view.save_image(picture, 560, 880)
