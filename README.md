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
placement are in place, with trials of the clock tree and of global routing
on the placed design. Detailed routing, GDS and the whole sign-off run are
not built yet.

![Placed layout](runs/placed.png)

## Targets and results

Figures come from commit `7636644` (RTL of `b740d03`); each row names the
run that made it. Layout figures are at the slow corner with placement
parasitics, rest on the SRAMs' typical view, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration on a full burst, 4 lanes | at most 4,300 cycles | 4,174 cycles | bench run `workload`, `FIGURE iteration_cycles` |
| Testbench, bit-exact against the reference model | every run passes | 12 of 12 | `signoff run --only bench` |
| Coverage of lines and branches | 90% | passed | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | passed; survivors in "Surviving mutants" | `signoff run --only mutants` |
| Latency from sample read to soft symbol | at most 12 edges | 12 edges for every symbol | `make latency` |
| No control output unknown after reset | none | none | `make xcheck` |
| Scan chains | 8; chains 1 to 7 within 10% | 302 flops on `ring_clk`, 7 x 1,092 on `clk`, 28 lockup latches; every chain shifts a pattern through | "Scan shift simulation" |
| Cell count | about 38,000 planned, ceiling 76,000 | 65,597 | `make synth`, "Placement after the RTL timing fixes" |
| Placed WNS at ss | within 0.59 ns of the period | -0.355 ns, TNS -1.446 ns | "Placement after the RTL timing fixes" |
| Outline | 1.5:1, 46% starting utilization | die 2,900.88 x 1,933.92 um, core 2,868.10 x 1,912.16 um, 49.7% placed | floorplan check |
| Clock insertion delay, trial | at most 3.5 ns | 2.927 to 3.682 ns at ss (**missed**), 1.261 to 1.586 ns at ff | "Clock tree trial with sixteen taps", trial 2 |
| Clock skew, trial | at most 0.6 ns | 0.756 ns at ss (**missed**), 0.325 ns at ff | "Clock tree trial with sixteen taps", trial 2 |

## What is closed and what is open

Closed: the specification, interface, unit contracts and review table; the
reference model and its cases; the full RTL at full size; the self-checking
testbench with every run passing from zero, all-ones and random starts; the
latency and four-state checks; the crossing handshake proof; the
constraints for both modes, which pass the early sign-off on the placed
database; the floorplan, grid, scan and placement stages, with placed WNS
within 5% of the period.

Open:

- The clock tree misses its insertion delay and skew limits at the slow
  corner in the trial, by 0.18 ns and 0.16 ns. The latest registers sit
  behind clock-gate copies; the fast corner meets both limits.
- A trial of repair after the tree and global route ("Repair after the
  clock tree, and global route") routes globally with no overflow on met1 to met4 and meets hold at
  ff (+0.073 ns), but setup misses at ss (-1.397 ns in the `clk` group, with
  the flow mode's own scan-enable paths at -3.0 ns), and 660 pins exceed the
  slew limit, since nothing repairs on global-route parasitics yet.
- Detailed routing, fill, GDS, extraction, the RC correlation and stage
  margin tables, IR drop, the `make signoff` target and the whole sign-off
  run.
- Five mutants survive the check, which still passes; each is listed with the reason that no port shows it in "Surviving mutants".
- Gate-level simulation and equivalence have not been run.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off
command), Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys, KLayout, and the sky130A kit with its SRAM macros
(`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, function sign-off with coverage and mutants, four-state and latency checks, crossing proof, flow through global placement, early sign-off, floorplan targets, scan shift simulation |
| `make runs` | every testbench run, timed |
| `make place` | synthesis, floorplan, grid, scan, placement and timing repair (about 40 minutes on 6 threads) |
| `make cts_trial` | the clock-tree trial on the placed design |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

The folder `doc/` holds the specification (design, algorithm, number
formats, pipeline, clocks, resets, floorplan and clock plan), the interface
(ports, registers, ring packets, and the outcome where requests meet), the
unit contracts, and the design review (faults found in the plan, with their
fixes and the tests that cover them). The folder `runs/` holds the table of
runs and a record of each run that decided something, and `tb/` the
testbench with the table of surviving mutants.
