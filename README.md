# Bukhara-TRE

Bukhara-TRE is one slice of a gateway demodulator's code-aided timing and
frequency re-estimator. It stores two bursts of QPSK channelizer samples and
two sets of turbo-decoder posteriors in eight sky130 SRAM macros, searches
twelve timing and frequency hypotheses around each burst's estimate with four
Farrow-interpolating lanes, updates the estimate, and re-demodulates the
burst into soft symbols for the next decoder iteration. It is one flat block,
`bukhara_tre`, in sky130hd at 85 MHz, with a register ring on its own 20 MHz
clock.

The block is **not signed off**. The whole flow runs from a clean checkout
to GDS. The first full pass's whole sign-off run gave **SIGNOFF FAIL** on
three checks (slack, clocks, electrical). The second full pass rebuilt the
clock tree for clock-pin slew, put a buffer at the `ring_clk` pin and fitted
the global-route estimate to extraction. Its whole sign-off run gave
**SIGNOFF FAIL** with 26 checks passed, slack and electrical open (setup at
ss -0.169 ns, the `ring_clk` port net 1.38 ns), and clocks failed only on
the pending row for clock-pin slew, which no longer failed (135.3 ps) and
is now removed; with the row gone that run's misses are all pending. The
ECO stage that was to mend setup stops in detailed routing. Each known miss
is listed in `signoff/pending`. The RTL is frozen, and the
outline is fixed with it (see "RTL freeze and outline" in the
specification).

![Routed layout of the second full pass](runs/second_pass_layout.png)

## Targets and results

Rows marked **(2)** come from the run "Second full pass: new clock tree,
fitted global-route RC, and the ECO trials": the layout that commit
`9948c25` builds (its flow stages are those of `d2f95bc`), timed on
sign-off's own extraction of it (its parasitics check), with the flow's and
own checks' reports, and judged by `make signoff` (`signoff run` at commit
`cdd29a3`, the same configuration as `9948c25`). The other layout and sign-off rows come from the run
"First full pass to GDS and the whole sign-off run": the layout of commit
`5a29b48`, judged by `signoff run` at commit `83a4c1a`. Function figures
come from that sign-off run (RTL of `b740d03`, unchanged since). Paths
through the SRAMs rest on their typical view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration on a full burst, 4 lanes | at most 4,300 cycles | 4,174 cycles | bench run `workload`, `FIGURE iteration_cycles` |
| Testbench, bit-exact against the reference model | every run passes | 12 of 12, on RTL, synthesized and final netlists | `signoff run`: bench, gatesim |
| Coverage of lines and branches | 90% | 98.0% lines, 96.1% branches | `signoff run`: coverage |
| Mutants caught | 26 of 30 and 14 of 20 | passed; survivors in "Surviving mutants" | `signoff run`: mutants |
| Equivalence, final netlist against synthesis and RTL | proved | passed | `signoff run`: equiv, rtl |
| Latency from sample read to soft symbol | at most 12 edges | 12 edges for every symbol | `make latency` |
| No control output unknown after reset | none | none | `make xcheck` |
| Scan chains | 8; chains 1 to 7 within 10% | 302 flops on `ring_clk`, 7 x 1,092 on `clk`, 28 lockup latches; every chain shifts a pattern through on the final netlist | `make scan_sim` |
| Cell count | about 38,000 planned, ceiling 76,000 | 65,597 after synthesis | `signoff run`: size |
| Outline | 1.5:1, 46% starting utilization | die 2,900.88 x 1,933.92 um (5,610,070 um2), core 2,868.10 x 1,912.16 um (5,484,266 um2); 50.6% after routing, fill aside | `make check_floorplan`, `signoff run`: placement |
| Setup WNS at ss, extracted | 0 ns | **(2) -0.169 ns**, 11 of 19,771 endpoints, TNS -0.827 ns (first pass -0.211 ns) | `signoff run`: slack |
| Hold at ff, extracted | 0 ns | (2) +0.050 ns at ff, +0.093 ns at tt, in both modes | `signoff run`: slack |
| Global-route overflow | none | (2) none on met1 to met4 (23.8, 21.5, 14.1, 6.2%) | `make global_route` |
| Router markers | none | (2) 0 | `signoff run`: routing |
| DRC | no marker | (2) 0 markers (density not checked) | `signoff run`: drc |
| LVS | clean | (2) clean, 11 of 11 items | `signoff run`: lvs |
| Antenna | none | (2) 0 violations | `signoff run`: antenna |
| Static IR drop, feeds at the met5 strap ends, 4 mW per SRAM | at most 3% | (2) 0.344% (6.18 mV), 142 feed points on each rail | `signoff run`: ir |
| Power, workload run | recorded | (2) 123.2 mW (SRAMs 47.9 mW, clock 20.0 mW) over a 280.9 us workload | `signoff run`: power |
| Clock insertion delay, every corner and mode | at most 3.5 ns | (2) 3.296 ns worst over 3 corners, 2 modes and both clocks, extracted (first pass 3.219 ns) | `make check_clock_tree` |
| Clock skew, every corner and mode | at most 0.6 ns | (2) 0.526 ns worst over 3 corners, 2 modes and both clocks (first pass 0.540 ns) | `make check_clock_tree` |
| Clock-pin slew at tt | at most 150 ps | (2) 135.3 ps worst (first pass 314.8 ps) | `signoff run`: clocks |
| Slew at every pin | at most 0.75 ns | **(2) 1.381 ns** at ss, 0.838 ns at tt, on the `ring_clk` port net (its pin buffer stood 962 um from the pin); nothing else over | `signoff run`: electrical |
| RC correlation, 500 worst endpoints | within 0.3 ns, mean under 0.1 ns | **(2) 0.584 ns** worst, 2 endpoints over, 0.087 ns mean (first pass 1.153 and 0.622 ns) | `make rc_correlation`, `runs/rc_correlation.csv` |
| Stage margins against the final WNS | never more optimistic, at most 0.5 ns more pessimistic | (2), from the stage reports: placement -0.186 ns, clock tree **+0.064 ns**, global route **+0.003 ns**; first pass by `make stage_margins`: -0.145, **+0.069**, -0.464 ns | `make stage_margins`, `runs/stage_margins.csv` (first pass) |

## What is closed and what is open

Closed: the specification, interface, unit contracts and review table; the
reference model and its cases; the full RTL, now frozen; the self-checking
testbench, passing on the RTL and on both netlists; coverage, mutants,
equivalence, crossings and structure; the floorplan, grid, scan, placement,
clock tree, global and detailed routing stages; GDS; routing, antenna,
grid, placement and macro checks (first pass); the global-route layer RC
fitted to extraction (global-route WNS within 0.003 ns of the extracted one
on the second pass).

Open, by class:

- Timing: on the second pass setup misses at ss by 0.169 ns (TNS
  -0.827 ns) on sign-off's extraction of the routed layout; hold meets
  (+0.050 ns at ff). The ECO stage (`flow/eco.tcl`, `make eco`) repairs it
  to +0.034 ns on that extraction with 28 resized cells, but its detailed
  route stops with DRT-1231 (no access point on `RESET_B` of
  `u_sequencer/half_freq[5]`) in every round tried, so `make final` takes
  the routed database as final (`ECO=0`). The next step is the sign-off
  notes' remedy: drop the wires of the stopped pin's own net and route
  again.
- Electrical: the `ring_clk` port net reaches 1.38 ns of slew at ss on the
  second pass, because the pin buffer that the tree stage places beside the
  pin ends 962 um away in the routed database; which step moves it was not
  found. The ECO stage moves it back, but does not finish.
- Clock: closed on the second pass: clock-pin slew at tt 135.3 ps, and
  the own clock-tree check passes (insertion at most 3.296 ns, skew at most
  0.526 ns). Sign-off's own clock-skew figure reads 0.601 ns; sign-off
  sets no limit on it, and the specification's 0.6 ns is judged by the own
  check, whose skew counts each clock's registers and macros.
- Correlation and margins: on the second pass the global-route estimate
  has a mean error of 0.087 ns, but two CORDIC endpoints differ by 0.584
  and 0.380 ns (limit 0.3 ns); the clock tree stage (-0.105 ns) and the
  global route stage (-0.166 ns) read more optimistic than the final
  -0.169 ns, by 0.064 and 0.003 ns. The layer RC was fitted on the first
  pass's layout (`runs/layer_rc_fit.rst`).
- The sign-off run on the second pass was not run again after the clocks
  row was taken out of `signoff/pending`, so its OPEN verdict is expected,
  not seen. `runs/signoff.csv` holds that run's figures.
- Five mutants survive the check, which still passes; each is listed with
  the reason that no port shows it in "Surviving mutants".
- The own checks that need a tree or routes (clock tree, correlation,
  stage margins and their failure tests) run in `make signoff`, not in
  `make ci`, which stops at global placement.

`signoff/pending` lists each sign-off miss with its figure.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys, KLayout, and the sky130A kit with its SRAM macros
(`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, function sign-off with coverage and mutants, four-state and latency checks with the latency failure test, crossing proof, the layer-RC fit's failure test, flow through global placement, early sign-off, floorplan targets, scan shift simulation |
| `make runs` | every testbench run, timed |
| `make place` | synthesis, floorplan, grid, scan, placement and timing repair (about 40 minutes on 8 threads) |
| `make final` | everything to GDS: clock tree, repair, global and detailed routing, antennas, fill and the GDS merge (about three hours on 8 threads); with `ECO=1`, the final database comes from the ECO stage (see "What is closed and what is open") |
| `make eco` | the ECO stage alone: sign-off's parasitics check on the routed database (`-D layout=6_route`), then slew, setup and hold repair and an incremental route; it stops at present in detailed routing (DRT-1231) |
| `make fit_layer_rc` | fit the global-route estimate's layer RC to a routed layout's extraction (`FIT_GRT_DB`, `FIT_SPEF_DIR`) and write `flow/layer_rc.tcl` |
| `make signoff` | `make final`, then the whole `signoff run` with `--record` (`runs/signoff.csv`) and the own checks: floorplan, clock tree at every corner and mode, RC correlation, stage margins, latency and scan shift, each with its failure test |
| `make check_clock_tree`, `make rc_correlation`, `make stage_margins` | one own check on the final layout |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

The folder `doc/` holds the specification (design, algorithm, number
formats, pipeline, clocks, resets, floorplan and clock plan), the interface
(ports, registers, ring packets, and the outcome where requests meet), the
unit contracts, and the design review (faults found in the plan, with their
fixes and the tests that cover them). The folder `runs/` holds the table of
runs and a record of each run that decided something, and `tb/` the
testbench with the table of surviving mutants.
