# ECO 1 base points
#
# Read by scripts/eco_bind.py, which gives block, EcoError, driver_of and
# loads_of. Each point is found by a query on the base's final database;
# the specification's section "ECO 1: estimate hold" gives the reason for
# each.

import os
import re

BASE_SYNTH = os.environ.get("BASE_SYNTH", "build/flow/1_synth.v")

# clock and reset points give no anchor to the binding
NO_ANCHOR = ("ring_clock", "ring_reset_n", "core_clock", "core_reset_n")

# The update's tree takes a spare buf_8 ahead of its loads, bound beside
# the gate that drives it.
DRIVE_BUFFERS = {"estimate_write": "sky130_fd_sc_hd__buf_8"}

# The gates of the update's tree sit at its root and take the nearest
# spares before any other. CONTROL sits by the read-back of bit 0 and the
# holding bit by the holding register's load enable, so that the ring
# side's gates gather there (on a trial, CONTROL drawn to the fetch drove
# its loads 200 um away at 0.80 ns). The core copy and its select sit by
# the fetch whose capture loads them, so that only the copy's output runs
# far (to the sequencer, through a repeater).
ANCHOR_AT = {"u_update_invert": "update", "u_update_gate": "update",
             "u_hold": "capture", "u_hold_select": "capture",
             "u_control": "rdata0_next_base", "u_hold_word": "hold_word_load"}
PRIORITY = ["u_update_invert", "u_update_gate", "drive_estimate_write", "u_control", "u_hold_word",
            "u_hold", "u_hold_select"]

# the new flops join the scan chains of their clocks
SCAN_JOIN = True

# Each new flop takes the free-running leaf of its clock nearest to it, so
# that the leaf gains a short branch; the neighbour's leaf only names the
# clock.
NEAREST_LEAF = ("ring_clock", "core_clock")

# Of the leaves whose driver lies within this reach, the flop takes the
# lightest; on a trial the nearest leaf, with 16 sinks, rose to 152.8 ps of
# clock-pin slew at tt (limit 150 ps) with the core copy on it.
LEAF_REACH_UM = 120

# A gate pin of a patch net this far from the net's driver gets a spare
# diode; on the trial, the core copy's nets at about 400 um broke the
# antenna rule at three such pins.
LONG_NET_UM = 250
DIODE_REACH_UM = 40

# Diodes go to gate pins this far from their driver on a new wire. On the
# trial on the second base, a NAND input 208 um from its repeater and the
# estimate-load flop's D pin, moved 630 um onto the update's root net, broke
# the antenna rule.
DIODE_NET_UM = 200

# A long patch net driven by a gate or flop takes a spare of these types,
# in this order, as a repeater beside its driver; on the trial the core
# copy's output at 187 fF and a NAND gate over 370 um broke the slew limit,
# and on a later one an inverter whose group's buf_4 was taken drove 380 um
# at 0.87 ns.
REPEATER = ("sky130_fd_sc_hd__buf_4", "sky130_fd_sc_hd__buf_8", "sky130_fd_sc_hd__buf_2")

# A repeater farther than this from its driver would leave the long wire on
# the driver, and on the third trial its own input broke the antenna rule.
REPEATER_REACH_UM = 50

# A base net that the patch reads, with a spare load farther than
# REDRIVE_UM from its driver, is re-driven by the nearest free spare of the
# strongest type in REDRIVE_BUFFERS within REDRIVE_REACH_UM of that driver
# and nearer it than the farthest spare load, when the net has base loads
# to take off the driver.
# On the trial on the second base, the fetch's load enable reached spares
# 130 and 340 um away (1.12 ns of slew at ss) and the hold word's load
# enable one 140 um away (0.96 ns), against the limit of 0.75 ns. The
# update and the winner's index bits are left out: the update has its own
# drive buffer, and the index bits feed the last slot's late sign path.
REDRIVE_UM = 100
REDRIVE_BUFFERS = ("sky130_fd_sc_hd__buf_8", "sky130_fd_sc_hd__buf_4", "sky130_fd_sc_hd__buf_2")
REDRIVE_REACH_UM = 200
NO_REDRIVE = ("update", "winner_index2", "winner_index3")

# Where the base net's driver is itself a buffer, the re-driving spare reads
# that buffer's input net and drives only the far spare loads. On the make
# from an empty build at 70e18cf, the hold word's load enable came from a
# placer buf_1, whose wire to the re-driving spare 160 um away broke the
# slew limit at ss (0.788 ns, limit 0.75 ns); its input net comes from a
# nor2b_4 35 um from it.
REDRIVE_FROM_BUFFER_INPUT = True

BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__dlygate", "sky130_fd_sc_hd__dlymetal")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register(block, name):
    found = [inst for inst in block.getInsts()
             if inst.getName() == escaped(name) or inst.getName().startswith(escaped(name) + "$_")]
    if len(found) != 1:
        raise EcoError("register %s matches %d cells" % (name, len(found)))
    return found[0]


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise EcoError("%s/%s has no net" % (inst.getName(), pin))
    return iterm.getNet()


def named_net(block, name):
    net = block.findNet(escaped(name))
    if net is None:
        raise EcoError("no net %s" % name)
    return net


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def root(net):
    while True:
        driver = driver_of(net)
        if driver is None or not is_buffer(driver.getInst()):
            return net
        net = driver.getInst().findITerm("A").getNet()


def leaves(net):
    found = []
    for iterm in loads_of(net):
        inst = iterm.getInst()
        if is_buffer(inst):
            found.extend(leaves(inst.findITerm("X").getNet()))
        else:
            found.append(iterm)
    return found


# Return the loads of a buffer tree that lead only to cells inside a unit,
# as high in the tree as possible.
def unit_branches(net, prefix):
    chosen = []
    for iterm in loads_of(net):
        inst = iterm.getInst()
        if is_buffer(inst):
            below = leaves(inst.findITerm("X").getNet())
            inside = [leaf for leaf in below if leaf.getInst().getName().startswith(prefix)]
            if below and len(inside) == len(below):
                chosen.append(iterm)
            elif inside:
                chosen.extend(unit_branches(inst.findITerm("X").getNet(), prefix))
        elif inst.getName().startswith(prefix):
            chosen.append(iterm)
    return chosen


# Tell whether a pin's cell reaches a register of the given prefix through
# logic alone, at its data or enable pins.
def reaches(iterm, prefix, depth=16):
    queue = [(iterm.getInst(), 0)]
    seen = set()
    while queue:
        inst, level = queue.pop(0)
        if inst.getName() in seen or level > depth:
            continue
        seen.add(inst.getName())
        for output in inst.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            for load in loads_of(output.getNet()):
                other = load.getInst()
                if other.getMaster().getName().startswith(("sky130_fd_sc_hd__sdf", "sky130_fd_sc_hd__sedf")):
                    if other.getName().startswith(prefix) and load.getMTerm().getName() in ("D", "DE"):
                        return True
                else:
                    queue.append((other, level + 1))
    return False


# Return the net that a cell of the base's synthesized netlist drives onto
# a port of its module, through that cell in the database.
def synth_port_driver(block, module, port, path):
    text = open(BASE_SYNTH).read()
    start = re.search(r"^module %s\(" % re.escape(module), text, re.M)
    if not start:
        raise EcoError("module %s not in %s" % (module, BASE_SYNTH))
    body = text[start.end():text.index("endmodule", start.end())]
    pattern = r"(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*?)\.(\w+)\(%s\s*\)" % re.escape(port)
    for master, cell, _, pin in re.findall(pattern, body, re.S):
        inst = block.findInst("%s/%s" % (path, cell))
        if inst is None:
            raise EcoError("cell %s/%s of the synthesized netlist is not in the database" % (path, cell))
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.isOutputSignal():
            return iterm.getNet()
    raise EcoError("no driver of %s.%s in %s" % (module, port, BASE_SYNTH))


def find_inputs(block):
    points = {}

    # ring side
    ring_neighbour = register(block, "u_register_file/cfg_ack")
    points["ring_clock"] = pin_net(ring_neighbour, "CLK")
    points["ring_reset_n"] = pin_net(ring_neighbour, "RESET_B")
    for bit in range(8):
        points["reg_addr[%d]" % bit] = named_net(block, "reg_addr[%d]" % bit)
    points["reg_write"] = named_net(block, "reg_write")
    points["reg_read"] = named_net(block, "reg_read")
    points["reg_wdata0"] = pin_net(register(block, "u_ring_node/write_data[0]"), "Q")
    points["rdata0_next_base"] = pin_net(register(block, "u_register_file/reg_rdata[0]"), "D")
    points["hold_word_load"] = pin_net(register(block, "u_register_file/cfg_hold[0]"), "DE")

    # core side
    core_neighbour = register(block, "u_config_fetch/fetch_done")
    points["core_clock"] = pin_net(core_neighbour, "CLK")
    points["core_reset_n"] = pin_net(core_neighbour, "RESET_B")
    points["capture"] = pin_net(register(block, "u_config_fetch/timing_step[0]"), "DE")
    points["update"] = root(pin_net(register(block, "u_sequencer/est_load"), "D"))
    points["winner_index2"] = pin_net(register(block, "u_sequencer/u_argmax/best_index[2]"), "Q")
    points["winner_index3"] = pin_net(register(block, "u_sequencer/u_argmax/best_index[3]"), "Q")

    # the core clock point must be a free-running leaf, not a gated one
    driver = driver_of(points["core_clock"])
    if driver is None or not driver.getInst().getName().startswith("clock_"):
        raise EcoError("the core copy's clock net is not a leaf of the tree")
    return points


def find_redrives(block, points):
    redrives = {}

    # read-back of CONTROL
    redrives["rdata0_next"] = [register(block, "u_register_file/reg_rdata[0]").findITerm("D")]

    # The gated update drives the whole buffer tree from its root, and
    # est_load, the only load outside the estimate store, moves to the root
    # net itself (find_moves).
    other = [leaf for leaf in leaves(points["update"]) if not leaf.getInst().getName().startswith("u_sequencer/u_estimates/")]
    if len(other) != 1 or "est_load" not in other[0].getInst().getName():
        raise EcoError("the update net's loads are not the estimate store and est_load alone")
    redrives["estimate_write"] = loads_of(points["update"])

    # The winner's grid reads the timing index bits through the loads of
    # the argmax registers that lie in the grid; the script stops unless
    # some do.
    for bit in (2, 3):
        grid_loads = unit_branches(points["winner_index%d" % bit], "u_sequencer/u_winner_grid/")
        if not grid_loads:
            raise EcoError("no load of best_index[%d] lies in the winner's grid" % bit)
        redrives["grid_index%d" % bit] = grid_loads

    return redrives


def find_moves(block, points):
    load = register(block, "u_sequencer/est_load").findITerm("D")
    return [(load, "update")]
