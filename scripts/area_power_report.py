#!/usr/bin/env python3
# Area and power by unit

import argparse
import collections
import concurrent.futures
import csv
import json
import os
import re
import statistics
import subprocess
import sys

STAGES = ["1_synth", "2_floorplan", "2_pdn", "2_scan", "3_global", "3_stitch", "3_place", "4_cts_trial",
          "4_cts_repair", "5_global_route", "6_route", "7_eco_round_1", "7_eco_round_2", "7_eco", "final"]
SYNTH_STAT = "flow/orfs/reports/sky130hd/bukhara_tre/base/synth_stat.txt"
PLATFORM = "platform/sky130hd"
DUMP_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "area_power_dump.tcl")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK = "clk"

# Units by instance path: the top unit, then the sub-unit below it.
TOP_UNITS = [
    (r"g_lane\[(\d)\]\.u_lane(_gate)?/", "lane {0}"),
    (r"u_sequencer/", "pass sequencer"),
    (r"u_(sample_window|window_gate)/", "sample window"),
    (r"u_sample_writer/", "sample writer"),
    (r"u_posterior_writer/", "posterior writer"),
    (r"u_mapper/", "soft-symbol mapper"),
    (r"u_output_stage/", "output stage"),
    (r"u_register_file/", "register file"),
    (r"u_ring_node/", "ring node"),
    (r"u_status_push/", "status push"),
    (r"u_config_fetch/", "configuration fetch"),
    (r"u_(core|ring)_reset/", "reset synchronizers"),
]
SUB_UNITS = [
    (r"g_lane\[\d\]\.u_lane_gate/", "clock gate"),
    (r"g_lane\[\d\]\.u_lane/u_farrow_i/", "Farrow interpolator I (u_farrow_i)"),
    (r"g_lane\[\d\]\.u_lane/u_farrow_q/", "Farrow interpolator Q (u_farrow_q)"),
    (r"g_lane\[\d\]\.u_lane/u_phase/", "phase accumulator (u_phase)"),
    (r"g_lane\[\d\]\.u_lane/u_sincos/", "sine and cosine table (u_sincos)"),
    (r"g_lane\[\d\]\.u_lane/u_derotator/", "derotator (u_derotator)"),
    (r"g_lane\[\d\]\.u_lane/u_correlator/", "correlator (u_correlator)"),
    (r"g_lane\[\d\]\.u_lane/", "lane control and taps"),
    (r"u_sequencer/u_cordic/", "CORDIC (u_cordic)"),
    (r"u_sequencer/u_argmax/", "argmax (u_argmax)"),
    (r"u_sequencer/u_estimates/", "estimate update (u_estimates)"),
    (r"u_sequencer/u_queue/", "correlation queue (u_queue)"),
    (r"u_sequencer/g_hypothesis\[\d\]\.u_grid/", "hypothesis grids (u_grid)"),
    (r"u_sequencer/u_winner_grid/", "winner grid (u_winner_grid)"),
    (r"u_sequencer/", "pass control"),
    (r"u_window_gate/", "clock gate"),
    (r"u_output_stage/u_fifo_gate/", "clock gate"),
    (r"u_sample_window/g_macro\[\d\]\.u_ram/", "SRAM wrappers"),
    (r"u_mapper/g_bank\[\d\]\.u_ram_[iq]/", "SRAM wrappers"),
    (r"u_mapper/u_table_[iq]/", "soft-symbol tables"),
]
TOP_LEVEL = ("top level", "")

# Kinds of cell by the name that the tool gives it, checked on the leaf
# name; the hierarchical part names the driver's module.
KINDS = [
    (r"place\d+", "buf|dly", "timing-driven placement buffer (global_placement)"),
    (r"(wire|max_cap|fanout|load_slew|max_length)\d+", "buf|dly", "repair_design buffer"),
    (r"(input|output)\d+", "buf", "port buffer (buffer_ports)"),
    (r"(rebuffer|split)\d+", "buf|dly", "setup buffer (repair_timing)"),
    (r"clone\d+", "", "setup clone (repair_timing)"),
    (r"hold\d+", "", "hold buffer (repair_timing -hold)"),
    (r"slew_buffer_\d+", "buf", "slew buffer (own, clock-tree repair)"),
    (r"scan_lockup_\d+_\d+", "dlx", "scan lockup latch"),
    (r"clock_(trunk|spine)_.*", "clk", "clock tree: trunk and spine"),
    (r"clock_driver_.*", "clk", "clock tree: tap drivers"),
    (r"clock_leaf_inverter_.*", "clk", "clock tree: leaf inverters"),
    (r"clock_leaf_.*", "clk", "clock tree: register leaves"),
    (r"clock_macro_.*", "clk", "clock tree: SRAM feeds"),
    (r"clock_ring_pin", "clk", "clock tree: ring_clk pin buffer"),
    (r"clkbuf_.*", "clk", "clock tree: ring_clk tree (clock_tree_synthesis)"),
    (r"clkload\d+", "", "clock tree: dummy loads (clock_tree_synthesis)"),
    (r"u_gate_.*", "sdlclkp", "clock tree: clock gate copies"),
    (r"u_gate", "sdlclkp", "clock gate (RTL)"),
    (r"ANTENNA_.*", "diode", "antenna diode"),
    (r"TAP_.*", "tap", "tap cell"),
    (r".*", "conb", "tie cell"),
    (r".*", "", "logic from synthesis"),
]
CLOCK_KINDS = {kind for pattern, master, kind in KINDS if kind.startswith("clock")}


def fail(reason):
    sys.exit(f"area_power: FAIL {reason}")


def progress(text):
    print(f"area_power: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    name = plain(name)
    for pattern, label in TOP_UNITS:
        match = re.match(pattern, name)
        if match:
            top = label.format(*match.groups())
            for sub_pattern, sub_label in SUB_UNITS:
                if re.match(sub_pattern, name):
                    return (top, sub_label)
            return (top, "")
    return None


def kind_of(name, master):
    leaf = plain(name).split("/")[-1]
    cell = master.split("__")[-1]
    for pattern, prefix, kind in KINDS:
        if re.fullmatch(pattern, leaf) and re.match(prefix, cell):
            return kind
    fail(f"no kind for {name} ({master})")


# Name a cell that a stage adds or removes, with synthesis cells by family.
def stage_kind(name, master):
    kind = kind_of(name, master)
    if kind != "logic from synthesis":
        return kind
    if re.fullmatch(r"_\d+_", plain(name).split("/")[-1]):
        cell = master.split("__")[-1]
        return "synthesis buffer" if cell.startswith("buf") else "synthesis cell, " + re.sub(r"_\d+$", "", cell)
    return "other: " + re.sub(r"\d+", "N", plain(name).split("/")[-1]) + " " + master.split("__")[-1]


def is_register(master):
    return re.search(r"__(s?e?dfx|s?dfr|s?dfs|dlx)", master) is not None


def is_clock_cell(name, master):
    return kind_of(name, master) in CLOCK_KINDS or "sdlclkp" in master


def module_label(module):
    match = re.fullmatch(r"\$paramod(\w+?)(LANES|WIDTH)=s32'([01]+)", module)
    return f"{match.group(1)} ({match.group(2)}={int(match.group(3), 2)})" if match else module


def drive_of(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


# dump each stage's database with the Tcl session, sessions in parallel
def dump_stages(build, work, threads):
    os.makedirs(work, exist_ok=True)
    platform = os.path.join(build, PLATFORM)
    need(os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"))
    jobs = []
    for stage in STAGES:
        source = os.path.join(build, "flow", stage + (".v" if stage == "1_synth" else ".odb"))
        need(source)
        target = os.path.join(work, stage)
        fresh = all(os.path.isfile(target + suffix) and os.path.getmtime(target + suffix) > max(
            os.path.getmtime(source), os.path.getmtime(DUMP_SCRIPT)) for suffix in (".insts", ".pins"))
        if not fresh:
            jobs.append((stage, source, target))
    progress(f"{len(STAGES) - len(jobs)} stage dumps reused, {len(jobs)} to write in {work}")

    def run(job):
        stage, source, target = job
        environment = dict(os.environ, DUMP_PLATFORM=platform, DUMP_DB=source, DUMP_OUT=target, DUMP_PINS="1")
        with open(target + ".log", "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", DUMP_SCRIPT],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        return stage, status, target

    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        for stage, status, target in pool.map(run, jobs):
            if status != 0:
                fail(f"the dump of {stage} ended with status {status}, see {target}.log")
            progress(f"dumped {stage}")


# read one stage's instances: name -> (master, type, area)
def read_insts(work, stage):
    insts = {}
    spacers = {}
    path = need(os.path.join(work, stage + ".insts"))
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst" and len(fields) == 5:
                insts[fields[1]] = (fields[2], fields[3], float(fields[4]))
            elif fields[0] == "spacers" and len(fields) == 5:
                spacers[fields[1]] = (float(fields[3]), int(fields[4]))
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    return insts, spacers


# read one stage's pins: drivers and loads of every net
class Netlist:
    def __init__(self, work, stage):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins_of = collections.defaultdict(dict)
        path = need(os.path.join(work, stage + ".pins"))
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "pin" and len(fields) == 5:
                    kind, inst, pin, direction, net = fields
                    self.pins_of[inst][pin] = net
                    if direction == "out":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "port" and len(fields) == 4:
                    kind, port, direction, net = fields
                    if direction == "INPUT":
                        self.driver[net] = ("PORT", port)
                    else:
                        self.loads[net].append(("PORT", port))
                else:
                    fail(f"unparsed line in {path}: {line.strip()}")

    def fanout(self, inst):
        return [load for pin, net in self.pins_of[inst].items() if self.driver.get(net) == (inst, pin)
                for load in self.loads[net]]


# read synth_stat.txt: each module's own cells and its submodules
def read_synth_stat(path):
    modules = {}
    module = None
    in_submodules = False
    with open(need(path)) as report:
        for line in report:
            text = line.strip()
            header = re.fullmatch(r"=== (.+) ===", text)
            if header:
                module = None if header.group(1) == "design hierarchy" else plain(header.group(1))
                if module is not None:
                    modules[module] = {"cells": None, "submodules": {}}
                in_submodules = False
                continue
            if module is None:
                continue
            cells = re.fullmatch(r"(\d+)\s+\S+\s+cells", text)
            if cells:
                modules[module]["cells"] = int(cells.group(1))
                continue
            if re.fullmatch(r"\d+\s+\S+\s+submodules", text):
                in_submodules = True
                continue
            submodule = re.fullmatch(r"(\d+)\s+\S+\s+(\S+)", text)
            if in_submodules and submodule and not submodule.group(2).startswith("sky130_"):
                modules[module]["submodules"][plain(submodule.group(2))] = int(submodule.group(1))
            elif text.startswith("Chip area"):
                in_submodules = False
    if "bukhara_tre" not in modules or any(entry["cells"] is None for entry in modules.values()):
        fail(f"no cell count for every module in {path}")
    return modules


# instance paths of every module, from the synthesized netlist
def module_paths(netlist_path, modules):
    children = collections.defaultdict(list)
    module = None
    pattern = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s+\($")
    names = set(modules)
    with open(need(netlist_path)) as netlist:
        for line in netlist:
            if line.startswith("module "):
                module = plain(line.split()[1].split("(")[0])
                continue
            match = pattern.match(line)
            if module and match and plain(match.group(1)) in names:
                children[module].append((plain(match.group(1)), plain(match.group(2))))
    paths = {}

    def walk(module, path):
        for child, instance in children[module]:
            child_path = path + instance + "/"
            paths[child_path] = child
            walk(child, child_path)

    walk("bukhara_tre", "")
    return paths


def module_of(name, paths):
    parts = plain(name).split("/")
    for depth in range(len(parts) - 1, 0, -1):
        prefix = "/".join(parts[:depth]) + "/"
        if prefix in paths:
            return paths[prefix]
    return "bukhara_tre"


# read sign-off's power table: name -> (cell, internal, switching, leakage, total)
def read_power(path):
    power = {}
    with open(need(path)) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            fail(f"unexpected header in {path}: {header}")
        for row in reader:
            try:
                if len(row) != 6:
                    raise ValueError
                power[row[0]] = (row[1], *[float(value) for value in row[2:]])
            except ValueError:
                fail(f"unparsed line {reader.line_num} in {path}: {row}")
    return power


# read the workload's activity: pin -> (toggle rate, duty)
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    trailer = False
    with open(need(path)) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match and not trailer:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"unparsed line {number} in {path}: {line}")
            elif line.startswith("foreach {objects setter}") or trailer:
                trailer = True
            else:
                fail(f"unparsed line {number} in {path}: {line}")
    if not trailer or CLOCK not in activity:
        fail(f"{path} has no activity for {CLOCK} or lacks its closing block")
    return activity


def pin_activity(activity, inst, pin):
    return activity.get(plain(inst).replace("/", ".") + "." + pin)


class Report:
    def __init__(self):
        self.lines = []

    def heading(self, text):
        self.lines += ["", text, "=" * len(text), ""]

    def text(self, text):
        self.lines.append(text)

    def table(self, header, rows, align=None):
        cells = [[str(value) for value in row] for row in [header] + rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        align = align or ["<"] + [">"] * (len(header) - 1)
        for index, row in enumerate(cells):
            self.lines.append("  ".join(f"{value:{align[column]}{widths[column]}}"
                                        for column, value in enumerate(row)).rstrip())
            if index == 0:
                self.lines.append("  ".join("-" * width for width in widths))
        self.lines.append("")


def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.0f}"


def milliwatts(value):
    return f"{round(value * 1e3, 2) + 0.0:.2f}"


def share(part, whole):
    return f"{round(100.0 * part / whole, 1) + 0.0:.1f}%" if whole else "-"


def unit_label(unit):
    return unit[0] + (" / " + unit[1] if unit[1] else "")


# Attribute every cell to a unit: by its path, or for a flat name by the
# units of the pins that it drives, when they all lie in one unit. The
# clock tree's shared cells stay apart.
def attribute(insts, netlist):
    units = {}
    flat = []
    for name, (master, mtype, cell_area) in insts.items():
        unit = unit_of(name)
        if unit:
            units[name] = unit
        elif re.fullmatch(r"_\d+_", plain(name)) or plain(name).startswith("bukhara_tre"):
            units[name] = TOP_LEVEL
        else:
            flat.append(name)
    for round_number in range(12):
        changed = 0
        for name in flat:
            if name in units:
                continue
            below = set()
            for load, pin in netlist.fanout(name):
                below.add(units.get(load, "?") if load != "PORT" else ("ports", ""))
            if not below or "?" in below:
                continue
            if len(below) == 1:
                units[name] = below.pop()
            elif len({unit[0] for unit in below}) == 1:
                units[name] = (next(iter(below))[0], "")
            else:
                units[name] = ("shared", "")
            changed += 1
        if not changed:
            break
    for name in flat:
        units.setdefault(name, ("shared", ""))
    return units


def lockup_unit(name, units):
    if re.fullmatch(r"scan_lockup_\d+_\d+", plain(name)):
        return ("scan lockup latches", "")
    return units.get(name, TOP_LEVEL)


def main():
    parser = argparse.ArgumentParser(description="Area and power by unit from a finished build")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--signoff", help="sign-off output folder (default BUILD/signoff/bukhara_tre)")
    parser.add_argument("--out", help="report folder (default BUILD/reports)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    signoff = os.path.abspath(args.signoff or os.path.join(build, "signoff", "bukhara_tre"))
    out = os.path.abspath(args.out or os.path.join(build, "reports"))
    if not os.path.isdir(build):
        fail(f"no build folder {build}")

    # check the inputs before the long steps
    synth_stat = need(os.path.join(build, SYNTH_STAT))
    power_path = need(os.path.join(signoff, "power", "instances.tsv"))
    activity_path = need(os.path.join(signoff, "activity", "activity.tcl"))
    report_path = need(os.path.join(signoff, "report.json"))
    limits_path = need(os.path.join(os.path.dirname(DUMP_SCRIPT), "..", "signoff", "bukhara_tre.limits.toml"))

    # read sign-off's tables first, so that a bad one stops the run early
    progress(f"reading {power_path}")
    power = read_power(power_path)
    progress(f"reading {activity_path}")
    activity = read_activity(activity_path)
    with open(report_path) as channel:
        figures = json.load(channel).get("figures", {})
    for key in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "synth_cells", "placed_cells", "cell_area_um2"]:
        if key not in figures:
            fail(f"no figure {key} in {report_path}")
    sram_assumed_mw = {}
    with open(limits_path) as channel:
        section = ""
        for line in channel:
            header = re.match(r"\[(.+)\]", line.strip())
            if header:
                section = header.group(1)
            value = re.match(r"(sky130_sram_\S+)\s*=\s*(\S+)", line.strip())
            if section == "power.macro_mw" and value:
                sram_assumed_mw[value.group(1)] = float(value.group(2))

    # dump and read every stage
    work = os.path.join(out, "area_power_dumps")
    dump_stages(build, work, args.threads)
    stages = {}
    for stage in STAGES:
        stages[stage] = read_insts(work, stage)
        progress(f"read {stage}: {len(stages[stage][0]):,} instances")
    final, final_spacers = stages["final"]
    netlist = Netlist(work, "final")
    progress(f"read the final netlist: {len(netlist.driver):,} driven nets")
    units = attribute(final, netlist)
    synth_modules = read_synth_stat(synth_stat)
    paths = module_paths(os.path.join(build, "flow", "1_synth.v"), synth_modules)
    progress(f"read {synth_stat}: {len(synth_modules)} modules, {len(paths)} instances of them")

    report = Report()
    report.text(f"Area and power by unit of the build in {build}")
    report.text(f"Sign-off outputs read from {signoff}")
    report.text("Written by scripts/area_power_report.py; power at tt on the sign-off workload.")

    # Table 1: cells and area by unit in the final layout
    standard = {name: entry for name, entry in final.items()
                if entry[1] not in ("BLOCK", "CORE_SPACER", "CORE_WELLTAP") and kind_of(name, entry[0]) != "antenna diode"}
    synth_insts = stages["1_synth"][0]
    synth_units = collections.Counter()
    for name, (master, mtype, cell_area) in synth_insts.items():
        if mtype != "BLOCK":
            synth_units[unit_of(name) or TOP_LEVEL] += 1
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for name, (master, mtype, cell_area) in standard.items():
        unit = units[name]
        clock = is_clock_cell(name, master)
        if clock and unit_of(name) is None:
            unit = ("clock tree (flat names)", units[name][0] if units[name][0] != "shared" else "shared")
        entry = by_unit[unit]
        entry[0] += 1
        entry[2] += cell_area
        if unit_of(name) is None:
            entry[1] += 1
        if is_register(master):
            entry[3] += 1
            entry[4] += cell_area
    total_cells = sum(entry[0] for entry in by_unit.values())
    total_area = sum(entry[2] for entry in by_unit.values())
    tops = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
    for unit, entry in by_unit.items():
        top = tops[unit[0]]
        top[0] += synth_units.get(unit, 0)
        for index in range(5):
            top[index + 1] += entry[index]
    for unit, synth_count in synth_units.items():
        if unit not in by_unit:
            tops[unit[0]][0] += synth_count
    rows = []
    for top in sorted(tops, key=lambda name: -tops[name][3]):
        synth_count, cells, flat_cells, cell_area, flops, flop_area = tops[top]
        rows.append([top, count(synth_count), count(cells), count(flat_cells), share(cells - synth_count, synth_count)
                     if synth_count >= 20 else "-", area(cell_area), share(cell_area, total_area), count(flops), area(flop_area)])
        subs = sorted((unit for unit in by_unit if unit[0] == top and unit[1]), key=lambda unit: -by_unit[unit][2])
        for unit in subs:
            entry = by_unit[unit]
            synth_count = synth_units.get(unit, 0)
            rows.append(["    " + unit[1], count(synth_count), count(entry[0]), count(entry[1]),
                         share(entry[0] - synth_count, synth_count) if synth_count >= 20 else "-", area(entry[2]),
                         share(entry[2], total_area), count(entry[3]), area(entry[4])])
    rows.append(["total", count(sum(synth_units.values())), count(total_cells),
                 count(sum(entry[1] for entry in by_unit.values())), share(total_cells - sum(synth_units.values()),
                 sum(synth_units.values())), area(total_area), "100.0%",
                 count(sum(entry[3] for entry in by_unit.values())), area(sum(entry[4] for entry in by_unit.values()))])
    report.heading("Cells and area by unit, final layout")
    report.text("Standard cells of final.odb without fill, taps, antenna diodes and SRAMs. 'synth' counts the")
    report.text("synthesized netlist's cells under the same path; 'flat' counts cells with flat names (flow-added)")
    report.text("that drive only that unit's pins. Clock-tree cells with flat names are a group of their own,")
    report.text("by the unit that they feed. Growth is final against synthesis.")
    report.text("")
    report.table(["unit", "synth", "final", "flat", "growth", "area um2", "area", "flops", "flop um2"], rows)
    diodes = [entry for name, entry in final.items() if entry[1] != "BLOCK" and kind_of(name, entry[0]) == "antenna diode"]
    taps = [entry for entry in final.values() if entry[1] == "CORE_WELLTAP"]
    srams = [entry for entry in final.values() if entry[1] == "BLOCK"]
    placed = total_cells + len(diodes)
    report.table(["group apart", "cells", "area um2"], [
        ["antenna diodes", count(len(diodes)), area(sum(entry[2] for entry in diodes))],
        ["tap cells", count(len(taps)), area(sum(entry[2] for entry in taps))],
        ["fill cells", count(sum(number for size, number in final_spacers.values())),
         area(sum(size * number for size, number in final_spacers.values()))],
        ["SRAMs", count(len(srams)), area(sum(entry[2] for entry in srams))],
        ["standard cells with diodes (sign-off's placed_cells)", count(placed),
         area(total_area + sum(entry[2] for entry in diodes))]])
    report.text(f"Sign-off's report.json: placed_cells {figures['placed_cells']:,}, cell_area_um2 "
                f"{figures['cell_area_um2']:,.0f}, synth_cells {figures['synth_cells']:,}.")
    if placed != figures["placed_cells"]:
        report.text(f"NOTE: the count here ({placed:,}) differs from sign-off's placed_cells.")
    progress("table of cells by unit written")

    # Table 1b: flow-added cells by kind and unit
    added_rows = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, mtype, cell_area) in standard.items():
        kind = kind_of(name, master)
        if kind not in ("logic from synthesis", "tie cell", "clock gate (RTL)"):
            added_rows[(kind, units[name][0])][0] += 1
            added_rows[(kind, units[name][0])][1] += cell_area
    kind_totals = collections.Counter()
    for (kind, top), entry in added_rows.items():
        kind_totals[kind] += entry[0]
    rows = []
    for kind in sorted(kind_totals, key=lambda name: -kind_totals[name]):
        for (row_kind, top), entry in sorted(added_rows.items(), key=lambda item: -item[1][0]):
            if row_kind == kind:
                rows.append([kind, top, count(entry[0]), area(entry[1])])
        rows.append([kind, "all", count(kind_totals[kind]), area(sum(entry[1] for (row_kind, top), entry in
                                                                        added_rows.items() if row_kind == kind))])
    report.heading("Flow-added cells in the final layout by kind and unit")
    report.text("Cells named by a flow tool, by the unit of their path or of the pins that they drive.")
    report.text("")
    report.table(["kind", "unit", "cells", "area um2"], rows, ["<", "<", ">", ">"])
    progress("table of flow-added cells written")

    # Table 2: synthesis against final by module
    module_rows = []
    floorplan = stages["2_floorplan"][0]
    final_by_module = collections.Counter()
    floorplan_by_module = collections.Counter()
    netlist_by_module = collections.Counter()
    for name, entry in standard.items():
        if unit_of(name) or units[name] == TOP_LEVEL:
            final_by_module[module_of(name, paths)] += 1
    for name, entry in floorplan.items():
        if entry[1] not in ("BLOCK", "CORE_WELLTAP"):
            floorplan_by_module[module_of(name, paths)] += 1
    for name, entry in synth_insts.items():
        if entry[1] != "BLOCK":
            netlist_by_module[module_of(name, paths)] += 1
    instances = collections.Counter(paths.values())
    instances["bukhara_tre"] = 1
    for module, entry in sorted(synth_modules.items(), key=lambda item: -item[1]["cells"] * instances[item[0]]):
        stat_total = entry["cells"] * instances[module]
        module_rows.append([module_label(module), count(instances[module]), count(entry["cells"]), count(stat_total),
                            count(netlist_by_module[module]), count(floorplan_by_module[module]),
                            count(final_by_module[module]), share(final_by_module[module] - netlist_by_module[module],
                                                                  netlist_by_module[module])])
    stat_sum = sum(entry["cells"] * instances[module] for module, entry in synth_modules.items())
    module_rows.append(["total", "", "", count(stat_sum), count(sum(netlist_by_module.values())),
                        count(sum(floorplan_by_module.values())), count(sum(final_by_module.values())), ""])
    report.heading("Synthesis against the final layout by module")
    report.text("synth_stat: each module's own cells (submodules aside) times its instances, SRAMs included.")
    report.text("netlist: the synthesized netlist's standard cells under the module's instances; floorplan: after")
    report.text("remove_buffers and the tie cells; final: cells under the module's path in final.odb (buffers that")
    report.text("the flow adds inside a module's path are counted, flat-named cells are not).")
    report.text("")
    report.table(["module", "instances", "own cells", "synth_stat", "netlist", "floorplan", "final", "growth"], module_rows)
    progress("table of modules written")

    # Table 3: cells added, removed and changed by each stage
    report.heading("Cells added, removed and changed by stage")
    report.text("Each stage's database against the one before, by instance name; a changed master is a")
    report.text("resize (by drive strength) or, at 2_scan, the scan flop that replaces a flop of the same name.")
    report.text("Kinds follow the tools' naming (leaf name and master).")
    report.text("")
    stage_rows = []
    kind_rows = []
    added_by_stage = {}
    previous_stage = STAGES[0]
    for stage in STAGES[1:]:
        before = stages[previous_stage][0]
        after = stages[stage][0]
        added = collections.Counter()
        removed = collections.Counter()
        added_names = []
        for name, entry in after.items():
            if name not in before:
                added[stage_kind(name, entry[0])] += 1
                added_names.append(name)
        for name, entry in before.items():
            if name not in after:
                removed[stage_kind(name, entry[0]) if entry[1] != "BLOCK" else "SRAM"] += 1
        changes = collections.Counter()
        for name, entry in after.items():
            if name in before and before[name][0] != entry[0]:
                old, new = before[name][0], entry[0]
                if re.sub(r"__s(e?df)", r"__\1", new) == old:
                    changes["scan flop in place of flop"] += 1
                elif drive_of(new) > drive_of(old):
                    changes["sized up"] += 1
                elif drive_of(new) < drive_of(old):
                    changes["sized down"] += 1
                else:
                    changes["other master"] += 1
        added_by_stage[stage] = added_names
        cells_after = sum(1 for name, entry in after.items() if entry[1] not in ("BLOCK", "CORE_WELLTAP")
                          and kind_of(name, entry[0]) != "antenna diode")
        area_after = sum(entry[2] for name, entry in after.items() if entry[1] not in ("BLOCK", "CORE_WELLTAP"))
        stage_rows.append([stage, count(sum(added.values())), count(sum(removed.values())),
                           count(sum(changes.values())), count(cells_after), area(area_after)])
        for kind, number in added.most_common():
            kind_rows.append([stage, "added", kind, count(number)])
        for kind, number in removed.most_common():
            kind_rows.append([stage, "removed", kind, count(number)])
        for kind, number in changes.most_common():
            kind_rows.append([stage, "changed", kind, count(number)])
        previous_stage = stage
    synth_std = sum(1 for entry in synth_insts.values() if entry[1] != "BLOCK")
    report.text(f"Synthesized netlist: {synth_std:,} standard cells, "
                f"{area(sum(entry[2] for entry in synth_insts.values() if entry[1] != 'BLOCK'))} um2.")
    report.text("")
    report.table(["stage", "added", "removed", "changed", "cells after", "area after um2"], stage_rows)
    report.text("'cells after' leaves out taps, antenna diodes and SRAMs; 'area after' counts diodes, not taps.")
    report.text("")
    report.table(["stage", "what", "kind", "cells"], kind_rows, ["<", "<", "<", ">"])
    progress("tables of stages written")

    # Table 4: hold buffers by stage, mode and path class
    report.heading("Hold buffers by stage, mode and path class")
    hold_rows = []
    hold_classes = collections.Counter()
    for stage, names in added_by_stage.items():
        holds = [name for name in names if kind_of(name, stages[stage][0][name][0]).startswith("hold buffer")]
        if not holds:
            continue
        stage_netlist = Netlist(work, stage)
        stage_insts = stages[stage][0]
        for name in holds:
            endpoints = []
            frontier = [name]
            seen = set()
            while frontier:
                current = frontier.pop()
                for load, pin in stage_netlist.fanout(current):
                    if load == "PORT":
                        endpoints.append(("port", pin, "-"))
                        continue
                    master, mtype = stage_insts[load][0], stage_insts[load][1]
                    cell = master.split("__")[-1]
                    if re.match(r"(buf|dlygate|dlymetal|clkdlybuf)", cell) and load not in seen:
                        seen.add(load)
                        frontier.append(load)
                    elif mtype == "BLOCK":
                        endpoints.append(("SRAM input " + pin, load, "functional"))
                    elif kind_of(load, master) == "scan lockup latch":
                        endpoints.append(("scan data into a lockup latch", load, "scan shift"))
                    elif is_register(master) and pin == "SCD":
                        endpoints.append(("scan data (SCD) of a scan flop", load, "scan shift"))
                    elif is_register(master) and pin in ("RESET_B", "SET_B"):
                        endpoints.append((f"asynchronous {pin} of a flop (removal)", load, "functional"))
                    elif is_register(master):
                        endpoints.append((f"flop data pin {pin}", load, "functional"))
                    else:
                        endpoints.append((f"logic pin {pin} ({master.split('__')[-1]})", load, "functional"))
            if not endpoints:
                fail(f"hold buffer {name} of {stage} drives no endpoint")
            for path_class, endpoint, mode in endpoints:
                hold_classes[(stage, mode, path_class)] += 1
                hold_rows.append([stage, plain(name), stage_insts[name][0].split("__")[-1], mode, path_class,
                                  plain(endpoint), unit_label(unit_of(endpoint) or TOP_LEVEL) if endpoint != "-" else "-"])
    report.text("Each hold buffer is followed through buffers to the pins that it feeds. A scan-data pin (SCD)")
    report.text("or a lockup latch is the scan shift path; any other flop, SRAM or port pin is functional.")
    report.text("")
    summary_rows = [[stage, mode, path_class, count(number)] for (stage, mode, path_class), number in
                    sorted(hold_classes.items())]
    summary_rows.append(["total", "", "", count(sum(hold_classes.values()))])
    report.table(["stage", "mode", "path class", "endpoints"], summary_rows, ["<", "<", "<", ">"])
    report.table(["stage", "buffer", "cell", "mode", "path class", "endpoint", "unit"], hold_rows, ["<"] * 7)
    final_holds = sum(1 for name, entry in final.items() if kind_of(name, entry[0]).startswith("hold buffer"))
    report.text(f"Hold buffers in the final layout: {final_holds}.")
    progress("table of hold buffers written")

    # Table 5: power by class and by unit
    missing = [name for name in final if plain(name) not in power]
    if missing:
        fail(f"{len(missing):,} instances of final.odb are not in {power_path}, such as {plain(missing[0])}")
    plain_final = {plain(name) for name in final}
    fill_power = collections.Counter()
    fill_count = collections.Counter()
    for name, entry in power.items():
        if name not in plain_final:
            if entry[0] not in final_spacers:
                fail(f"instance {name} of {power_path} is not in final.odb")
            fill_power[entry[0]] += entry[4]
            fill_count[entry[0]] += 1
    for master, (size, number) in final_spacers.items():
        if fill_count[master] != number:
            fail(f"{power_path} has {fill_count[master]:,} {master}, final.odb {number:,}")
    classes = collections.Counter()
    unit_power = collections.defaultdict(collections.Counter)
    for name, (master, mtype, cell_area) in final.items():
        total = power[plain(name)][4]
        if mtype == "BLOCK":
            power_class = "SRAMs (Liberty)"
        elif is_clock_cell(name, master):
            power_class = "clock tree"
        elif is_register(master):
            power_class = "flip-flops and latches"
        else:
            power_class = "combinational"
        classes[power_class] += total
        unit = units.get(name, ("shared", ""))
        if mtype in ("CORE_SPACER", "CORE_WELLTAP") or kind_of(name, master) == "antenna diode":
            unit = ("fill, taps and diodes", "")
        if power_class == "clock tree" and unit_of(name) is None:
            unit = ("clock tree (flat names)", units[name][0] if units[name][0] != "shared" else "shared")
        unit_power[unit][power_class] += total
        unit_power[unit]["cells"] += 1
    classes["combinational"] += sum(fill_power.values())
    unit_power[("fill, taps and diodes", "")]["combinational"] += sum(fill_power.values())
    unit_power[("fill, taps and diodes", "")]["cells"] += sum(fill_count.values())
    liberty_total = sum(entry[4] for entry in power.values())
    sram_count = collections.Counter(entry[0] for entry in final.values() if entry[1] == "BLOCK")
    assumed = sum(sram_assumed_mw.get(master, 0.0) * number for master, number in sram_count.items()) / 1e3
    report.heading("Workload power by class")
    report.text("From sign-off's power/instances.tsv (tt, workload activity, extracted parasitics). Clock tree:")
    report.text("clock buffers, inverters, dummy loads and clock gates (every copy). Flip-flops and latches include")
    report.text("their clock-pin power. Sign-off adds power.macro_mw of the limits file for every SRAM.")
    report.text("")
    class_rows = []
    for power_class in ["clock tree", "flip-flops and latches", "combinational", "SRAMs (Liberty)"]:
        class_rows.append([power_class, milliwatts(classes[power_class]), share(classes[power_class], liberty_total + assumed)])
    class_rows.append(["SRAMs, assumed (" + ", ".join(f"{number} x {sram_assumed_mw.get(master, 0.0):g} mW"
                                                       for master, number in sorted(sram_count.items())) + ")",
                       milliwatts(assumed), share(assumed, liberty_total + assumed)])
    class_rows.append(["total", milliwatts(liberty_total + assumed), "100.0%"])
    class_rows.append(["total without the SRAMs", milliwatts(liberty_total - classes["SRAMs (Liberty)"]),
                       share(liberty_total - classes["SRAMs (Liberty)"], liberty_total + assumed)])
    report.table(["class", "mW", "share"], class_rows)
    report.table(["report.json figure", "mW", "here"], [
        ["power_mw", f"{figures['power_mw']:.2f}", milliwatts(liberty_total + assumed)],
        ["clock_power_mw", f"{figures['clock_power_mw']:.2f}", milliwatts(classes["clock tree"])],
        ["sequential_power_mw", f"{figures['sequential_power_mw']:.2f}", milliwatts(classes["flip-flops and latches"])],
        ["combinational_power_mw", f"{figures['combinational_power_mw']:.2f}", milliwatts(classes["combinational"])],
        ["macro_power_mw", f"{figures['macro_power_mw']:.2f}", milliwatts(classes["SRAMs (Liberty)"] + assumed)]])
    gap = figures["power_mw"] - (liberty_total + assumed) * 1e3
    report.text(f"Sum of instances.tsv {liberty_total * 1e3:.3f} mW, plus {assumed * 1e3:.1f} mW assumed for the SRAMs, "
                f"against power_mw {figures['power_mw']:.3f} mW: {gap:+.3f} mW apart.")
    if abs(gap) > 0.01:
        fail(f"the power table and report.json differ by {gap:.3f} mW")
    progress("table of power by class written")

    report.heading("Workload power by unit and class")
    report.text("Power in mW, SRAMs apart (Liberty only). Clock-tree cells with flat names are attributed to the")
    report.text("unit whose pins they alone feed, else to 'shared'; clock gate copies stay in their gate's unit.")
    report.text("")
    power_tops = collections.defaultdict(collections.Counter)
    for unit, entry in unit_power.items():
        power_tops[unit[0]].update(entry)
    logic_total = liberty_total - classes["SRAMs (Liberty)"]
    unit_rows = []
    for top in sorted(power_tops, key=lambda name: -(sum(power_tops[name].values()) - power_tops[name]["cells"]
                                                     - power_tops[name]["SRAMs (Liberty)"])):
        entry = power_tops[top]
        total = sum(value for key, value in entry.items() if key != "cells")
        unit_rows.append([top, count(int(entry["cells"])), milliwatts(entry["clock tree"]),
                          milliwatts(entry["flip-flops and latches"]), milliwatts(entry["combinational"]),
                          milliwatts(entry["SRAMs (Liberty)"]), milliwatts(total),
                          share(total - entry["SRAMs (Liberty)"], logic_total)])
        subs = sorted((unit for unit in unit_power if unit[0] == top and unit[1]),
                      key=lambda unit: -(sum(unit_power[unit].values()) - unit_power[unit]["cells"]))
        for unit in subs:
            sub = unit_power[unit]
            sub_total = sum(value for key, value in sub.items() if key != "cells")
            unit_rows.append(["    " + unit[1], count(int(sub["cells"])), milliwatts(sub["clock tree"]),
                              milliwatts(sub["flip-flops and latches"]), milliwatts(sub["combinational"]),
                              milliwatts(sub["SRAMs (Liberty)"]), milliwatts(sub_total),
                              share(sub_total - sub["SRAMs (Liberty)"], logic_total)])
    unit_rows.append(["total", count(len(final)), milliwatts(classes["clock tree"]),
                      milliwatts(classes["flip-flops and latches"]), milliwatts(classes["combinational"]),
                      milliwatts(classes["SRAMs (Liberty)"]), milliwatts(liberty_total), "100.0%"])
    report.table(["unit", "instances", "clock tree", "flops", "comb", "SRAMs", "total", "of logic"], unit_rows)
    report.text("'of logic' is the share of the power without the SRAMs.")
    progress("table of power by unit written")

    # Table 6: clock gates' open share
    clock_rate = activity[CLOCK][0]
    gate_groups = collections.defaultdict(list)
    for name, (master, mtype, cell_area) in final.items():
        if "sdlclkp" in master:
            gate_groups[re.sub(r"/u_gate.*$", "/u_gate", plain(name))].append(name)
    gated = {}
    for group, copies in gate_groups.items():
        for copy in copies:
            net = netlist.pins_of[copy].get("GCLK")
            for load, pin in netlist.loads.get(net, []):
                gated[load] = group
    gate_rows = []
    for group, copies in sorted(gate_groups.items()):
        opens = []
        duties = []
        for copy in copies:
            gclk = pin_activity(activity, copy, "GCLK")
            gate = pin_activity(activity, copy, "GATE")
            if gclk is None or gate is None:
                fail(f"no activity for {plain(copy)}/GCLK or GATE in {activity_path}")
            opens.append(gclk[0] / clock_rate)
            duties.append(gate[1])
        registers = [load for load, owner in gated.items() if owner == group]
        gate_power = sum(power[plain(copy)][4] for copy in copies)
        register_power = sum(power[plain(load)][4] for load in registers)
        gate_rows.append([group, count(len(copies)), count(len(registers)), f"{min(duties):.3f}",
                          f"{min(opens):.3f}" if min(opens) == max(opens) else f"{min(opens):.3f} to {max(opens):.3f}",
                          milliwatts(gate_power), milliwatts(register_power)])
    report.heading("Clock gates: share of open cycles in the workload")
    report.text(f"Open share: GCLK toggle rate over {CLOCK}'s ({clock_rate:.4g} toggles/s); GATE duty is the share")
    report.text("of time that the enable is high. Power in mW of the gate copies and of the registers behind them.")
    report.text("")
    report.table(["clock gate", "copies", "registers", "GATE duty", "open share", "gates mW", "registers mW"], gate_rows)
    progress("table of clock gates written")

    # Table 7: register groups, clock-pin power and data activity
    reference = collections.defaultdict(list)
    registers = []
    for name, (master, mtype, cell_area) in final.items():
        if not is_register(master):
            continue
        clock_pin = "GATE_N" if "dlx" in master else "CLK"
        clock_activity = pin_activity(activity, name, clock_pin)
        output = pin_activity(activity, name, "Q")
        data = pin_activity(activity, name, "D")
        if clock_activity is None or output is None or data is None:
            fail(f"no activity for the pins of {plain(name)} in {activity_path}")
        entry = power[plain(name)]
        registers.append((name, master, clock_activity[0], output[0], entry))
        if output[0] < 1e-3 * clock_rate and data[0] < 1e-3 * clock_rate and clock_activity[0] > 0:
            reference[master].append(entry[1] / clock_activity[0])
    energy = {}
    for master in {register[1] for register in registers}:
        if not reference[master]:
            fail(f"no idle {master} to take its clock-pin energy from")
        energy[master] = statistics.median(reference[master])
    leaf_power = collections.Counter()
    for name, (master, mtype, cell_area) in final.items():
        if is_clock_cell(name, master) and kind_of(name, master) != "clock gate (RTL)":
            fanout = [load for load, pin in netlist.fanout(name) if load != "PORT"]
            fed = {lockup_unit(load, units) for load in fanout}
            clocks = {gated.get(load, "ungated") for load in fanout}
            if len(fed) == 1 and len(clocks) == 1 and all(is_register(final[load][0]) for load in fanout):
                leaf_power[(unit_label(fed.pop()), clocks.pop())] += power[plain(name)][4]
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, master, clock_toggles, output_toggles, entry in registers:
        key = (unit_label(lockup_unit(name, units)), gated.get(name, "ungated"))
        group = groups[key]
        group[0] += 1
        group[1] += entry[4]
        group[2] += energy[master] * clock_toggles
        group[3] += output_toggles / clock_rate
    report.heading("Register groups: clock-pin power against data activity")
    report.text("Clock-pin power is estimated per master from the registers of that master whose D and Q stay")
    report.text("quiet in the workload (under 0.1% of clock edges): their internal power per clock toggle, times")
    report.text("each register's clock-pin toggle rate. Q activity is Q toggles per clock cycle, averaged.")
    report.text("Leaves: the clock cells (register leaves, gate copies) whose every load is a register of the group.")
    report.text("Energy per clock toggle (fJ): " + ", ".join(
        f"{master.split('__')[-1]} {energy[master] * 1e15:.1f}" for master in sorted(energy)))
    report.text("")
    register_rows = []
    for key, (number, register_power, clock_power, output_sum) in sorted(groups.items(), key=lambda item: -item[1][1]):
        register_rows.append([key[0], key[1], count(number), milliwatts(register_power), milliwatts(clock_power),
                              share(clock_power, register_power), f"{output_sum / number:.3f}",
                              milliwatts(leaf_power[key])])
    report.table(["unit", "clock", "registers", "power mW", "clock pin mW", "clock share", "Q activity", "leaves mW"],
                 register_rows, ["<", "<", ">", ">", ">", ">", ">", ">"])
    ungated = [row for row in register_rows if row[1] == "ungated"]
    report.text(f"Ungated register groups: {len(ungated)}, "
                f"{sum(int(row[2].replace(',', '')) for row in ungated):,} registers.")
    quiet = [(key, group) for key, group in groups.items() if key[1] == "ungated" and group[3] / group[0] < 0.01]
    report.text(f"Ungated groups whose Q toggles on under 1% of cycles: {len(quiet)}, "
                f"{sum(group[0] for key, group in quiet):,} registers, clock-pin power "
                f"{milliwatts(sum(group[2] for key, group in quiet))} mW, leaves "
                f"{milliwatts(sum(leaf_power[key] for key, group in quiet))} mW.")
    progress("table of register groups written")

    # write the report
    os.makedirs(out, exist_ok=True)
    target = os.path.join(out, "area_power.txt")
    with open(target, "w") as channel:
        channel.write("\n".join(report.lines).lstrip("\n") + "\n")
    progress(f"wrote {target}")


if __name__ == "__main__":
    main()
