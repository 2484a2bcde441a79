# Congestion picture from the global router's report
import re

import pya

# read the macro outlines, in um
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
macro_layer = layout.layer(1, 0)
with open(macros) as lines:
    for line in lines:
        x0, y0, x1, y1 = (float(value) for value in line.split())
        top.shapes(macro_layer).insert(pya.DBox(x0, y0, x1, y1))

# Read each congested gcell with its overflow and layer. The router writes
# one block per gcell, its bounding box on the last line.
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)(?: on Layer (\S+))?")
overflow_pattern = re.compile(r"overflow:\s*(\d+)")
layers = {}
counts = {}
overflow = 0
with open(report) as lines:
    for line in lines:
        found = overflow_pattern.search(line)
        if found:
            overflow = int(found.group(1))
        found = pattern.search(line)
        if not found:
            continue
        x0, y0, x1, y1 = (float(found.group(index)) for index in range(1, 5))
        name = found.group(5) or "any"
        if name not in layers:
            layers[name] = layout.layer(10 + len(layers), 0, name)
        # mark a gcell over by more than two tracks on a second layer
        target = layers[name]
        if overflow > 2:
            strong = name + " over 2"
            if strong not in layers:
                layers[strong] = layout.layer(10 + len(layers), 0, strong)
            target = layers[strong]
        top.shapes(target).insert(pya.DBox(x0, y0, x1, y1))
        counts[name] = counts.get(name, 0) + 1
for name, count in sorted(counts.items()):
    print(f"congestion_image: {count} congested gcells on {name}")

# show macros as outlines and congestion as filled boxes
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
palette = [0xF4A300, 0x2A7FFF, 0x22AA44, 0xAA33CC, 0xE02020, 0x804000, 0x00A0A0, 0x606060]
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    if info.layer == 1:
        node.frame_color = 0x000000
        node.fill_color = 0xDDDDDD
        node.dither_pattern = 1
    else:
        color = palette[(info.layer - 10) % len(palette)]
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 0
    node.name = info.name or "macros"
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image, 1500, 1000)
print(f"congestion_image: wrote {image}")
