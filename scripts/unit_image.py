# Unit picture from a DEF
import re
import time

import pya

start = time.time()

# units in legend order, each with its instance-name prefixes and colour
units = [
    ("lane 0", ["g_lane[0]."], 0x0067A5),
    ("lane 1", ["g_lane[1]."], 0xF38400),
    ("lane 2", ["g_lane[2]."], 0x008856),
    ("lane 3", ["g_lane[3]."], 0x875692),
    ("sample writer", ["u_sample_writer"], 0xE68FAC),
    ("sample window", ["u_sample_window"], 0x882D17),
    ("posterior writer", ["u_posterior_writer"], 0x8DB600),
    ("soft-symbol mapper", ["u_mapper"], 0x5FB4F0),
    ("pass sequencer", ["u_sequencer"], 0xBE0032),
    ("output stage", ["u_output_stage"], 0xF3C300),
    ("register ring",
     ["u_register_file", "u_ring_node", "u_status_push", "u_config_fetch", "u_ring_reset"], 0x00A0A0),
    ("clock tree", ["clock_", "clkbuf_", "clkload"], 0x000000),
    ("spare cells", ["spare_g"], 0xFF00FF),
    ("other logic", [""], 0xA8A8A8),
]
macro_fill = 0xDDDDDD
macro_frame = 0x404040
pin_color = 0x303030
clock_pin_color = 0xE00000
clock_pins = ["clk", "ring_clk"]


def unit_of(name):
    """Return the index of the first unit whose prefix starts the name."""
    for index, (_, prefixes, _) in enumerate(units):
        for prefix in prefixes:
            if name.startswith(prefix):
                return index
    return len(units) - 1


# read master classes and sizes, and site sizes, from the LEFs
masters = {}
sites = {}
lef_files = lefs.split(",")
for lef in lef_files:
    kind = None
    name = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] in ("MACRO", "SITE"):
                kind = words[0]
                name = words[1]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif words[0] == "END" and words[1] == name:
                kind = None
                name = None
            elif kind == "MACRO" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif kind and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
print(f"unit_image: {len(masters)} masters and {len(sites)} sites from {len(lef_files)} LEFs")

# Nets to draw with their routes, from a file of names (the ECO's nets),
# when the caller gives one; otherwise the routed nets are skipped.
drawn_nets = set()
if "nets" in globals() and nets:
    with open(nets) as lines:
        drawn_nets = {line.strip().replace("\\", "") for line in lines if line.strip()}
routes = []

# Read the DEF header, components and pins. The file is parsed here
# directly and read only up to its pins, to skip the routed nets.
component_pattern = re.compile(
    r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
point_pattern = re.compile(point)
units_per_um = 1000.0
die = None
core = pya.DBox()
components = []
unplaced = 0
pins = []
section = None
finished = []
statement = ""
with open(def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue

        # track the section
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
            finished.append(words[1])
            if "COMPONENTS" in finished and "PINS" in finished and (not drawn_nets or "NETS" in finished):
                break
            section = None
            continue
        if section is None and words[0] in ("COMPONENTS", "PINS") or (drawn_nets and words[0] == "NETS"):
            section = words[0]
            statement = ""
            continue

        # read the header lines
        if section is None:
            if words[0] == "UNITS" and len(words) >= 4:
                units_per_um = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in point_pattern.findall(line)]
                die = pya.DBox(
                    min(x for x, _ in points) / units_per_um, min(y for _, y in points) / units_per_um,
                    max(x for x, _ in points) / units_per_um, max(y for _, y in points) / units_per_um)
            elif words[0] == "ROW" and len(words) >= 12:
                site_width, site_height = sites.get(words[2], (0.0, 0.0))
                x = int(words[3]) / units_per_um
                y = int(words[4]) / units_per_um
                columns = int(words[7])
                step = int(words[11]) / units_per_um if columns > 1 else site_width
                core += pya.DBox(x, y, x + (columns - 1) * step + site_width, y + site_height)
            continue

        # join each statement up to its semicolon
        statement = statement + " " + line.strip() if statement else line.strip()
        if not statement.endswith(";"):
            continue
        text = statement
        statement = ""

        # keep placed components
        if section == "COMPONENTS":
            found = component_pattern.match(text)
            if not found:
                unplaced += 1
                continue
            name, master, x, y, orientation = found.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orientation))

        # keep the routes of the nets to draw, as segments between points
        elif section == "NETS":
            name = text.split()[1].replace("\\", "")
            if name not in drawn_nets or "ROUTED" not in text:
                continue
            for part in re.split(r"\bNEW\b", text.split("ROUTED", 1)[1]):
                last = None
                for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                    x = last[0] if x_text == "*" else int(x_text) / units_per_um
                    y = last[1] if y_text == "*" else int(y_text) / units_per_um
                    if last is not None:
                        routes.append((last, (x, y)))
                    last = (x, y)

        # keep signal pins with their first placed port
        elif section == "PINS":
            if "USE POWER" in text or "USE GROUND" in text:
                continue
            name = text.split()[1].replace("\\", "")
            rectangle = re.search(r"LAYER\s+\S+\s*" + point + r"\s*" + point, text)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s*" + point, text)
            if not rectangle or not place:
                continue
            x0, y0, x1, y1 = (int(value) for value in rectangle.groups())
            x, y = (int(value) for value in place.groups())
            pins.append((name, pya.DBox((x + x0) / units_per_um, (y + y0) / units_per_um,
                                        (x + x1) / units_per_um, (y + y1) / units_per_um)))
if die is None:
    raise RuntimeError(f"unit_image: no DIEAREA in {def_file}")
if not components:
    raise RuntimeError(f"unit_image: no placed components in {def_file}")
print(f"unit_image: {len(components)} placed components ({unplaced} not placed) and {len(pins)} signal pins"
      f" from {def_file} after {time.time() - start:.1f} s")

# Scale the picture to about 1200 px wide. Text is drawn in screen pixels,
# so its spacing on the die follows from the scale.
image_width = int(width_px) if "width_px" in globals() else 1200
margin = 60.0
pixel = (die.width() + 2 * margin) / image_width
line_height = 16 * pixel

# set up the picture's layout and layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
outline_layer = layout.layer(1, 0, "outline")
core_layer = layout.layer(2, 0, "core")
macro_layer = layout.layer(3, 0, "macros")
unit_layers = [layout.layer(10 + index, 0, unit[0]) for index, unit in enumerate(units)]
pin_layer = layout.layer(4, 0, "pins")
clock_pin_layer = layout.layer(5, 0, "clock pins")
text_layer = layout.layer(6, 0, "text")


def write(text, x, y, align=pya.HAlign.HAlignLeft):
    """Place one line of text, centred on y."""
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    label.halign = align
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)


# draw the die and core outlines
top.shapes(outline_layer).insert(die)
if not core.empty():
    top.shapes(core_layer).insert(core)

# draw standard cells by unit and macros as labelled boxes
counts = [0] * len(units)
macros = 0
skipped = 0
unknown = set()
for name, master, x, y, orientation in components:
    if master not in masters:
        unknown.add(master)
        continue
    kind = masters[master]["class"]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x / units_per_um, y / units_per_um, x / units_per_um + width, y / units_per_um + height)

    # leave out fill and tap cells
    if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
        skipped += 1
        continue

    # label each macro by its bank, from the wrapper's name
    if kind.startswith("BLOCK"):
        top.shapes(macro_layer).insert(box)
        macros += 1
        sample = re.search(r"u_sample_window/g_macro\[(\d+)\]", name)
        posterior = re.search(r"g_bank\[(\d+)\]\.u_ram_(\w)", name)
        if sample:
            index = int(sample.group(1))
            label = [f"sample bank {index // 2}", f"beats {'0-511' if index % 2 == 0 else '512-1023'}"]
        elif posterior:
            label = [f"posterior bank {posterior.group(1)}", f"{posterior.group(2).upper()} LLRs"]
        else:
            label = [name]
        size_match = re.search(r"_(\d+x\d+)_", master)
        label.append(f"SRAM {size_match.group(1) if size_match else master}")
        centre = box.center()
        for line_number, text in enumerate(label):
            offset = line_height * ((len(label) - 1) / 2 - line_number)
            write(text, centre.x, centre.y + offset, pya.HAlign.HAlignCenter)
        continue

    # Grow clock-tree cells by a pixel each side, or the few hundred of them
    # vanish among the logic.
    index = unit_of(name)
    if units[index][0] == "clock tree":
        box = box.enlarged(pixel, pixel)
    elif units[index][0] == "spare cells":
        box = box.enlarged(2 * pixel, 2 * pixel)
    top.shapes(unit_layers[index]).insert(box)
    counts[index] += 1
if unknown:
    raise RuntimeError(f"unit_image: masters missing from the LEFs: {', '.join(sorted(unknown))}")
for (label, _, _), count in zip(units, counts):
    print(f"unit_image: {count:7d} cells in {label}")
print(f"unit_image: {macros} macros, {skipped} fill and tap cells left out")

# mark each pin on its die edge, outward
mark_length = 10 * pixel
mark_inside = 3 * pixel
half_width = pixel
for name, box in pins:
    centre = box.center()
    distances = {
        "west": centre.x - die.left, "east": die.right - centre.x,
        "south": centre.y - die.bottom, "north": die.top - centre.y}
    side = min(distances, key=distances.get)
    if side == "west":
        mark = pya.DBox(die.left - mark_length, centre.y - half_width, die.left + mark_inside, centre.y + half_width)
    elif side == "east":
        mark = pya.DBox(die.right - mark_inside, centre.y - half_width, die.right + mark_length, centre.y + half_width)
    elif side == "south":
        mark = pya.DBox(centre.x - half_width, die.bottom - mark_length, centre.x + half_width, die.bottom + mark_inside)
    else:
        mark = pya.DBox(centre.x - half_width, die.top - mark_inside, centre.x + half_width, die.top + mark_length)
    if name in clock_pins:
        top.shapes(clock_pin_layer).insert(mark.enlarged(pixel, pixel))
        write(name, centre.x, die.bottom - mark_length - line_height / 2 - 2 * pixel, pya.HAlign.HAlignCenter)
    else:
        top.shapes(pin_layer).insert(mark)
missing = [name for name in clock_pins if name not in [pin[0] for pin in pins]]
if missing:
    raise RuntimeError(f"unit_image: clock pins not found: {', '.join(missing)}")

# draw the routes of the named nets, two pixels wide
route_layer = layout.layer(6, 0, "ECO nets")
for (x0, y0), (x1, y1) in routes:
    top.shapes(route_layer).insert(pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(pixel, pixel))
if drawn_nets:
    print(f"unit_image: {len(routes)} route segments of {len(drawn_nets)} named nets")
    if not routes:
        raise RuntimeError("unit_image: none of the named nets has a route in the DEF")

# draw the legend below the die, five entries a row
entries = [(label, unit_layers[index]) for index, (label, _, _) in enumerate(units)]
entries += [("SRAM macro", macro_layer), ("pin", pin_layer)]
if drawn_nets:
    entries += [("ECO nets", route_layer)]
columns = 5
column_width = die.width() / columns
row_height = 24 * pixel
legend_top = die.bottom - mark_length - 2 * line_height - 8 * pixel
for number, (label, layer) in enumerate(entries):
    x = die.left + (number % columns) * column_width
    y = legend_top - (number // columns) * row_height
    top.shapes(layer).insert(pya.DBox(x, y - 6 * pixel, x + 20 * pixel, y + 6 * pixel))
    write(label, x + 28 * pixel, y)
legend_bottom = legend_top - ((len(entries) - 1) // columns) * row_height - row_height

# show the layers, fill by unit, outlines hollow
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
view.clear_layers()
styles = {
    outline_layer: (0x000000, 0x000000, 1, 2),
    core_layer: (0x909090, 0x909090, 1, 1),
    macro_layer: (macro_frame, macro_fill, 0, 1),
    pin_layer: (pin_color, pin_color, 0, 1),
    clock_pin_layer: (clock_pin_color, clock_pin_color, 0, 1),
    text_layer: (0x000000, 0x000000, 0, 0),
    route_layer: (0xE00000, 0xE00000, 0, 0),
}
for layer, (_, _, color) in zip(unit_layers, units):
    styles[layer] = (color, color, 0, 0)

# list the macros first and the text last, since later layers are drawn on top
clock_layer = unit_layers[[unit[0] for unit in units].index("clock tree")]
spare_layer = unit_layers[[unit[0] for unit in units].index("spare cells")]
order = [macro_layer] + [layer for layer in unit_layers if layer not in (clock_layer, spare_layer)]
order += [clock_layer, spare_layer, route_layer]
order += [core_layer, outline_layer, pin_layer, clock_pin_layer, text_layer]
for layer in order:
    info = layout.get_info(layer)
    frame, fill, dither, width = styles[layer]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = info.name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")

# write the picture
target = pya.DBox(die.left - margin, legend_bottom, die.right + margin, die.top + margin / 2)
image_height = int(round(image_width * target.height() / target.width()))
view.save_image_with_options(image, image_width, image_height, 0, 2, 0, target, False)
print(f"unit_image: wrote {image} ({image_width} x {image_height} px) after {time.time() - start:.1f} s")
