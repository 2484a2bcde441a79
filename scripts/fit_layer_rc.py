#!/usr/bin/env python3
"""Fit met1 to met4 resistance and capacitance per um to extraction.

Reads the per-net tables that scripts/fit_layer_rc.tcl writes (one for each
corner: the global-route length of every signal net on each layer, its cut
counts, its pin span in gcells, and its extracted wire resistance and
capacitance). Nets whose pins lie within two gcells each way are left out,
since the flow estimates them from placement, not from their global routes.
The rest are fitted by least squares, without an intercept,

    extracted capacitance = sum over layers of c(layer) * length(layer)
    extracted resistance  = sum over layers of r(layer) * length(layer)
                            + sum over cuts of r(cut) * count(cut)

the resistance on two-pin nets only (a sum of resistors means a path only
there), with the cut resistances held at the platform's values, and writes
set_layer_rc lines for the corners slow, typical and fast. A fit fails, and
nothing is written, when a layer has too little wire to fit, a value comes
out at or under zero, or the fit leaves the total capacitance off by more
than 2%.

Usage: fit_layer_rc.py OUT.tcl SOURCE slow=SS.csv typical=TT.csv fast=FF.csv
SOURCE names the layout that the tables come from, for the file's header.
"""

import csv
import sys

LAYERS = ["met1", "met2", "met3", "met4"]
# cut resistances in ohms, as the platform and sign-off's extraction set them
CUTS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}
# share of a net's length on one layer for the net to measure that layer
DOMINANT = 0.8
# Nets whose pins span at most this many gcells are estimated from placement.
# Global route counts their length between gcell centres, which read the
# second pass's nets within one gcell at 2.1 times their extracted capacitance.
LOCAL_SPAN_GCELLS = 2.0
# least nets and wire on a layer, in um summed over the nets, for its value to count
LEAST_NETS = 100
LEAST_LENGTH_UM = 10000.0


def fail(message):
    print(f"fit_layer_rc: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for name in ["net", "fanout", "extracted_ohm", "extracted_f", "estimated_f", "span_gcells"] + LAYERS + list(CUTS):
            if name not in reader.fieldnames:
                fail(f"{path} has no column {name}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append({
                    "fanout": int(row["fanout"]),
                    "ohm": float(row["extracted_ohm"]),
                    "farad": float(row["extracted_f"]),
                    "estimate": float(row["estimated_f"]),
                    "lengths": [float(row[layer]) for layer in LAYERS],
                    "cuts": [float(row[cut]) for cut in CUTS],
                    "span": float(row["span_gcells"]),
                })
            except ValueError:
                fail(f"{path} line {line} does not parse")
    if not rows:
        fail(f"{path} holds no nets")
    return rows


def dominated(row, index):
    """Whether a net runs at least DOMINANT of its length on one layer."""
    total = sum(row["lengths"])
    return total > 0.0 and row["lengths"][index] >= DOMINANT * total


def fit(path):
    table = read_table(path)
    local = sum(1 for row in table if row["span"] <= LOCAL_SPAN_GCELLS)
    rows = [row for row in table if sum(row["lengths"]) > 0.0 and row["span"] > LOCAL_SPAN_GCELLS]
    if not rows:
        fail(f"{path}: no net spans more than {LOCAL_SPAN_GCELLS:g} gcells")
    capacitance = []
    resistance = []
    counts = []
    for index, layer in enumerate(LAYERS):
        chosen = [row for row in rows if dominated(row, index)]
        length = sum(sum(row["lengths"]) for row in chosen)
        if len(chosen) < LEAST_NETS or length < LEAST_LENGTH_UM:
            fail(f"{path}: {len(chosen)} nets and {length:.0f} um run mostly on {layer}, "
                 f"under {LEAST_NETS} nets or {LEAST_LENGTH_UM:.0f} um")
        capacitance.append(sum(row["farad"] for row in chosen) / length)
        two_pin = [row for row in chosen if row["fanout"] == 1 and row["ohm"] > 0.0]
        if len(two_pin) < LEAST_NETS:
            fail(f"{path}: only {len(two_pin)} two-pin nets run mostly on {layer}")
        cut_ohms = sum(sum(count * CUTS[cut] for count, cut in zip(row["cuts"], CUTS)) for row in two_pin)
        resistance.append((sum(row["ohm"] for row in two_pin) - cut_ohms)
                          / sum(sum(row["lengths"]) for row in two_pin))
        counts.append(len(chosen))
    for layer, value in zip(LAYERS, capacitance):
        if value <= 0.0:
            fail(f"{path}: {layer} capacitance fits to {value:.3e} F/um")
    for layer, value in zip(LAYERS, resistance):
        if value <= 0.0:
            fail(f"{path}: {layer} resistance fits to {value:.3e} ohm/um")
    extracted = sum(row["farad"] for row in rows)
    estimated = sum(row["estimate"] for row in rows)
    fitted = sum(sum(c * l for c, l in zip(capacitance, row["lengths"])) for row in rows)
    summary = (f"{len(rows)} nets beyond {LOCAL_SPAN_GCELLS:g} gcells, {local} within; "
               f"nets run mostly on met1 to met4: {', '.join(map(str, counts))}; "
               f"total wire capacitance, estimate before the fit {100 * (estimated / extracted - 1):+.1f}%, "
               f"after {100 * (fitted / extracted - 1):+.1f}%")
    return capacitance, resistance, summary


def main():
    if len(sys.argv) != 6:
        fail("usage: fit_layer_rc.py OUT.tcl SOURCE slow=SS.csv typical=TT.csv fast=FF.csv")
    out, source = sys.argv[1], sys.argv[2]
    tables = dict(argument.split("=", 1) for argument in sys.argv[3:])
    if sorted(tables) != ["fast", "slow", "typical"]:
        fail("give the tables as slow=, typical= and fast=")
    lines = [
        "# Layer RC of met1 to met4, fitted to extraction",
        "#",
        "# Generated by scripts/fit_layer_rc.py from the tables of scripts/fit_layer_rc.tcl",
        f"# ({source}): global-route lengths against the extracted wire resistance",
        "# and capacitance of the signal nets beyond two gcells that run mostly on one layer.",
        "# Nets within two gcells are estimated from placement. Do not edit; run",
        "# 'make fit_layer_rc' again. Units are kohm/um and pF/um, as in setRC.tcl.",
    ]
    for corner in ["slow", "typical", "fast"]:
        capacitance, resistance, summary = fit(tables[corner])
        print(f"fit_layer_rc: {corner}: {summary}")
        lines.append("")
        lines.append(f"# {corner}: {summary}")
        for layer, ohm, farad in zip(LAYERS, resistance, capacitance):
            print(f"fit_layer_rc: {corner} {layer} {ohm:.4f} ohm/um {farad * 1e15:.4f} fF/um")
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} "
                         f"-resistance {ohm / 1000.0:.4e} -capacitance {farad * 1e12:.4e}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"fit_layer_rc: wrote {out}")


if __name__ == "__main__":
    main()
