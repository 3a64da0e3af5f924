# Cluster picture from placed boxes

import pya

colours = {
    "die": 0xf4f4f4,
    "tile": 0x9ab8d8,
    "registers": 0xd04040,
    "switch": 0x30a050,
    "mesh_port": 0xe08020,
    "other": 0x707070,
    "pin": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cluster")
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
        top.shapes(layers.get(kind, layers["other"])).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
kinds = list(colours)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    colour = 0xff000000 | colours[kinds[node.source_layer - 1]]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 800)
print("wrote", image)
