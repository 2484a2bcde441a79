# Spare binding of a metal-only ECO
#
# Run as: openroad -python scripts/eco_bind.py IN_ODB MAPPED_V POINTS_PY OUT_ODB REPORT_DIR [guides]
#
# Reads the patch logic mapped onto the spare types (MAPPED_V, one module),
# finds the base points that the patch reads and re-drives (POINTS_PY), binds
# every patch cell to the nearest free spare of its type, rewires the spares
# and the points, and writes the database. No cell is created, removed,
# moved or resized. With 'guides', an incremental global route opens before
# the edits and closes after the touched nets' wires are dropped, so that
# the detail router routes those nets alone.

import os
import re
import sys

import odb
from openroad import Design, Tech


class EcoError(Exception):
    pass


# mapped netlist

def parse_mapped(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise EcoError("no module in %s" % path)
    body = text[header.end():text.index("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = [int(v) for v in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    assigns = re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+);", body)
    cells = []
    for master, name, pins in re.findall(r"\b(sky130_fd_sc_hd__\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            connections[pin] = net.strip()
        cells.append({"master": master, "name": name, "pins": connections})
    if not cells:
        raise EcoError("no cells in %s" % path)
    return ports, assigns, cells


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text.replace(" ", "")


# database helpers

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def iterm_name(iterm):
    return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())


# spares

def spare_key(master):
    return master.replace("sky130_fd_sc_hd__", "")


def free_spares(block):
    spares = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_g") or "_tie_" in name:
            continue
        group = name.split("_")[1]
        used = False
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None:
                continue
            if iterm.isOutputSignal() or not net.getName().startswith("spare_%s_" % group):
                used = True
        if not used:
            spares.setdefault(inst.getMaster().getName(), []).append(inst)
    return spares


def group_net(inst, level):
    group = inst.getName().split("_")[1]
    block = inst.getBlock()
    for index in range(3):
        net = block.findNet("spare_%s_%s_%d" % (group, level, index))
        if net is not None:
            return net
    raise EcoError("no %s tie net in group %s" % (level, group))


# scan chains

def is_scan_flop(inst):
    return re.search(r"__s(df|edf)", inst.getMaster().getName()) is not None


def clock_root(net):
    for step in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("A") or inst.findITerm("CLK")
        net = source.getNet() if source is not None else None
    return None


# Put a bound flop on a scan chain of its own clock, between the pair of
# consecutive chain flops nearest to it.
def join_chain(block, spare, touched):
    root = clock_root(spare.findITerm("CLK").getNet())
    here = centre(spare)
    best = None
    for inst in block.getInsts():
        if inst == spare or not is_scan_flop(inst) or inst.getName().startswith("spare_g"):
            continue
        scan_data = inst.findITerm("SCD").getNet()
        if scan_data is None:
            continue
        previous = driver_of(scan_data)
        if previous is None or previous.getMTerm().getName() != "Q" or not is_scan_flop(previous.getInst()):
            continue
        a, b = centre(previous.getInst()), centre(inst)
        cost = abs(a[0] - here[0]) + abs(a[1] - here[1]) + abs(b[0] - here[0]) + abs(b[1] - here[1])
        if best is None or cost < best[0]:
            if clock_root(inst.findITerm("CLK").getNet()) == root and clock_root(previous.getInst().findITerm("CLK").getNet()) == root:
                best = (cost, previous, inst)
    if best is None:
        raise EcoError("no chain pair on %s for %s" % (root, spare.getName()))
    cost, previous, following = best
    source = previous.getNet()
    enable = following.findITerm("SCE").getNet()
    for pin, net in (("SCD", source), ("SCE", enable)):
        iterm = spare.findITerm(pin)
        touched.add(iterm.getNet().getName())
        iterm.getNet().setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(net)
        touched.add(net.getName())
    following.findITerm("SCD").disconnect()
    following.findITerm("SCD").connect(spare.findITerm("Q").getNet())
    touched.add(spare.findITerm("Q").getNet().getName())
    return "%s between %s and %s on %s, %.0f um of detour" % (spare.getName(), previous.getInst().getName(),
                                                             following.getName(), root, cost / block.getDbUnitsPerMicron())


def main():
    in_odb, mapped_path, points_path, out_odb, report_dir = sys.argv[1:6]
    guides = sys.argv[6:7] == ["guides"]
    os.makedirs(report_dir, exist_ok=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(in_odb)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    if guides:
        design.evalTclString("set_routing_layers -signal met1-met4 -clock met3-met4")
        design.evalTclString("global_route -start_incremental")

    # read the patch and the points
    ports, assigns, cells = parse_mapped(mapped_path)
    scope = {"block": block, "EcoError": EcoError, "driver_of": driver_of, "loads_of": loads_of}
    exec(compile(open(points_path).read(), points_path, "exec"), scope)
    inputs = scope["find_inputs"](block)
    redrives = scope["find_redrives"](block, inputs)
    for port, direction in ports.items():
        if direction == "input" and port not in inputs:
            raise EcoError("no base point for input %s" % port)
        if direction == "output" and port not in redrives:
            raise EcoError("no loads to re-drive for output %s" % port)
    print("eco_bind: %d patch cells, %d inputs, %d outputs" % (len(cells), len(inputs), len(redrives)))

    # nets of the patch: an assign joins an output to an internal net
    alias = {}
    for left, right in assigns:
        alias[net_key(left)] = net_key(right)
    def resolve(name):
        name = net_key(name)
        seen = set()
        while name in alias and name not in seen:
            seen.add(name)
            name = alias[name]
        return name
    patch_nets = {}
    def patch_net(name):
        name = resolve(name)
        if name in inputs:
            return inputs[name]
        if re.fullmatch(r"\d+'h[01]", name) or re.fullmatch(r"1'b[01]", name):
            return None
        if name not in patch_nets:
            net_name = "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
            if block.findNet(net_name) is not None:
                raise EcoError("net %s exists already" % net_name)
            patch_nets[name] = odb.dbNet_create(block, net_name)
        return patch_nets[name]

    # A re-driven output with many loads gets a spare buffer ahead of them,
    # as a setup repair by spares.
    drive_buffers = scope.get("DRIVE_BUFFERS", {})
    for name, master in drive_buffers.items():
        if name not in redrives:
            raise EcoError("drive buffer for %s, which is not re-driven" % name)
        inner = name + "_undriven"
        for cell in cells:
            for pin, net in list(cell["pins"].items()):
                if resolve(net) == resolve(name):
                    cell["pins"][pin] = inner
        cells.append({"master": master, "name": "drive_" + name, "pins": {"A": inner, "X": name}, "drive": True})
        alias.pop(net_key(name), None)

    # anchors: where each cell's base points lie
    point_places = {}
    for name, net in inputs.items():
        if name in scope.get("NO_ANCHOR", ()):
            continue
        driver = driver_of(net)
        if driver is not None:
            point_places[name] = [centre(driver.getInst())]
    for name, iterms in redrives.items():
        point_places[resolve(name)] = [centre(iterm.getInst()) for iterm in iterms]
    for name in list(ports):
        if ports[name] == "output" and name in point_places:
            point_places[resolve(name)] = point_places[name]

    # bind cells in order: the more base points, the earlier
    spares = free_spares(block)
    bound = {}
    places = {}
    neighbours = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            neighbours.setdefault(resolve(net), []).append(cell["name"])
    anchor_at = scope.get("ANCHOR_AT", {})
    nearest_leaf = scope.get("NEAREST_LEAF", ())
    def anchor(cell):
        if cell["name"] in anchor_at:
            driver = driver_of(inputs[anchor_at[cell["name"]]])
            return centre(driver.getInst())
        if cell.get("drive"):
            source = resolve(cell["pins"]["A"])
            for other in neighbours.get(source, []):
                if other != cell["name"] and other in places:
                    return places[other]
            return None
        clock = cell["pins"].get("CLK")
        if clock is not None and resolve(clock) in inputs and resolve(clock) not in nearest_leaf:
            sinks = [centre(iterm.getInst()) for iterm in loads_of(inputs[resolve(clock)])]
            if sinks:
                return (sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks))
        points = []
        for pin, net in cell["pins"].items():
            key = resolve(net)
            points.extend(point_places.get(key, []))
            for other in neighbours.get(key, []):
                if other != cell["name"] and other in places:
                    points.append(places[other])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    pending = list(cells)
    order = []
    priority = scope.get("PRIORITY", [])
    while pending:
        ranked = [(cell["name"] not in priority, priority.index(cell["name"]) if cell["name"] in priority else 0,
                   anchor(cell) is None, -sum(1 for net in cell["pins"].values() if resolve(net) in point_places), index)
                  for index, cell in enumerate(pending)]
        ranked.sort()
        cell = pending.pop(ranked[0][-1])
        place = anchor(cell)
        if place is None:
            raise EcoError("cell %s touches no base point and no bound cell" % cell["name"])
        candidates = spares.get(cell["master"], [])
        if not candidates:
            raise EcoError("no free spare of type %s for %s" % (spare_key(cell["master"]), cell["name"]))
        best = min(candidates, key=lambda inst: (abs(centre(inst)[0] - place[0]) + abs(centre(inst)[1] - place[1]), inst.getName()))
        candidates.remove(best)
        bound[cell["name"]] = best
        places[cell["name"]] = centre(best)
        order.append((cell, best, place))

    # Lift dont_touch from the bound spares and their tie nets for the
    # rewiring; it is set again once the edits are done.
    held_cells = []
    held_nets = set()
    for cell, spare, place in order:
        if spare.isDoNotTouch():
            spare.setDoNotTouch(False)
            held_cells.append(spare)
        for iterm in spare.getITerms():
            net = iterm.getNet()
            if net is not None and net.isDoNotTouch():
                net.setDoNotTouch(False)
                held_nets.add(net.getName())

    # rewire the spares
    for cell, spare, place in order:
        for pin, net_text in cell["pins"].items():
            iterm = spare.findITerm(pin)
            if iterm is None:
                raise EcoError("%s has no pin %s" % (spare.getName(), pin))
            target = patch_net(net_text)
            if target is None:
                value = resolve(net_text)[-1]
                if not iterm.isInputSignal():
                    raise EcoError("constant on output %s/%s" % (spare.getName(), pin))
                target = group_net(spare, "hi" if value == "1" else "lo")
            if iterm.getNet() is not None:
                iterm.disconnect()
            iterm.connect(target)

    # A flop whose clock point is in NEAREST_LEAF takes the free-running leaf
    # net of the same clock whose driver is nearest to it.
    leaf_choices = []
    for cell, spare, place in order:
        clock = cell["pins"].get("CLK")
        if clock is None or resolve(clock) not in nearest_leaf:
            continue
        root = clock_root(inputs[resolve(clock)])
        here = centre(spare)
        leaves_found = []
        for net in block.getNets():
            driver = driver_of(net)
            if driver is None or not re.search(r"__clk(buf|inv)_", driver.getInst().getMaster().getName()):
                continue
            sinks = [iterm for iterm in loads_of(net) if iterm.getMTerm().getName() == "CLK"]
            if not any(is_scan_flop(iterm.getInst()) for iterm in sinks):
                continue
            there = centre(driver.getInst())
            distance = abs(there[0] - here[0]) + abs(there[1] - here[1])
            leaves_found.append((distance, net, len(sinks)))
        leaves_found.sort(key=lambda entry: (entry[0], entry[1].getName()))
        # Of the leaves whose driver lies within LEAF_REACH_UM, the flop
        # takes the one with the lightest load (its sinks, and its wire as
        # the box around its pins at one sink per 20 um), so that the added
        # sink does not lift a full leaf's pin slew; with none in reach, the
        # nearest.
        reach = scope.get("LEAF_REACH_UM", 0) * units
        best = None
        for distance, net, count in leaves_found:
            if best is not None and distance > reach:
                break
            if clock_root(net) != root:
                continue
            xs = [centre(iterm.getInst())[0] for iterm in net.getITerms()]
            ys = [centre(iterm.getInst())[1] for iterm in net.getITerms()]
            load = count + ((max(xs) - min(xs)) + (max(ys) - min(ys))) / (20.0 * units)
            if best is None or (distance <= reach and load < best[2]):
                best = (distance, net, load)
            if distance > reach:
                break
        if best is None:
            raise EcoError("no free-running %s leaf for %s" % (root, spare.getName()))
        iterm = spare.findITerm("CLK")
        iterm.disconnect()
        iterm.connect(best[1])
        leaf_choices.append("%s on %s, driver %.0f um away, load %.1f sinks" % (spare.getName(), best[1].getName(),
                                                                               best[0] / units, best[2]))

    # move the re-driven loads onto the patch's outputs
    moved = []
    for name, iterms in redrives.items():
        target = patch_net(name)
        for iterm in iterms:
            old = iterm.getNet()
            iterm.disconnect()
            iterm.connect(target)
            moved.append((name, iterm_name(iterm), old.getName() if old else "-", target.getName()))

    # pins that move onto a base point of the patch
    moved_iterms = []
    if "find_moves" in scope:
        for iterm, name in scope["find_moves"](block, inputs):
            old = iterm.getNet()
            iterm.disconnect()
            iterm.connect(inputs[name])
            moved_iterms.append(iterm)
            moved.append((name, iterm_name(iterm), old.getName() if old else "-", inputs[name].getName()))

    # report the binding
    with open(os.path.join(report_dir, "spares_used.txt"), "w") as report:
        report.write("%-12s %-22s %-30s %10s %10s %10s\n" % ("patch_cell", "type", "spare", "x_um", "y_um", "anchor_um"))
        for cell, spare, place in order:
            x, y = centre(spare)
            distance = (abs(x - place[0]) + abs(y - place[1])) / units
            report.write("%-12s %-22s %-30s %10.2f %10.2f %10.1f\n" % (cell["name"], spare_key(cell["master"]), spare.getName(),
                                                                        x / units, y / units, distance))
    with open(os.path.join(report_dir, "moved_pins.txt"), "w") as report:
        for name, pin, old, new in moved:
            report.write("%-18s %-60s %-30s -> %s\n" % (name, pin, old, new))
    touched = set(net.getName() for net in patch_nets.values())
    touched.update(net.getName() for name, net in inputs.items() if name not in nearest_leaf)
    touched.update(old for _, _, old, _ in moved)
    for cell, spare, place in order:
        for iterm in spare.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                touched.add(iterm.getNet().getName())
    for line in leaf_choices:
        print("eco_bind: clock %s" % line)
    joins = []
    if scope.get("SCAN_JOIN", False):
        for cell, spare, place in order:
            if is_scan_flop(spare):
                joins.append(join_chain(block, spare, touched))
    with open(os.path.join(report_dir, "scan_joins.txt"), "w") as report:
        for line in joins:
            report.write(line + "\n")
            print("eco_bind: scan %s" % line)
    long_net = scope.get("LONG_NET_UM", 0) * units
    long_span = long_net

    # A patch net that spans far from a driver other than a buffer gets a
    # spare buffer beside its driver, which then drives the long wire.
    repeater_lines = []
    if long_span:
        repeater_types = scope.get("REPEATER", ())
        if isinstance(repeater_types, str):
            repeater_types = (repeater_types,)
        free_buffers = [inst for inst in block.getInsts()
                        if inst.getName().startswith("spare_g") and inst.getMaster().getName() in repeater_types
                        and all(iterm.getNet() is None or iterm.getNet().getName().startswith("spare_g")
                                for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND"))
                        and inst.findITerm("X").getNet() is None]
        for name, net in list(patch_nets.items()):
            driver = driver_of(net)
            if driver is None or re.search(r"__buf_", driver.getInst().getMaster().getName()):
                continue
            source = centre(driver.getInst())
            span = max([abs(centre(iterm.getInst())[0] - source[0]) + abs(centre(iterm.getInst())[1] - source[1])
                        for iterm in loads_of(net)] or [0])
            if span < long_span or not free_buffers:
                continue
            # the first type in REPEATER with a free spare in reach, the nearest of it
            in_reach = [inst for inst in free_buffers
                        if abs(centre(inst)[0] - source[0]) + abs(centre(inst)[1] - source[1])
                        <= scope.get("REPEATER_REACH_UM", 0) * units]
            if not in_reach:
                print("eco_bind: no free repeater within reach of %s" % iterm_name(driver))
                continue
            buffer = min(in_reach, key=lambda inst: (repeater_types.index(inst.getMaster().getName()),
                                                     abs(centre(inst)[0] - source[0]) + abs(centre(inst)[1] - source[1])))
            free_buffers.remove(buffer)
            inner = odb.dbNet_create(block, net.getName() + "_source")
            buffer.setDoNotTouch(False)
            for iterm in buffer.getITerms():
                if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                    touched.add(iterm.getNet().getName())
                    held_nets.add(iterm.getNet().getName())
                    iterm.getNet().setDoNotTouch(False)
                    iterm.disconnect()
            driver.disconnect()
            driver.connect(inner)
            buffer.findITerm("A").connect(inner)
            buffer.findITerm("X").connect(net)
            buffer.setDoNotTouch(True)
            patch_nets[name + "_source"] = inner
            touched.update([inner.getName(), net.getName()])
            distance = (abs(centre(buffer)[0] - source[0]) + abs(centre(buffer)[1] - source[1])) / units
            repeater_lines.append("%s drives %s (%.0f um span) for %s, %.1f um from it"
                                  % (buffer.getName(), net.getName(), span / units, iterm_name(driver), distance))
            print("eco_bind: repeater %s" % repeater_lines[-1])
    with open(os.path.join(report_dir, "repeaters.txt"), "w") as report:
        for line in repeater_lines:
            report.write(line + "\n")

    # A base net that the patch reads, whose patch loads lie far from its
    # driver, takes a spare buffer near that driver, which then drives the
    # whole net: the base's own driver keeps a short wire, and the long
    # branches to the spares hang on the spare. On the trial on the second
    # base, two fetch and hold-word enables reached spares 130 to 340 um away
    # and broke the slew limit at ss (1.12 and 0.96 ns, limit 0.75 ns).
    redrive_lines = []
    redriven = []
    redrive_um = scope.get("REDRIVE_UM", 0) * units
    if redrive_um:
        redrive_types = scope.get("REDRIVE_BUFFERS", ())
        reach = scope.get("REDRIVE_REACH_UM", 0) * units
        def free_buffer(inst):
            return (inst.getName().startswith("spare_g") and inst.getMaster().getName() in redrive_types
                    and inst.findITerm("X").getNet() is None
                    and all(iterm.getNet() is None or iterm.getNet().getName().startswith("spare_g")
                            for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")))
        candidates = [inst for inst in block.getInsts() if free_buffer(inst)]
        skip = set(scope.get("NO_REDRIVE", ())) | set(scope.get("NO_ANCHOR", ())) | set(nearest_leaf)
        for name in sorted(inputs):
            net = inputs[name]
            if name in skip or net in redriven:
                continue
            driver = driver_of(net)
            if driver is None:
                continue
            source = centre(driver.getInst())
            far = [iterm for iterm in loads_of(net) if iterm.getInst().getName().startswith("spare_g")
                   and abs(centre(iterm.getInst())[0] - source[0]) + abs(centre(iterm.getInst())[1] - source[1]) > redrive_um]
            if not far:
                continue
            # The spare must lie nearer the driver than the farthest spare
            # load, and the net must have base loads to take off the driver;
            # else the driver's wire would not shorten.
            farthest = max(abs(centre(iterm.getInst())[0] - source[0]) + abs(centre(iterm.getInst())[1] - source[1])
                           for iterm in far)
            if not any(not iterm.getInst().getName().startswith("spare_g") for iterm in loads_of(net)):
                print("eco_bind: %s has no base load to take off %s; not re-driven" % (net.getName(), iterm_name(driver)))
                continue
            usable = [inst for inst in candidates
                      if abs(centre(inst)[0] - source[0]) + abs(centre(inst)[1] - source[1]) <= min(reach, farthest)]
            if not usable:
                print("eco_bind: no free buffer within reach of %s to re-drive %s" % (iterm_name(driver), net.getName()))
                continue
            # the strongest type first, then the nearest of it
            buffer = min(usable, key=lambda inst: (redrive_types.index(inst.getMaster().getName()),
                                                   abs(centre(inst)[0] - source[0]) + abs(centre(inst)[1] - source[1])))
            candidates.remove(buffer)
            buffer.setDoNotTouch(False)
            for iterm in buffer.getITerms():
                if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                    touched.add(iterm.getNet().getName())
                    held_nets.add(iterm.getNet().getName())
                    iterm.getNet().setDoNotTouch(False)
                    iterm.disconnect()
            # A base buffer as the driver: the spare reads that buffer's
            # input net, one stage earlier and with the same value, and
            # drives the far spare loads alone, so that the base buffer
            # keeps its own loads and no long wire. Else the spare takes the
            # driver's place and drives the whole net.
            upstream = None
            if scope.get("REDRIVE_FROM_BUFFER_INPUT") and driver.getInst().getMaster().getName().startswith(
                    "sky130_fd_sc_hd__buf_"):
                upstream = driver.getInst().findITerm("A").getNet()
                if upstream is None or driver_of(upstream) is None:
                    upstream = None
            if upstream is not None:
                branch = odb.dbNet_create(block, "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", name) + "_branch")
                for iterm in far:
                    iterm.disconnect()
                    iterm.connect(branch)
                buffer.findITerm("A").connect(upstream)
                buffer.findITerm("X").connect(branch)
                moved_iterms.append(buffer.findITerm("A"))
                redriven.append(branch)
                touched.update([upstream.getName(), branch.getName(), net.getName()])
                tapped = " from %s's input %s" % (driver.getInst().getName(), upstream.getName())
            else:
                inner = odb.dbNet_create(block, "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", name) + "_source")
                driver.disconnect()
                driver.connect(inner)
                buffer.findITerm("A").connect(inner)
                buffer.findITerm("X").connect(net)
                redriven.append(net)
                touched.update([inner.getName(), net.getName()])
                tapped = ""
            buffer.setDoNotTouch(True)
            distance = (abs(centre(buffer)[0] - source[0]) + abs(centre(buffer)[1] - source[1])) / units
            span = farthest / units
            redrive_lines.append("%s re-drives %s (%s, spares up to %.0f um away) for %s, %.1f um from it%s"
                                 % (buffer.getName(), net.getName(), name, span, iterm_name(driver), distance, tapped))
            print("eco_bind: re-drive %s" % redrive_lines[-1])
    with open(os.path.join(report_dir, "redrives.txt"), "w") as report:
        for line in redrive_lines:
            report.write(line + "\n")

    # A gate pin far from its driver on a new wire gets a spare diode beside
    # it, since the detail router adds no diode and a long new wire into a
    # small gate breaks the antenna rule: every load of a patch net, the
    # spare loads of a re-driven base net, and each pin moved onto a base
    # net.
    diodes = [inst for inst in block.getInsts()
              if inst.getName().startswith("spare_g") and "_diode_2_" in inst.getName() and inst.findITerm("DIODE").getNet() is None]
    diode_lines = []
    diode_net = scope.get("DIODE_NET_UM", scope.get("LONG_NET_UM", 0)) * units
    new_wires = [(net, loads_of(net)) for net in patch_nets.values()]
    new_wires += [(net, [iterm for iterm in loads_of(net) if iterm.getInst().getName().startswith("spare_g")])
                  for net in redriven]
    new_wires += [(iterm.getNet(), [iterm]) for iterm in moved_iterms]
    for net, pins in new_wires:
        driver = driver_of(net)
        if driver is None or not diode_net:
            continue
        source = centre(driver.getInst())
        for iterm in pins:
            here = centre(iterm.getInst())
            if abs(here[0] - source[0]) + abs(here[1] - source[1]) < diode_net or not diodes:
                continue
            diode = min(diodes, key=lambda inst: abs(centre(inst)[0] - here[0]) + abs(centre(inst)[1] - here[1]))
            if abs(centre(diode)[0] - here[0]) + abs(centre(diode)[1] - here[1]) > scope.get("DIODE_REACH_UM", 0) * units:
                continue
            diodes.remove(diode)
            diode.setDoNotTouch(False)
            diode.findITerm("DIODE").connect(net)
            diode.setDoNotTouch(True)
            touched.add(net.getName())
            distance = (abs(centre(diode)[0] - here[0]) + abs(centre(diode)[1] - here[1])) / units
            diode_lines.append("%s on %s at %s, %.1f um away" % (diode.getName(), net.getName(), iterm_name(iterm), distance))
    with open(os.path.join(report_dir, "diodes_bound.txt"), "w") as report:
        for line in diode_lines:
            report.write(line + "\n")
            print("eco_bind: diode %s" % line)

    # set dont_touch again
    for spare in held_cells:
        spare.setDoNotTouch(True)
    for name in held_nets:
        block.findNet(name).setDoNotTouch(True)

    with open(os.path.join(report_dir, "touched_nets.txt"), "w") as report:
        for name in sorted(touched):
            report.write(name + "\n")
    print("eco_bind: bound %d spares, moved %d pins, %d nets touched" % (len(order), len(moved), len(touched)))

    # drop the touched nets' wires and close the incremental route
    if guides:
        for name in sorted(touched):
            net = block.findNet(name)
            if net is not None and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())

        # Drop the wires of the clock nets under the double-width rule too,
        # as the base's post-route ECO does: on the trial the incremental
        # route left 19 spine nets with partial wires although no pin of
        # theirs changed; routed afresh from their guides, they close.
        rule_nets = 0
        for net in block.getNets():
            if net.getNonDefaultRule() is not None and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                rule_nets += 1
        print("eco_bind: wires of %d nets under a non-default rule dropped, guides kept" % rule_nets)
        design.evalTclString("global_route -end_incremental")

    odb.write_db(block.getDataBase(), out_odb)
    print("eco_bind: wrote %s" % out_odb)


try:
    main()
except EcoError as error:
    print("eco_bind: ERROR %s" % error)
    sys.exit(1)
