"""Integration notes figures

A generator: it prints every figure that the integration notes quote,
read from one finished build folder, and the notes' figures are copied
from its output.
"""

import argparse
import filecmp
import json
import math
import os
import re
import sys
import time
import traceback

CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]
CLOCKS = ["clk", "ring_clk"]
EDGES = ["south", "west", "east", "north"]
IR_LIMIT_PERCENT = 3.0
DRIVER = "sky130_fd_sc_hd__buf_2"

# Rows of the notes' pin table. The grouping is the notes' own, and every
# signal pin of the abstract must fall in exactly one row.
PIN_ROWS = [
    ["clk"],
    ["rst_n"],
    ["scan_out"],
    ["scan_in"],
    ["ring_clk", "test_mode", "scan_en", "ring_rst_n", "ring_out_valid"],
    ["ring_out_data"],
    ["ring_in_valid"],
    ["ring_in_data"],
    ["smp_data"],
    ["smp_valid", "smp_last", "smp_first", "smp_ready"],
    ["est_data"],
    ["sym_valid", "sym_ready", "sym_last"],
    ["sym_data"],
    ["llr_ready", "llr_last", "llr_first"],
    ["llr_data"],
    ["est_ready", "est_valid", "llr_valid"],
]

# Rows of the notes' port budget table: interface, inputs, outputs
BUDGET_ROWS = [
    ("Channelizer samples", ["smp_valid", "smp_first", "smp_last", "smp_data"], ["smp_ready"]),
    ("Posteriors and soft symbols", ["llr_valid", "llr_first", "llr_last", "llr_data", "sym_ready"],
     ["llr_ready", "sym_valid", "sym_last", "sym_data"]),
    ("Estimate word", ["est_ready"], ["est_valid", "est_data"]),
    ("Register ring", ["ring_rst_n", "ring_in_valid", "ring_in_data"], ["ring_out_valid", "ring_out_data"]),
    ("Core reset", ["rst_n"], []),
    ("Scan chain 0", ["scan_in[0]"], ["scan_out[0]"]),
    ("Scan chains 1 to 7", ["scan_in[7:1]"], ["scan_out[7:1]"]),
    ("Test controls", ["test_mode", "scan_en"], []),
]

# Rows of the notes' port slack table. The scan ports are in the timing
# report but not in the notes' table.
SLACK_ROWS = [
    ("Sample inputs", ["smp_valid", "smp_first", "smp_last", "smp_data"]),
    ("``smp_ready``", ["smp_ready"]),
    ("Posterior inputs and ``sym_ready``", ["llr_valid", "llr_first", "llr_last", "llr_data", "sym_ready"]),
    ("``llr_ready`` and soft-symbol outputs", ["llr_ready", "sym_valid", "sym_last", "sym_data"]),
    ("``est_ready``", ["est_ready"]),
    ("Estimate outputs", ["est_valid", "est_data"]),
    ("Ring inputs", ["ring_in_valid", "ring_in_data", "ring_rst_n"]),
    ("Ring outputs", ["ring_out_valid", "ring_out_data"]),
    ("``rst_n`` (recovery and removal)", ["rst_n"]),
]
SLACK_LEFT_OUT = ["scan_in", "scan_out"]


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


def progress(text):
    print(f"integration_figures: {text}", file=sys.stderr, flush=True)


def number(value, places):
    return f"{value:,.{places}f}"


def signed(value, places):
    return f"{value:+,.{places}f}"


def trimmed(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def micron(value, places=2):
    if round(value, places) == round(value, 3):
        return f"{value:,.{places}f}"
    return f"{value:,.3f}"


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


class Build:
    """Files of one build folder, read once each."""

    def __init__(self, root):
        self.root = root
        self.texts = {}
        self.models = {}

    def path(self, relative):
        full = os.path.join(self.root, relative)
        if not os.path.isfile(full):
            fail(f"missing file {relative}")
        return full

    def exists(self, relative):
        return os.path.isfile(os.path.join(self.root, relative))

    def text(self, relative):
        if relative not in self.texts:
            progress(f"reading {relative}")
            with open(self.path(relative), encoding="utf-8", errors="replace") as handle:
                self.texts[relative] = handle.read()
        return self.texts[relative]

    def lines(self, relative):
        return self.text(relative).splitlines()


def parse(pattern, line, relative):
    found = re.fullmatch(pattern, line.strip())
    if not found:
        fail(f"{relative}: line does not parse: {line.strip()[:160]}")
    return found


def search(pattern, text, relative, what):
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"{relative}: no {what}")
    return found


def section(build, relative, start, what):
    """Give the lines after the first line matching start, up to a blank line."""
    lines = build.lines(relative)
    for index, line in enumerate(lines):
        if re.match(start, line):
            body = []
            for following in lines[index + 1:]:
                if not following.strip() and body:
                    break
                if following.strip():
                    body.append(following)
            if not body:
                fail(f"{relative}: section '{what}' is empty")
            return body
    fail(f"{relative}: no section '{what}'")


class Report:
    """The printed figures, each with its source."""

    def __init__(self):
        self.lines = []

    def heading(self, title, mark="="):
        if self.lines:
            self.lines.append("")
        self.lines.append(title)
        self.lines.append(mark * len(title))

    def table(self, title, header, rows):
        self.lines.append("")
        self.lines.append(f"Table: {title}")
        self.lines.append("  " + " | ".join(header) + " | Source")
        for cells, sources in rows:
            self.lines.append("  " + " | ".join(cells) + " | " + ", ".join(sources))

    def figure(self, text, sources):
        self.lines.append(f"- {text} [{', '.join(sources)}]")

    def missing(self, figure, how):
        self.lines.append(f"- not in build: {figure} ({how})")

    def note(self, text):
        self.lines.append(f"  {text}")


def read_lef(build):
    relative = "handoff/lef/bukhara_tre.lef"
    text = build.text(relative)
    size = search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, relative, "SIZE line")
    pins = {}
    obstructions = []
    current = None
    in_obstruction = False
    layer = None
    for line in text.splitlines():
        stripped = line.strip()
        found = re.fullmatch(r"PIN (\S+)", stripped)
        if found:
            current = {"name": found.group(1), "direction": None, "use": None, "shapes": []}
            pins[current["name"]] = current
            in_obstruction = False
            continue
        if stripped == "OBS":
            current = None
            in_obstruction = True
            continue
        found = re.fullmatch(r"DIRECTION (\w+) ;", stripped)
        if found and current:
            current["direction"] = found.group(1)
            continue
        found = re.fullmatch(r"USE (\w+) ;", stripped)
        if found and current:
            current["use"] = found.group(1)
            continue
        found = re.fullmatch(r"LAYER (\S+) ;", stripped)
        if found:
            layer = found.group(1)
            continue
        if stripped.startswith("RECT"):
            found = parse(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", stripped, relative)
            box = tuple(float(value) for value in found.groups())
            if current:
                current["shapes"].append((layer, box))
            elif in_obstruction:
                obstructions.append((layer, box))
            continue
        if current and stripped == f"END {current['name']}":
            current = None
    if not pins:
        fail(f"{relative}: no PIN")
    for pin in pins.values():
        if not pin["shapes"] or not pin["direction"] or not pin["use"]:
            fail(f"{relative}: pin {pin['name']} lacks a direction, use or shape")
    return {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins,
            "obstructions": obstructions, "source": relative}


def signal_pins(lef):
    """Give each signal pin's edge, layer, centre along the edge, width and depth."""
    width = lef["width"]
    height = lef["height"]
    result = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(f"{lef['source']}: pin {name} has {len(pin['shapes'])} shapes, the table expects one")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if y0 == 0:
            edge, position, along, depth = "south", (x0 + x1) / 2, x1 - x0, y1 - y0
        elif x0 == 0:
            edge, position, along, depth = "west", (y0 + y1) / 2, y1 - y0, x1 - x0
        elif math.isclose(x1, width):
            edge, position, along, depth = "east", (y0 + y1) / 2, y1 - y0, x1 - x0
        elif math.isclose(y1, height):
            edge, position, along, depth = "north", (x0 + x1) / 2, x1 - x0, y1 - y0
        else:
            edge, position, along, depth = "none", None, x1 - x0, y1 - y0
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"])
        if direction is None:
            fail(f"{lef['source']}: pin {name} has direction {pin['direction']}")
        result[name] = {"edge": edge, "layer": layer, "position": position, "along": along,
                        "depth": depth, "direction": direction}
    return result


def read_liberty(build, corner):
    if corner in build.models:
        return build.models[corner]
    relative = f"handoff/lib/bukhara_tre_{corner}.lib"
    text = build.text(relative)
    voltage = float(search(r"^\s*nom_voltage\s*:\s*([\d.]+);", text, relative, "nom_voltage").group(1))
    temperature = float(search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+);", text, relative, "nom_temperature").group(1))
    comment = search(r'^\s*comment : "([^"]*)";', text, relative, "comment").group(1)

    # cut out each pin's block
    pins = {}
    for found in re.finditer(r'\b(pin|pg_pin)\("([^"]+)"\)\s*\{', text):
        depth = 1
        index = found.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"{relative}: pin {found.group(2)} has no closing brace")
        pins[found.group(2)] = {"kind": found.group(1), "body": text[found.end():index]}
    if not pins:
        fail(f"{relative}: no pin")

    # read the clocks, loads and clock-tree paths of each pin
    for name, pin in pins.items():
        pin["clocks"] = sorted(set(re.findall(r'related_pin : "(\w+)";', pin["body"])))
        pin["timed"] = "timing()" in pin["body"]
        found = re.search(r"\bcapacitance : ([\d.]+);", pin["body"])
        pin["capacitance"] = float(found.group(1)) if found else None
        pin["tree"] = {}
        for kind, value in re.findall(
                r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("(-?[\d.]+)"\);',
                pin["body"]):
            pin["tree"][kind] = float(value)
    build.models[corner] = {"voltage": voltage, "temperature": temperature, "comment": comment, "pins": pins,
                            "source": relative}
    return build.models[corner]


def read_constraints(build, mode):
    """Give each port's input or output delay, clock, case value, and each clock's period and uncertainty."""
    relative = f"signoff/bukhara_tre/timing/{mode}/ss_100C_1v60/sta.tsv"
    ports = {}
    clocks = {}
    derates = []
    for line in build.lines(relative):
        fields = line.split("\t")
        if fields[0] != "sdc" or len(fields) < 3:
            continue
        command = fields[1]
        if command == "create_clock":
            found = parse(r"create_clock\t-name\t(\w+)\t-period\t([\d.]+)\tports:\S+", "\t".join(fields[1:]), relative)
            clocks.setdefault(found.group(1), {})["period"] = float(found.group(2))
        elif command == "set_clock_uncertainty":
            found = parse(r"set_clock_uncertainty\t-(setup|hold)\t([\d.]+)\t(\w+)", "\t".join(fields[1:]), relative)
            clocks.setdefault(found.group(3), {})[found.group(1)] = float(found.group(2))
        elif command in ("set_input_delay", "set_output_delay"):
            if "-max" not in fields:
                continue
            clock = fields[fields.index("-clock") + 1] if "-clock" in fields else ""
            if not clock.startswith("clocks:") or not fields[-1].startswith("ports:"):
                fail(f"{relative}: line does not parse: {line[:160]}")
            try:
                value = float(fields[2])
            except ValueError:
                fail(f"{relative}: line does not parse: {line[:160]}")
            for port in fields[-1][len("ports:"):].split():
                ports.setdefault(port, {})["delay"] = (command[4:-6], value, clock[len("clocks:"):])
        elif command == "set_case_analysis":
            found = parse(r"set_case_analysis\t([01])\tports:(\S+)", "\t".join(fields[1:]), relative)
            ports.setdefault(found.group(2), {})["case"] = found.group(1)
        elif command == "set_timing_derate":
            derates.append(fields[2:])
    if not clocks or not ports:
        fail(f"{relative}: no clocks or no port delays")
    return {"ports": ports, "clocks": clocks, "derates": derates, "source": relative}


def read_clock_tree(build):
    relative = "checks/clock_tree/clock_tree.rpt"
    text = build.text(relative)
    limits = search(r"^Limits: insertion ([\d.]+) ns, skew ([\d.]+) ns", text, relative, "Limits line")
    rows = {}
    last = None
    for line in section(build, relative, r"^corner\s+mode\s+clock\s+flops", "clock table"):
        if line.startswith("    "):
            found = parse(r"(earliest|latest)\s+(\S+) \((rise|fall)\)", line, relative)
            if last is None:
                fail(f"{relative}: line does not parse: {line.strip()}")
            last[found.group(1) + "_pin"] = f"{found.group(2)} ({found.group(3)})"
            continue
        found = parse(r"(\w+)\s+(func|shift)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\w+)",
                      line, relative)
        last = {"earliest": float(found.group(7)), "latest": float(found.group(8)),
                "skew": float(found.group(9)), "verdict": found.group(10)}
        rows[(found.group(1), found.group(2), found.group(3))] = last
    return {"insertion_limit": float(limits.group(1)), "skew_limit": float(limits.group(2)), "rows": rows,
            "source": relative}


def read_port_slack(build, corner):
    relative = f"handoff/timing/func_{corner}.rpt"
    rows = {}
    body = section(build, relative, r"^Ports: arrival after the clock edge", "Ports")
    if not re.match(r"\s*Port\s+Clock\s+Dir", body[0]):
        fail(f"{relative}: Ports section has no column header")
    for line in body[1:]:
        found = parse(r"(\S+)\s+(\S+)\s+(input|output)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line, relative)
        rows[(found.group(1), found.group(2))] = {"setup": found.group(7), "hold": found.group(8)}
    return {"rows": rows, "source": relative}


def read_figures(build):
    relative = "signoff/bukhara_tre/report.json"
    try:
        report = json.loads(build.text(relative))
        figures = report["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{relative}: no figures table")
    return figures, relative


def figure_of(figures, source, name):
    if name not in figures or not isinstance(figures[name], (int, float)):
        fail(f"{source}: no figure {name}")
    return float(figures[name])


def read_arcs(build, relative):
    arcs = []
    for line in build.lines(relative):
        if line.startswith("#") or not line.strip():
            continue
        found = parse(r"(\S+) (clock-to-output|earliest-output|setup|hold) (rise|fall) (-?[\d.]+) (-?[\d.]+) ([+-][\d.]+)",
                      line, relative)
        arcs.append({"port": found.group(1), "arc": found.group(2), "edge": found.group(3),
                     "difference": float(found.group(6))})
    if not arcs:
        fail(f"{relative}: no arcs")
    return arcs


def largest(arcs):
    best = None
    for arc in arcs:
        if best is None or abs(arc["difference"]) > abs(best["difference"]):
            best = arc
    return best


def read_signoff_log(build):
    relative = "flow/reports/signoff.log"
    checks = {}
    verdict = None
    current = None
    for line in build.lines(relative):
        found = re.match(r"^(PASS|FAIL|OPEN|N/A)\s+(\w+)\s+(.*)$", line)
        if found:
            current = {"status": found.group(1), "summary": found.group(3), "fails": []}
            checks[found.group(2)] = current
            continue
        found = re.match(r"^\s+fail (.*)$", line)
        if found and current:
            current["fails"].append(found.group(1))
            continue
        if line.startswith("SIGNOFF "):
            verdict = line
    if verdict is None:
        fail(f"{relative}: no SIGNOFF verdict line")
    for name in ("slack", "electrical"):
        if name not in checks:
            fail(f"{relative}: no {name} check line")
    return {"verdict": verdict, "checks": checks, "source": relative}


def header(build, report):
    report.heading("Bukhara-TRE integration figures")
    relative = "flow/final_source.txt"
    final = build.text(relative).strip()
    if not re.fullmatch(r"\w+", final):
        fail(f"{relative}: line does not parse: {final[:80]}")
    report.figure(f"build folder {os.path.abspath(build.root)}", ["."])
    report.figure(f"final database: {final} (6_route is the routed database, 7_eco the post-route ECO's result)", [relative])
    report.missing("pass name and commit of the flow stages", "the run record in runs/ and the commit of the make run")

    # name the corners and clocks
    for short, corner in CORNERS:
        liberty = read_liberty(build, corner)
        report.figure(f"corner {short}: {liberty['voltage']:.2f} V, {liberty['temperature']:g} C", [liberty["source"]])
    constraints = read_constraints(build, "func")
    for clock in CLOCKS:
        if clock not in constraints["clocks"] or "period" not in constraints["clocks"][clock]:
            fail(f"{constraints['source']}: no create_clock for {clock}")
        period = constraints["clocks"][clock]["period"]
        report.figure(f"{clock}: {trimmed(period)} ns, {1000 / period:.1f} MHz (func)", [constraints["source"]])


def outline_and_pins(build, report, lef, pins):
    progress("outline and pins")
    report.heading("Outline and pins")

    # read the core box from the floorplan log
    relative = "flow/logs/2_floorplan.log"
    core = search(r"\[INFO IFP-0101\] Core BBox: \( ([\d.]+) ([\d.]+) \) \( ([\d.]+) ([\d.]+) \) um",
                  build.text(relative), relative, "Core BBox line (IFP-0101)")
    core_box = [float(value) for value in core.groups()]
    width = lef["width"]
    height = lef["height"]
    report.table("Outline", ["Item", "Lower left (um)", "Upper right (um)", "Size (um)"], [
        (["Die (the abstract's size)", "(0, 0)", f"({number(width, 2)}, {number(height, 2)})",
          f"{number(width, 2)} x {number(height, 2)}"], [lef["source"]]),
        (["Core", f"({number(core_box[0], 2)}, {number(core_box[1], 2)})",
          f"({number(core_box[2], 2)}, {number(core_box[3], 2)})",
          f"{number(core_box[2] - core_box[0], 2)} x {number(core_box[3] - core_box[1], 2)}"], [relative]),
    ])
    report.lines.append("")

    # describe the pin shapes of each edge
    off_edge = sorted(name for name, pin in pins.items() if pin["edge"] == "none")
    if off_edge:
        fail(f"{lef['source']}: signal pins on no die edge, with no position for the table: {', '.join(off_edge)}")
    report.figure(f"every one of the {len(pins)} signal pins touches the die edge", [lef["source"]])
    counts = {}
    for edge in EDGES:
        members = [pin for pin in pins.values() if pin["edge"] == edge]
        counts[edge] = len(members)
        if not members:
            continue
        layers = sorted(set(pin["layer"] for pin in members))
        sizes = {}
        for name, pin in pins.items():
            if pin["edge"] == edge:
                sizes.setdefault((round(pin["along"], 3), round(pin["depth"], 3)), []).append(name)
        common = max(sizes, key=lambda size: len(sizes[size]))
        positions = sorted(pin["position"] for name, pin in pins.items() if pin["edge"] == edge
                           and (round(pin["along"], 3), round(pin["depth"], 3)) == common)
        steps = [round(later - earlier, 3) for earlier, later in zip(positions, positions[1:])]
        pitch = min(set(steps), key=lambda step: (-steps.count(step), step)) if steps else None
        text = (f"{edge} edge: {len(members)} pins on {', '.join(layers)}, {micron(common[0])} um wide along the edge"
                f" and {micron(common[1])} um deep")
        if pitch is not None:
            text += f", pitch {micron(pitch)} um"
        for size, names in sorted(sizes.items()):
            if size != common:
                text += f"; {', '.join(sorted(names))} {micron(size[0])} x {micron(size[1])} um"
        report.figure(text, [lef["source"]])

    # place every signal pin in one row of the notes' table
    rows = []
    placed = {}
    for row in PIN_ROWS:
        members = []
        for entry in row:
            names = [name for name in pins if bus_of(name) == entry]
            if not names:
                fail(f"{lef['source']}: no pin {entry} for the pin table")
            members.append((entry, names))
            for name in names:
                if name in placed:
                    fail(f"{lef['source']}: pin {name} falls in two rows of the pin table")
                placed[name] = entry
        rows.append(members)
    unplaced = sorted(set(pins) - set(placed))
    if unplaced:
        fail(f"{lef['source']}: pins in no row of the notes' pin table: {', '.join(unplaced)}")

    # format each row
    table_rows = []
    for members in rows:
        edges = sorted(set(pins[name]["edge"] for entry, names in members for name in names))
        layers = sorted(set(pins[name]["layer"] for entry, names in members for name in names))
        if len(edges) != 1:
            fail(f"{lef['source']}: pins of one table row lie on edges {', '.join(edges)}")
        edge = edges[0]
        axis = "x" if edge in ("south", "north") else "y"
        labels = []
        directions = []
        positions = []
        for entry, names in members:
            directions.append(pins[names[0]]["direction"])
            if len(names) == 1 and names[0] == entry:
                labels.append(f"``{entry}``")
                positions.append(number(pins[entry]["position"], 2))
                continue
            bits = sorted(names, key=lambda name: pins[name]["position"])
            indices = [int(re.search(r"\[(\d+)\]$", name).group(1)) for name in bits]
            labels.append(f"``{entry}[{max(indices)}:{min(indices)}]``")
            first = pins[bits[0]]["position"]
            last = pins[bits[-1]]["position"]
            between = [name for name, pin in pins.items() if pin["edge"] == edge and first < pin["position"] < last
                       and name not in bits]
            ordered = indices in (sorted(indices), sorted(indices, reverse=True))
            if ordered and not between:
                positions.append(f"{number(first, 2)} (bit {indices[0]}) to {number(last, 2)} (bit {indices[-1]})")
            else:
                positions.append(f"{number(first, 2)} to {number(last, 2)}")
        first_position = min(pins[name]["position"] for entry, names in members for name in names)
        table_rows.append(((EDGES.index(edge), first_position),
                           ([", ".join(labels), ", ".join(directions), f"{edge}, {', '.join(layers)}",
                             f"{axis} = {', '.join(positions)}"], [lef["source"]])))
    table_rows.sort(key=lambda item: item[0])
    title = "Signal pins (" + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES if counts[edge]) + ")"
    report.table(title, ["Pins", "Direction", "Edge and layer", "Position (um)"], [row for key, row in table_rows])
    report.lines.append("")

    # compare the pins with the band between the macro rows
    relative = "flow/reports/macros.txt"
    macros = []
    for line in build.lines(relative):
        if line.strip():
            found = parse(r"(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", line, relative)
            macros.append([float(value) for value in found.groups()])
    if not macros:
        fail(f"{relative}: no macro boxes")
    south = [box for box in macros if box[1] < height / 2]
    north = [box for box in macros if box[1] >= height / 2]
    if not south or not north:
        fail(f"{relative}: macros do not form a south and a north row")
    band_low = max(box[3] for box in south)
    band_high = min(box[1] for box in north)
    quarter = (band_high - band_low) / 4
    side_pins = [pin["position"] for pin in pins.values() if pin["edge"] in ("west", "east")]
    report.figure(f"band between the macro rows: y = {number(band_low, 2)} to {number(band_high, 2)} um"
                  f" ({number(band_high - band_low, 2)} um), middle half y = {number(band_low + quarter, 2)}"
                  f" to {number(band_high - quarter, 2)} um", [relative])
    report.figure(f"west and east pins: y = {number(min(side_pins), 2)} to {number(max(side_pins), 2)} um,"
                  f" {'inside' if band_low + quarter <= min(side_pins) and max(side_pins) <= band_high - quarter else 'NOT inside'}"
                  f" the middle half", [lef["source"], relative])
    report.figure(f"die's horizontal centre line: y = {number(height / 2, 2)} um", [lef["source"]])
    south_pins = [pin["position"] for pin in pins.values() if pin["edge"] == "south"]
    south_row = min(box[0] for box in south)
    report.figure(f"south pins: x = {number(min(south_pins), 2)} to {number(max(south_pins), 2)} um,"
                  f" south macro row starts at x = {number(south_row, 2)} um", [lef["source"], relative])
    for net in ("VDD", "VSS"):
        if net not in lef["pins"]:
            fail(f"{lef['source']}: no pin {net}")
        layers = sorted(set(layer for layer, box in lef["pins"][net]["shapes"]))
        report.figure(f"{net}: {lef['pins'][net]['use'].lower()} pin on {', '.join(layers)}", [lef["source"]])
    return core_box


def routing_over_block(report, lef):
    report.heading("Routing over the block", "~")

    # list the layers obstructed over the whole die
    whole = sorted(layer for layer, box in lef["obstructions"]
                   if box == (0.0, 0.0, lef["width"], lef["height"]))
    if not whole:
        fail(f"{lef['source']}: no OBS over the whole die")
    report.figure(f"obstructed over the whole die: {', '.join(whole)}", [lef["source"]])

    # measure the gaps between the full met5 straps
    straps = sorted((box[1], box[3]) for net in ("VDD", "VSS") for layer, box in lef["pins"][net]["shapes"]
                    if layer == "met5" and box[0] == 0 and math.isclose(box[2], lef["width"]))
    gaps = sorted(set(round(upper[0] - lower[1], 3) for lower, upper in zip(straps, straps[1:])))
    if not gaps:
        fail(f"{lef['source']}: no met5 straps across the die")
    report.figure(f"gaps between the met5 straps: {' to '.join(micron(gap, 1) for gap in sorted({gaps[0], gaps[-1]}))} um",
                  [lef["source"]])


def clocks(build, report, lef, pins, core_box):
    progress("clocks")
    report.heading("Clocks")
    report.figure(f"clk pin: {pins['clk']['layer']}, x = {number(pins['clk']['position'], 2)} um on the {pins['clk']['edge']}"
                  f" edge, {number(pins['clk']['position'] - core_box[0], 2)} um east of the core's west edge",
                  [lef["source"], "flow/logs/2_floorplan.log"])
    report.figure(f"ring_clk pin: x = {number(pins['ring_clk']['position'], 2)} um", [lef["source"]])

    # read the ring_clk pin buffer's distance
    relative = "own_checks/floorplan.log"
    found = search(r"^check_floorplan: (\w+)\s+ring_clk pin buffer within (\d+) um of its pin, (\w+) \(([\d.]+) um, (\w+)\)",
                   build.text(relative), relative, "ring_clk pin buffer line")
    report.figure(f"ring_clk pin buffer: {found.group(4)} um from its pin (limit {found.group(2)} um), {found.group(5)},"
                  f" {found.group(1)}", [relative])

    # read the pin loads from the slow model
    slow = read_liberty(build, "ss_100C_1v60")
    for clock in CLOCKS:
        pin = slow["pins"].get(clock)
        if pin is None or pin["capacitance"] is None:
            fail(f"{slow['source']}: no capacitance on pin {clock}")
        report.figure(f"{clock} pin load: {pin['capacitance'] * 1000:.1f} fF (ss model)", [slow["source"]])

    # tabulate the insertion delays
    tree = read_clock_tree(build)
    figures, figures_source = read_figures(build)
    rows = []
    same_modes = True
    for short, corner in CORNERS:
        for clock in CLOCKS:
            key = (corner, "func", clock)
            if key not in tree["rows"]:
                fail(f"{tree['source']}: no row for {clock} at {corner} in func mode")
            row = tree["rows"][key]
            shift = tree["rows"].get((corner, "shift", clock))
            if shift is None:
                fail(f"{tree['source']}: no row for {clock} at {corner} in shift mode")
            if any(shift[field] != row[field] for field in ("earliest", "latest", "skew")):
                same_modes = False
            mean = figure_of(figures, figures_source, f"clock_arrival_{clock}_func_{corner}_ns")
            skew = f"{row['skew']:.3f}"
            if row["skew"] > tree["skew_limit"]:
                skew = f"**{skew}**"
            rows.append(([short, f"``{clock}``", f"{row['earliest']:.3f}", f"{mean:.3f}", f"{row['latest']:.3f}", skew],
                         [tree["source"], figures_source]))
    report.table("Clock insertion delay (earliest, latest and skew from make check_clock_tree, mean from the sign-off"
                 " run's clock arrival figures)",
                 ["Corner", "Clock", "Earliest (ns)", "Mean (ns)", "Latest (ns)", "Skew (ns)"], rows)
    report.lines.append("")
    report.figure(f"func and shift give the same figures: {'yes' if same_modes else 'NO, they differ'}", [tree["source"]])
    slow_clk = tree["rows"][("ss_100C_1v60", "func", "clk")]
    for end in ("earliest", "latest"):
        if f"{end}_pin" not in slow_clk:
            fail(f"{tree['source']}: no {end} sink for clk at ss_100C_1v60")
        report.figure(f"{end} clk sink at ss: {slow_clk[end + '_pin']}", [tree["source"]])
    excess = (slow_clk["skew"] - tree["skew_limit"]) * 1000
    report.figure(f"clk skew at ss: {slow_clk['skew']:.3f} ns, {abs(excess):.0f} ps {'over' if excess > 0 else 'inside'}"
                  f" the {tree['skew_limit']:.1f} ns limit", [tree["source"]])
    worst = max(row["latest"] for row in tree["rows"].values())
    report.figure(f"largest insertion delay over corners and modes: {worst:.3f} ns against {tree['insertion_limit']:.1f} ns",
                  [tree["source"]])

    # read the Liberty clock-tree-path arcs
    for short, corner in CORNERS:
        liberty = read_liberty(build, corner)
        parts = []
        for clock in CLOCKS:
            tree_path = liberty["pins"].get(clock, {}).get("tree", {})
            if "min" not in tree_path or "max" not in tree_path:
                fail(f"{liberty['source']}: no min and max clock-tree-path arcs on {clock}")
            parts.append(f"{tree_path['min']:.3f} to {tree_path['max']:.3f} ns (``{clock}``)")
        report.figure(f"Liberty clock-tree-path arcs, rising edge at {short}: {' and '.join(parts)}", [liberty["source"]])
    return tree


def port_budgets(build, report, lef, pins):
    progress("port budgets")
    report.heading("Port budgets")
    modes = {mode: read_constraints(build, mode) for mode in ("func", "shift")}

    # Give the ports that a table entry names: a bus, a scalar, or bits [high:low].
    def expand(entry):
        found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
        if found:
            return [f"{found.group(1)}[{bit}]" for bit in range(int(found.group(3)), int(found.group(2)) + 1)]
        names = [name for name in pins if name == entry or bus_of(name) == entry]
        if not names:
            fail(f"{lef['source']}: no port {entry} for the budget table")
        return names

    # Give one mode's budget over a set of ports, with their clocks.
    def budget(mode, names):
        constraints = modes[mode]
        ports = [constraints["ports"].get(name, {}) for name in names]
        for name, port in zip(names, ports):
            if "delay" not in port and "case" not in port:
                fail(f"{constraints['source']}: no delay or case value on port {name}")
        clocks_seen = set(port["delay"][2] for port in ports if "delay" in port)
        held = [port["case"] for port in ports if "case" in port]
        if held and len(held) != len(ports):
            fail(f"{constraints['source']}: ports {', '.join(names[:3])} are held in part")
        if held:
            return f"held at {'/'.join(sorted(set(held)))}", clocks_seen
        values = [port["delay"][1] for port in ports]
        low = min(values)
        high = max(values)
        text = f"{trimmed(low)} ns" if low == high else f"{trimmed(low)} to {trimmed(high)} ns"
        return text, clocks_seen

    rows = []
    ratios = []
    for interface, inputs, outputs in BUDGET_ROWS:
        input_names = [name for entry in inputs for name in expand(entry)]
        output_names = [name for entry in outputs for name in expand(entry)]
        names = input_names + output_names
        edges = sorted(set(pins[name]["edge"] for name in names))
        function_budget, function_clocks = budget("func", names)
        shift_budget, _ = budget("shift", names)
        if not function_clocks:
            fail(f"{modes['func']['source']}: no clock on ports {', '.join(names[:3])}")
        clock = ", ".join(sorted(function_clocks))
        rows.append(([interface, ", ".join(f"``{entry}``" for entry in inputs),
                      ", ".join(f"``{entry}``" for entry in outputs), ", ".join(edges), f"``{clock}``",
                      function_budget, shift_budget], [modes["func"]["source"], modes["shift"]["source"], lef["source"]]))
        if interface in ("Core reset", "Scan chain 0", "Scan chains 1 to 7"):
            port = modes["func"]["ports"][names[0]]["delay"]
            period = modes["func"]["clocks"][port[2]]["period"]
            ratios.append(f"{interface.lower()} {100 * port[1] / period:.1f}% of {trimmed(period)} ns")
    report.table("Port budgets", ["Interface", "Inputs", "Outputs", "Edge", "Clock", "Budget, ``func``", "Budget, ``shift``"],
                 rows)
    report.lines.append("")
    shift_port = modes["shift"]["ports"]["rst_n"]["delay"]
    shift_period = modes["shift"]["clocks"][shift_port[2]]["period"]
    ratios.append(f"shift {100 * shift_port[1] / shift_period:.1f}% of {trimmed(shift_period)} ns")
    report.figure("budget shares: " + ", ".join(ratios), [modes["func"]["source"], modes["shift"]["source"]])

    # tabulate the port slacks at ss and ff
    slacks = {corner: read_port_slack(build, corner) for corner in ("ss_100C_1v60", "ff_n40C_1v95")}
    for corner, table in slacks.items():
        covered = {bus for label, buses in SLACK_ROWS for bus in buses} | set(SLACK_LEFT_OUT)
        extra = sorted(set(bus for bus, clock in table["rows"]) - covered)
        if extra:
            fail(f"{table['source']}: port groups in no row of the notes' slack table: {', '.join(extra)}")
    rows = []
    worst = {}
    for label, buses in SLACK_ROWS:
        cells = [label]
        for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
            table = slacks[corner]
            for side in ("setup", "hold"):
                values = []
                for (bus, clock), row in table["rows"].items():
                    if bus in buses:
                        if row[side] == "-":
                            fail(f"{table['source']}: no {side} slack on {bus}")
                        values.append(float(row[side]))
                if not values:
                    fail(f"{table['source']}: no row for {', '.join(buses)}")
                worst[(label, corner, side)] = min(values)
        cells += [f"{worst[(label, corner, side)]:.3f}" for corner, side in
                  (("ss_100C_1v60", "setup"), ("ss_100C_1v60", "hold"), ("ff_n40C_1v95", "setup"), ("ff_n40C_1v95", "hold"))]
        rows.append((cells, [slacks["ss_100C_1v60"]["source"], slacks["ff_n40C_1v95"]["source"]]))
    report.table("Port slack beyond the budget, func mode (own timing session on sign-off's extraction)",
                 ["Ports", "Setup, ss (ns)", "Hold, ss (ns)", "Setup, ff (ns)", "Hold, ff (ns)"], rows)
    report.lines.append("")
    report.figure(f"in the timing reports but not in the table: {', '.join(SLACK_LEFT_OUT)}",
                  [slacks["ss_100C_1v60"]["source"]])
    return modes, worst


def power_feed(build, report, lef):
    progress("power feed")
    report.heading("Power feed")

    # count the full straps and the short ones
    rows = []
    short_straps = []
    for net in ("VDD", "VSS"):
        shapes = [box for layer, box in lef["pins"][net]["shapes"] if layer == "met5"]
        full = sorted(box for box in shapes if box[0] == 0 and math.isclose(box[2], lef["width"]))
        if len(full) < 2:
            fail(f"{lef['source']}: fewer than two met5 straps of {net} across the die")
        centres = [(box[1] + box[3]) / 2 for box in full]
        widths = sorted(set(round(box[3] - box[1], 3) for box in full))
        pitches = sorted(set(round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])))
        pitch_text = micron(pitches[0], 1) if len(pitches) == 1 else f"{micron(pitches[0], 1)} to {micron(pitches[-1], 1)}"
        rows.append(([f"``{net}``", str(len(full)), f"{number(centres[0], 2)} and {number(centres[-1], 2)}",
                      f"{'/'.join(micron(width, 1) for width in widths)} and {pitch_text}"], [lef["source"]]))

        # group the pieces that reach neither edge by their height
        squares = [box for box in shapes if (box[0] == 0 or math.isclose(box[2], lef["width"])) and box not in full]
        pieces = [box for box in shapes if box not in full and box not in squares]
        levels = {}
        for box in pieces:
            levels.setdefault(round((box[1] + box[3]) / 2, 3), []).append(box)
        for level, boxes in sorted(levels.items()):
            short_straps.append(f"``{net}`` strap at y = {number(level, 2)} um (x = {number(min(box[0] for box in boxes), 2)}"
                                f" to {number(max(box[2] for box in boxes), 2)} um, in {len(boxes)} pieces)")
        square_sizes = sorted(set((round(box[2] - box[0], 3), round(box[3] - box[1], 3)) for box in squares))
        short_straps.append(f"``{net}`` end squares: {len(squares)} of "
                            + ", ".join(f"{micron(width, 1)} x {micron(height, 1)} um" for width, height in square_sizes))
    report.table("met5 straps", ["Net", "Straps reaching both edges", "Centre of the lowest and highest (y, um)",
                                 "Width and pitch (um)"], rows)
    report.lines.append("")
    for text in short_straps:
        report.figure(text, [lef["source"]])

    # read the workload power
    figures, figures_source = read_figures(build)
    power = figure_of(figures, figures_source, "power_mw")
    report.figure(f"workload run: {figure_of(figures, figures_source, 'workload_ns') / 1000:,.1f} us", [figures_source])
    report.figure(f"power at tt: {power:.1f} mW, SRAMs {figure_of(figures, figures_source, 'macro_power_mw'):.1f} mW,"
                  f" clock tree {figure_of(figures, figures_source, 'clock_power_mw'):.1f} mW", [figures_source])

    # read each rail's supply and worst node
    relative = "signoff/bukhara_tre/ir/VDD.log"
    text = build.text(relative)
    if "SCRIPT FINISHED" not in text:
        fail(f"{relative}: the IR session did not finish")
    supply = float(search(r"^Supply voltage\s*:\s*(\S+) V", text, relative, "Supply voltage line").group(1))
    if supply <= 0:
        fail(f"{relative}: supply voltage {supply} does not parse as a supply")
    limit = IR_LIMIT_PERCENT / 100 * supply
    current = power / supply
    drops = {}
    rows = []
    for net in ("VDD", "VSS"):
        log = f"signoff/bukhara_tre/ir/{net}.log"
        if "SCRIPT FINISHED" not in build.text(log):
            fail(f"{log}: the IR session did not finish")
        search(r"^Worstcase IR drop:\s*\S+ V", build.text(log), log, "Worstcase IR drop line")
        relative = f"signoff/bukhara_tre/ir/{net}.voltage.csv"
        progress(f"reading {relative}")
        worst = None
        nodes = []
        with open(build.path(relative), encoding="utf-8") as handle:
            if handle.readline().strip() != "Instance,Terminal,Layer,X location,Y location,Voltage":
                fail(f"{relative}: no column header")
            for line in handle:
                fields = line.rstrip("\n").split(",")
                try:
                    voltage = float(fields[5])
                    drop = supply - voltage if net == "VDD" else voltage
                    node = (fields[0], float(fields[3]), float(fields[4]))
                except (ValueError, IndexError):
                    fail(f"{relative}: line does not parse: {line.strip()[:160]}")
                if worst is None or drop > worst:
                    worst = drop
                    nodes = [node]
                elif drop == worst:
                    nodes.append(node)
        if worst is None:
            fail(f"{relative}: no nodes")
        drops[net] = (worst, nodes)
        rows.append(([f"``{net}``", f"{current:.1f} mA ({power:.1f} mW)",
                      f"{worst * 1000:.2f} mV ({100 * worst / supply:.3f}%)", f"{100 * worst / limit:.1f}%"],
                     [figures_source, "signoff/bukhara_tre/ir/VDD.log", relative]))
    report.table(f"Supply current and static drop at tt ({supply:.2f} V), power and ir checks",
                 ["Rail", "Current in the workload", "Static drop, feeds at the strap ends",
                  f"Share of the {IR_LIMIT_PERCENT:g}% limit ({limit * 1000:.0f} mV)"], rows)
    report.lines.append("")
    for net in ("VDD", "VSS"):
        worst, nodes = drops[net]
        places = ", ".join(f"{name} (x = {number(x, 2)}, y = {number(y, 2)})" for name, x, y in nodes[:6])
        more = f" and {len(nodes) - 6} more" if len(nodes) > 6 else ""
        report.figure(f"largest {net} drop, {worst * 1000:.2f} mV, at {len(nodes)} nodes (um): {places}{more}",
                      [f"signoff/bukhara_tre/ir/{net}.voltage.csv"])

    # count the feed points and share the current
    relative = "flow/power_sources.toml"
    text = build.text(relative)
    for net in ("VDD", "VSS"):
        found = re.search(rf"^{net} = \[\n(.*?)^\]", text, re.M | re.S)
        if not found:
            fail(f"{relative}: no {net} list")
        points = re.findall(r'\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]', found.group(1))
        if not points:
            fail(f"{relative}: {net} list does not parse")
        at_edges = [point for point in points if float(point[1]) < 2 or float(point[1]) > lef["width"] - 2]
        report.figure(f"{net} feed points: {len(points)}, {len(at_edges)} at the strap ends on the die edges and"
                      f" {len(points) - len(at_edges)} elsewhere; {current / len(points):.2f} mA each on average",
                      [relative, figures_source, "signoff/bukhara_tre/ir/VDD.log"])
    worst_drop = max(drop[0] for drop in drops.values())
    report.figure(f"block's share of the limit: {100 * worst_drop / limit:.1f}%, leaving {(limit - worst_drop) * 1000:.1f} mV"
                  " at tt for the chip's grid", ["signoff/bukhara_tre/ir/VDD.voltage.csv", "signoff/bukhara_tre/ir/VSS.voltage.csv"])


def resets_and_ring(report, modes, worst):
    progress("resets and the ring")
    report.heading("Resets and bring-up")
    report.missing("minimum low times of rst_n and ring_rst_n", "specification, \"Clocks, resets and modes\"")
    report.missing("ID value and the reset values of TIMING_STEP and FREQ_STEP", "interface specification, registers")
    report.missing("ring node's two-edge reset exit and four idle ring_clk cycles", "specification and RTL")

    # derive the hop margins from the slack table
    report.heading("Ring between the slices", "~")
    report.missing("two ring_clk cycles from a byte's arrival to its departure", "interface specification, ring")
    function = modes["func"]
    clock = function["clocks"].get("ring_clk", {})
    if not {"period", "setup", "hold"} <= set(clock):
        fail(f"{function['source']}: no period or uncertainty on ring_clk")
    output_budget = function["ports"]["ring_out_valid"]["delay"][1]
    input_budget = function["ports"]["ring_in_valid"]["delay"][1]
    allowance = clock["period"] - output_budget - input_budget - clock["setup"]
    setup_out = worst[("Ring outputs", "ss_100C_1v60", "setup")]
    setup_in = worst[("Ring inputs", "ss_100C_1v60", "setup")]
    hold_out = worst[("Ring outputs", "ff_n40C_1v95", "hold")]
    hold_in = worst[("Ring inputs", "ff_n40C_1v95", "hold")]
    sources = [function["source"], "handoff/timing/func_ss_100C_1v60.rpt", "handoff/timing/func_ff_n40C_1v95.rpt"]
    report.figure(f"hop setup margin at ss: {setup_out:.3f} + {setup_in:.3f} - {allowance:.2f} = "
                  f"{setup_out + setup_in - allowance:.3f} ns (period {trimmed(clock['period'])} less budgets"
                  f" {trimmed(output_budget)} and {trimmed(input_budget)} and setup uncertainty {trimmed(clock['setup'])} ns)",
                  sources)
    report.figure(f"hop hold margin at ff: {hold_out:.3f} + {hold_in:.3f} + {clock['hold']:.3f} = "
                  f"{hold_out + hold_in + clock['hold']:.3f} ns (the two hold slacks and the hold uncertainty once)", sources)

    report.heading("Resetting one slice alone", "~")
    report.missing("six-byte packet length", "interface specification, ring packets")


def scan(build, report, modes, tree):
    progress("scan")
    report.heading("Scan")

    # read the chains from the stitch log
    relative = "flow/logs/3_stitch.log"
    text = build.text(relative)
    totals = search(r"^scan: (\d+) ring_clk flops, (\d+) clk flops$", text, relative, "flop count line")
    lengths = {int(chain): int(flops) for chain, flops in re.findall(r"^scan: chain (\d+) has (\d+) flops,", text, re.M)}
    if sorted(lengths) != list(range(8)):
        fail(f"{relative}: chain lines for chains {sorted(lengths)}, expected 0 to 7")
    if lengths[0] != int(totals.group(1)):
        fail(f"{relative}: chain 0 has {lengths[0]} flops, but there are {totals.group(1)} ring_clk flops")
    if sum(lengths[chain] for chain in range(1, 8)) != int(totals.group(2)):
        fail(f"{relative}: chains 1 to 7 do not hold the {totals.group(2)} clk flops")
    lockups = search(r"^scan: (\d+) lockup latches$", text, relative, "lockup latch count line")

    # The stitch log counts the latches in all, so each chain's count comes
    # from the chain list traced on the final netlist for the shift simulation.
    traced = "scan/flow_final/chains.txt"
    chains = {}
    for found in re.finditer(r"^chain (\d+) flops (\d+) lockups (\d+) .*$", build.text(traced), re.M):
        chains[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    if sorted(chains) != list(range(8)):
        fail(f"{traced}: chain lines for chains {sorted(chains)}, expected 0 to 7")
    for chain in range(8):
        if chains[chain][0] != lengths[chain]:
            fail(f"{traced}: chain {chain} has {chains[chain][0]} flops, the stitch log {lengths[chain]}")
    if sum(latches for flops, latches in chains.values()) != int(lockups.group(1)):
        fail(f"{traced}: the chains' lockup latches do not add up to the stitch log's {lockups.group(1)}")

    # group neighbouring chains with equal figures
    groups = []
    for chain in range(8):
        clock = "ring_clk" if chain == 0 else "clk"
        key = (clock,) + chains[chain]
        if groups and groups[-1][0] == key and chain != 1:
            groups[-1][1].append(chain)
        else:
            groups.append((key, [chain]))
    rows = []
    for (clock, flops, latches), members in groups:
        first = members[0]
        last = members[-1]
        if len(members) == 1:
            label, bits, each = str(first), str(first), ""
        else:
            label = f"{first} and {last}" if len(members) == 2 else f"{first} to {last}"
            bits, each = f"{last}:{first}", " each"
        rows.append(([label, f"``scan_in[{bits}]``, ``scan_out[{bits}]``", f"``{clock}``", f"{number(flops, 0)}{each}",
                      f"{latches}{each}"], [relative, traced]))
    report.table("Scan chains (scan stitch log, lockup latches by chain from the traced chain list)", ["Chain", "Pins", "Clock", "Flops", "Lockup latches"], rows)
    report.lines.append("")
    report.figure(f"lockup latches in all: {lockups.group(1)}", [relative])

    # name the lockup latch cell
    members = "scan/flow_final/chain_members.txt"
    cells = sorted(set(re.findall(r"^\d+ lockup \S+ (\S+) ", build.text(members), re.M)))
    if not cells:
        fail(f"{members}: no lockup latch lines")
    report.figure(f"lockup latch cell: {', '.join(cells)}", [members])
    shift = modes["shift"]
    periods = sorted(set(clock["period"] for clock in shift["clocks"].values() if "period" in clock))
    report.figure("shift clocks: " + ", ".join(f"{trimmed(period)} ns ({1000 / period:.0f} MHz)" for period in periods),
                  [shift["source"]])

    # read the settle report, or say how to make it
    relative = "checks/scan_settle.rpt"
    root = os.path.abspath(build.root)
    command = (f"PLATFORM_DIR={root}/platform/sky130hd SETTLE_DB={root}/flow/final.odb"
               f" SETTLE_SPEF={root}/signoff/bukhara_tre/parasitics/ss_100C_1v60.spef SETTLE_OUT={root}/{relative}"
               " openroad -no_init -no_splash -exit -threads 1 scripts/scan_settle.tcl")
    slow_earliest = min(row["earliest"] for (corner, mode, clock), row in tree["rows"].items()
                        if corner == "ss_100C_1v60" and mode == "func")
    if not build.exists(relative):
        report.missing("settle times of scan_en and test_mode at ss", "scripts/scan_settle.tcl, which make signoff"
                       " runs as an own check (make scan_settle)")
        report.note(f"run from the repository: {command}")
        report.note(f"then read the rows 'scan_en flop', 'scan_en clock_gate' and 'test_mode flop' of {relative}"
                    " (columns pins and settle), the cells between 'scan_en (in)' and the"
                    " SCE pin in the first path (the buffer chain), and its 'library setup time' line (setup on SCE);"
                    " this script reads that report when it is there")
        report.figure(f"earliest clock latency at ss, over both clocks: {slow_earliest:.3f} ns", [tree["source"]])
        return
    text = build.text(relative)
    database = search(r"^Scan control settle at (\S+), (\S+) with (\S+)$", text, relative, "title line")
    rows = []
    for line in section(build, relative, r"^port\s+kind\s+pins\s+settle", "settle table"):
        found = parse(r"(\w+)\s+(\w+)\s+(\d+)\s+([\d.]+)\s+(\S+)", line, relative)
        kind = {"flop": "flops", "clock_gate": "clock gates", "latch": "latches", "macro": "macros"}.get(found.group(2),
                                                                                                       found.group(2))
        pin = found.group(5).rsplit("/", 1)[-1]
        rows.append(([f"``{found.group(1)}``", f"{kind}, latest at pin ``{pin}``", number(int(found.group(3)), 0),
                      f"{float(found.group(4)):.3f}"], [relative]))
    report.table(f"Settle time at {database.group(1)} ({database.group(2)} with {database.group(3)})",
                 ["Control", "Ends at", "Pins", "Settle (ns)"], rows)
    report.lines.append("")

    # read the first path's buffers and setup time
    path = text.split("Startpoint:", 2)
    if len(path) < 2:
        fail(f"{relative}: no path after the table")
    first = path[1].splitlines()
    start = next((index for index, line in enumerate(first) if re.search(r"\(in\)$", line)), None)
    end = next((index for index, line in enumerate(first) if re.search(r"data arrival time$", line)), None)
    if start is None or end is None or end <= start:
        fail(f"{relative}: first path has no input port or arrival line")
    cells = [re.search(r"\((\S+)\)$", line).group(1) for line in first[start + 1:end - 1] if re.search(r"\((\S+)\)$", line)]
    common = max(set(cells), key=cells.count) if cells else "none"
    setup = search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+library setup time$", path[1], relative, "library setup time line")
    report.figure(f"cells from the scan_en pin to its latest flop: {len(cells)}, {cells.count(common)} of them {common}",
                  [relative])
    report.figure(f"setup time on SCE of the latest pin: {abs(float(setup.group(1))):.2f} ns", [relative])
    report.figure(f"earliest clock latency at ss, over both clocks: {slow_earliest:.3f} ns", [tree["source"]])


def handoff_views(build, report):
    progress("hand-off views")
    report.heading("Hand-off views")
    views = [
        ("GDS", ["gds/bukhara_tre.gds"]),
        ("LEF", ["lef/bukhara_tre.lef"]),
        ("Liberty", [f"lib/bukhara_tre_{corner}.lib" for short, corner in CORNERS]),
        ("Netlist", ["verilog/bukhara_tre.v", "verilog/bukhara_tre.pg.v"]),
        ("SPEF", ["spef/bukhara_tre_ss_100C_1v60.spef", "spef/bukhara_tre_ff_n40C_1v95.spef"]),
        ("SDC", ["sdc/bukhara_tre_func.sdc", "sdc/bukhara_tre_shift.sdc", "sdc/bukhara_tre.sdc"]),
        ("Extracted timing", [f"timing/{mode}_{corner}.rpt" for mode in ("func", "shift")
                              for corner in ("ss_100C_1v60", "ff_n40C_1v95")]),
    ]
    for view, files in views:
        for name in files:
            build.path(f"handoff/{name}")
        report.figure(f"{view}: {', '.join(files)}", [f"handoff/{name}" for name in files])

    # name the database and parasitics the views came from
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        relative = f"handoff/timing/func_{corner}.rpt"
        database = search(r"^Database: (\S+)$", build.text(relative), relative, "Database line").group(1)
        spef = search(r"^Parasitics: (\S+)$", build.text(relative), relative, "Parasitics line").group(1)
        report.figure(f"timing at {corner} from {'/'.join(database.split('/')[-2:])} and"
                      f" {'/'.join(spef.split('/')[-4:])}", [relative])
    for short, corner in CORNERS:
        liberty = read_liberty(build, corner)
        report.figure(f"Liberty {short}: {liberty['comment']}", [liberty["source"]])

    report.heading("Reading the views", "~")

    # compare the netlists with sign-off's own
    for handoff, signoff in (("handoff/verilog/bukhara_tre.v", "signoff/bukhara_tre/layout/final.v"),
                             ("handoff/verilog/bukhara_tre.pg.v", "signoff/bukhara_tre/layout/final.pg.v")):
        same = filecmp.cmp(build.path(handoff), build.path(signoff), shallow=False)
        report.figure(f"{os.path.basename(handoff)} {'equals' if same else 'DIFFERS from'} sign-off's {os.path.basename(signoff)}",
                      [handoff, signoff])
    relative = "handoff/verilog/bukhara_tre.pg.v"
    with open(build.path(relative), encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    taps = len(re.findall(r"\bsky130_fd_sc_hd__tapvpwrvgnd_\d+\b", text))
    fills = len(re.findall(r"\bsky130_fd_sc_hd__fill_\d+\b", text))
    report.figure(f"tap cells in the netlist: {taps}, fill cells: {fills}", [relative])

    # read the SPEF divider
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        relative = f"handoff/spef/bukhara_tre_{corner}.spef"
        with open(build.path(relative), encoding="utf-8", errors="replace") as handle:
            head = "".join(handle.readline() for line in range(40))
        divider = search(r"^\*DIVIDER (\S+)", head, relative, "*DIVIDER line").group(1)
        report.figure(f"SPEF {corner} hierarchy divider: {divider}", [relative])

    # check the model's held pins and supplies
    slow = read_liberty(build, "ss_100C_1v60")
    for name in ("test_mode", "scan_en"):
        if name not in slow["pins"]:
            fail(f"{slow['source']}: no pin {name}")
        report.figure(f"{name} in the ss model: {'timing arcs' if slow['pins'][name]['timed'] else 'no arcs'}",
                      [slow["source"]])
    supplies = []
    for name, pin in slow["pins"].items():
        found = re.search(r"pg_type : (\w+);", pin["body"])
        if pin["kind"] == "pg_pin" and found:
            supplies.append(f"{name} {found.group(1)}")
    if not supplies:
        fail(f"{slow['source']}: no pg_pin")
    report.figure(f"supply pins in the ss model: {', '.join(sorted(supplies))}", [slow["source"]])
    report.missing("est_valid at 1.6 ns instead of 4.5 ns with ideal clocks on the second full pass",
                   "a timing session on the second pass's model, its run record")


def liberty_check(build, report):
    progress("Liberty check")
    report.heading("Liberty check", "~")
    relative = "own_checks/liberty.log"
    text = build.text(relative)
    tolerance = search(r"judged with an ideal edge at each input to ([\d.]+) ns", text, relative, "tolerance line")
    verdict = search(r"^check_liberty: (PASS|FAIL)\b.*$", text, relative, "verdict line")
    report.figure(f"tolerance {float(tolerance.group(1)):.3f} ns; {verdict.group(0)[len('check_liberty: '):]}", [relative])

    # find the largest differences of each corner
    rows = []
    for short, corner in CORNERS:
        ideal = f"checks/liberty/{corner}.ideal.arcs.txt"
        driven = f"checks/liberty/{corner}.{DRIVER}.arcs.txt"
        if short == "tt" and not build.exists(ideal):
            report.figure("tt model: built, not compared with flat timing in this build (no checks/liberty/tt_* files)",
                          ["checks/liberty"])
            continue
        liberty = read_liberty(build, corner)
        judged = [arc for arc in read_arcs(build, ideal) if arc["arc"] != "earliest-output"]
        driven_arcs = [arc for arc in read_arcs(build, driven) if arc["arc"] != "earliest-output"]
        cells = [short, str(len(judged)), f"{signed(largest(judged)['difference'], 3)} ns"]
        for clock in CLOCKS:
            members = []
            for arc in driven_arcs:
                pin = liberty["pins"].get(arc["port"])
                if pin is None or len(pin["clocks"]) != 1:
                    fail(f"{liberty['source']}: port {arc['port']} has no single related clock")
                if pin["clocks"][0] == clock:
                    members.append(arc)
            if not members:
                fail(f"{driven}: no arcs of ports on {clock}")
            best = largest(members)
            cells.append(f"{signed(best['difference'], 3)} ns (``{best['port']}``, {best['arc']})")
        rows.append((cells, [ideal, driven, liberty["source"]]))
        earliest = [arc for arc in read_arcs(build, ideal) if arc["arc"] == "earliest-output"]
        if earliest:
            report.figure(f"{short}: flat earliest clock-to-output against the model's latest, largest difference"
                          f" {abs(largest(earliest)['difference']) * 1000:.1f} ps", [ideal])
    report.table("Liberty against flat timing (make check_liberty)",
                 ["Corner", "Arcs", "Largest difference, ideal edge (judged)", "Largest, ``buf_2`` driver, ports on ``clk``",
                  "Largest, ``buf_2`` driver, ports on ``ring_clk``"], rows)
    report.lines.append("")

    # read this build's failure test, which the notes quote from the second pass
    relative = "tests/check_liberty/check/ss_100C_1v60.ideal.arcs.txt"
    arcs = [arc for arc in read_arcs(build, relative) if arc["arc"] != "earliest-output"]
    slow = read_liberty(build, "ss_100C_1v60")
    over = [arc for arc in arcs if abs(arc["difference"]) > float(tolerance.group(1))]
    outputs = [arc["difference"] for arc in arcs if arc["arc"] == "clock-to-output"
               and slow["pins"].get(arc["port"], {}).get("clocks") == ["clk"]]
    ring = [arc for arc in arcs if slow["pins"].get(arc["port"], {}).get("clocks") == ["ring_clk"]]
    if not outputs or not ring:
        fail(f"{relative}: no clk outputs or no ring_clk arcs")
    report.figure(f"failure test in this build (model with the port driver, ss): {len(over)} of {len(arcs)} arcs over"
                  f" the tolerance, clk outputs {signed(min(outputs), 3)} to {signed(max(outputs), 3)} ns, ring_clk ports up"
                  f" to {signed(largest(ring)['difference'], 3)} ns",
                  [relative, slow["source"]])


def estimates(build, report, modes, tree):
    progress("estimates and open items")
    report.heading("Estimates and open items")

    # read the SRAM derate
    function = modes["func"]
    late = [float(fields[2]) for fields in function["derates"] if fields[:2] == ["-cell_delay", "-late"]]
    general = [float(fields[1]) for fields in function["derates"] if fields[0] == "-late" and len(fields) == 2]
    if not late or not general:
        fail(f"{function['source']}: no general or SRAM late derate")
    report.figure(f"SRAM cell delay derate, late: {late[0]:.2f} against {general[0]:.2f} for every cell"
                  f" ({late[0] - general[0]:+.2f})", [function["source"]])
    report.missing("4 mW for each SRAM in the IR drop", "sign-off configuration, power.macro_mw")

    # read the sign-off verdict and its misses
    log = read_signoff_log(build)
    report.figure(f"verdict: {log['verdict']}", [log["source"]])
    for name in ("slack", "electrical"):
        check = log["checks"][name]
        report.figure(f"{name}: {check['status']}, {check['summary']}", [log["source"]])
        for line in check["fails"]:
            found = re.match(r"setup/(\w+)/(\w+): (-?[\d.]+) ns \(at least 0\), (\S+) to (\S+); (\d+) of (\d+) endpoints"
                             r" miss, by ([\d.]+) ns in all", line)
            if found:
                report.figure(f"setup miss in {found.group(1)} at {found.group(2)}: {float(found.group(3)):.3f} ns at"
                              f" {found.group(6)} of {number(int(found.group(7)), 0)} endpoints (TNS"
                              f" -{float(found.group(8)):.3f} ns), {found.group(4)} to {found.group(5)}", [log["source"]])
            else:
                report.figure(f"{name} fail: {line[:200]}", [log["source"]])
    figures, figures_source = read_figures(build)
    report.figure(f"setup WNS at ss: {figure_of(figures, figures_source, 'setup_slack_func_ss_100C_1v60_ns'):.3f} ns",
                  [figures_source])

    # repeat the clock skew miss
    slow_clk = tree["rows"][("ss_100C_1v60", "func", "clk")]
    report.figure(f"clk skew at ss: {slow_clk['skew']:.3f} ns against {tree['skew_limit']:.1f} ns", [tree["source"]])
    relative = "flow/final_source.txt"
    final = build.text(relative).strip()
    report.figure(f"clock edge step of the post-route ECO in this layout: {'yes' if final == '7_eco' else 'no'}"
                  f" (final database {final})", [relative])
    report.missing("second pass's skew before and after the clock edge step", "the ECO stage's run record")


def main():
    parser = argparse.ArgumentParser(description="Print the integration notes' figures of a build folder.")
    parser.add_argument("build", help="finished build folder")
    parser.add_argument("--out", help="write the figures to this file")
    arguments = parser.parse_args()
    started = time.time()
    build = Build(arguments.build)
    report = Report()
    try:
        if not os.path.isdir(arguments.build):
            fail(f"no build folder {arguments.build}")
        header(build, report)
        lef = read_lef(build)
        pins = signal_pins(lef)
        core_box = outline_and_pins(build, report, lef, pins)
        routing_over_block(report, lef)
        tree = clocks(build, report, lef, pins, core_box)
        modes, worst = port_budgets(build, report, lef, pins)
        power_feed(build, report, lef)
        resets_and_ring(report, modes, worst)
        scan(build, report, modes, tree)
        handoff_views(build, report)
        liberty_check(build, report)
        estimates(build, report, modes, tree)
    except Failure as failure:
        print(f"integration_figures: FAIL {failure}", file=sys.stderr)
        return 1
    except Exception as error:
        print(f"integration_figures: FAIL crashed: {error!r}", file=sys.stderr)
        traceback.print_exc()
        return 1
    text = "\n".join(report.lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write(text)
        progress(f"wrote {arguments.out}")
    else:
        sys.stdout.write(text)
    progress(f"done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
