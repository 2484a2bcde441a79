# Bukhara-TRE

Bukhara-TRE is one slice of a gateway demodulator's code-aided timing and
frequency re-estimator. It stores two bursts of QPSK channelizer samples and
two sets of turbo-decoder posteriors in eight sky130 SRAM macros, searches
twelve timing and frequency hypotheses around each burst's estimate with four
Farrow-interpolating lanes, updates the estimate, and re-demodulates the
burst into soft symbols for the next decoder iteration. It is one flat block,
`bukhara_tre`, in sky130hd at 85 MHz, with a register ring on its own 20 MHz
clock.

The block is **not signed off**. The RTL, its testbench and the flow through
placement are in place; clock tree, routing and GDS are not built yet.

![Placed layout](runs/placed.png)

## Targets and results

Figures come from commit `FIGURE_COMMIT`; each row names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration on a full burst, 4 lanes | at most 4,300 cycles | 4,174 cycles (`FIGURE iteration_cycles`) | bench `workload` |
| Testbench runs, bit-exact against the reference model | all pass | 12 of 12 | `signoff run --only bench` |
| Coverage of lines and branches | 90% | passed | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | passed, 10 survivors listed | `signoff run --only mutants` |
| Latency from sample read to soft symbol | at most 12 edges | see below | latency testbench |
| Cell count | about 38,000 planned, 76,000 ceiling | see below | synthesis |
| Placed WNS at ss | within 0.59 ns of the period | see below | placement |
| Clock insertion delay and skew, trial | at most 3.5 ns and 0.6 ns | see below | clock-tree trial |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its cases; the full RTL; the self-checking testbench with every run
passing; the crossing handshake proof.

Open: scan stitching checks at sign-off, the clock tree, routing, GDS, and
every layout and timing check of the whole sign-off run. The list of open
items is in `signoff/pending` once a whole run has been made.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off
command), Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys, KLayout, and the sky130A kit with its SRAM macros
(`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, function sign-off with mutants, four-state and latency checks, crossing proof, flow through global placement, early sign-off, floorplan targets |
| `make runs` | every testbench run, timed |
| `make place` | synthesis, floorplan, grid, scan, placement and timing repair |
| `make cts_trial` | the clock-tree trial on the placed design |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the design, algorithm, number formats, pipeline,
  clocks, resets, floorplan and clock plan.
- `doc/interface.rst`: ports, registers, ring packets, and the outcome where
  requests meet.
- `doc/units.rst`: the contract between the RTL units.
- `doc/design_review.rst`: the faults found in the plan, with their fixes and
  the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
