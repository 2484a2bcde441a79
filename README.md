# Bukhara-TRE

Bukhara-TRE is one slice of a gateway demodulator's code-aided timing and
frequency re-estimator. It stores two bursts of QPSK channelizer samples and
two sets of turbo-decoder posteriors in eight sky130 SRAM macros, searches
twelve timing and frequency hypotheses around each burst's estimate with four
Farrow-interpolating lanes, updates the estimate, and re-demodulates the
burst into soft symbols for the next decoder iteration. It is one flat block,
`bukhara_tre`, in sky130hd at 85 MHz, with a register ring on its own 20 MHz
clock.

The block is **not signed off**. Its last whole sign-off run, on the third
full pass with the ECO stage, gave **SIGNOFF FAIL** with 27 checks passed:
setup at ss misses by 0.132 ns on one endpoint (open, in `signoff/pending`),
and the electrical check failed only on a pending row for slew under which
nothing fails any more, which is now removed. Of the own checks, 15 passed
and the stage-margin check failed. The RTL is frozen, and the outline is
fixed with it (see "RTL freeze and outline" in the specification).

![Third full pass by unit: SRAMs grey, lanes and other units in colour, clock tree black, pins on the edges](runs/third_pass_units.png)

## Targets and results

Every row comes from the run "Third full pass: stage margins, the
ring_clk buffer, local nets and the ECO", with the ECO stage: the flow
stages of commit `36f5f83` up to detailed routing, and the ECO stage,
`make signoff` and the own checks at commit `100870c`, on the same build.
Function figures come from that sign-off run (RTL of `b740d03`, unchanged
since). Paths through the SRAMs rest on their typical view and are
estimates. Earlier passes' figures are in their run records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration on a full burst, 4 lanes | at most 4,300 cycles | 4,174 cycles | `signoff run`: bench, `FIGURE iteration_cycles` |
| Testbench, bit-exact against the reference model | every run passes | 12 of 12, on RTL, synthesized and final netlists | `signoff run`: bench, gatesim |
| Coverage of lines and branches | 90% | 99.2% lines, 98.3% branches (sign-off's count) | `signoff run`: coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 96.7% of all, 80.0% of control mutants; survivors in "Surviving mutants" | `signoff run`: mutants |
| Equivalence, final netlist against synthesis and RTL | proved | passed | `signoff run`: equiv, rtl |
| Latency from sample read to soft symbol | at most 12 edges | 12 edges for every symbol | `make latency` |
| No control output unknown after reset | none | none | `make xcheck` (CI) |
| Scan chains | 8; chains 1 to 7 within 10% | 302 flops on `ring_clk`, 7 x 1,092 on `clk`, 28 lockup latches; every chain shifts a pattern through on the final netlist | `make scan_sim` |
| Cell count | about 38,000 planned, ceiling 76,000 | 65,589 after synthesis, 79,314 placed | `signoff run`: size |
| Outline | 1.5:1, die 5,609,500 to 5,610,600 um2 | die 2,900.88 x 1,933.92 um (5,610,070 um2); 50.5% after routing, fill aside | `make check_floorplan`, `signoff run`: goals, placement |
| `ring_clk` pin buffer | within 50 um of its pin, locked | locked, within 50 um | `make check_floorplan` |
| Setup WNS at ss, extracted | 0 ns | **-0.132 ns**, 1 of 19,737 endpoints | `signoff run`: slack |
| Hold at ff, extracted | 0 ns | +0.041 ns at ff, +0.105 ns at tt, both modes | `signoff run`: slack |
| Slew, capacitance, fanout | within the limits | within them (the `ring_clk` port net too) | `signoff run`: electrical |
| Global-route overflow | none | none (met1 to met4 at 23.7, 21.2, 14.0, 6.3%) | `make global_route` |
| Router markers, DRC, LVS, antenna | none, clean | 0 markers, 0 DRC markers (density not checked), LVS clean, 0 antenna violations | `signoff run`: routing, drc, lvs, antenna |
| Static IR drop, feeds at the met5 strap ends | at most 3% | 0.341% (6.13 mV) | `signoff run`: ir |
| Power, workload run | recorded | 122.6 mW (SRAMs 47.9 mW, clock 19.5 mW) | `signoff run`: power |
| Clock insertion delay, every corner and mode | at most 3.5 ns | 3.194 ns worst (`clk` at ss); `ring_clk` 2.086 ns | `make check_clock_tree` |
| Clock skew, every corner and mode, flip-flops, lockup latches and SRAMs | at most 0.6 ns | 0.585 ns worst (`clk` at ss); tt 0.33, ff 0.22 ns | `make check_clock_tree` |
| Clock-pin slew at tt | at most 150 ps | 137.7 ps | `signoff run`: clocks |
| RC correlation, 500 worst endpoints | within 0.3 ns, mean under 0.1 ns | 0.233 ns worst, 0.055 ns mean, none over | `make rc_correlation`, `runs/rc_correlation.csv` |
| Stage margins against the final WNS | never more optimistic, at most 0.5 ns more pessimistic | placement -0.294, clock tree -0.354, **global route +0.010 ns** | `make stage_margins`, `runs/stage_margins.csv` |
| Liberty model against flat timing | within 0.010 ns | passed at ss and ff | `make check_liberty` |

## What is closed and what is open

Closed: the specification, interface, unit contracts and review table; the
reference model and its cases; the frozen RTL; the testbench on RTL and
both netlists; coverage, mutants, equivalence, crossings and structure;
the flow from an empty `build/` to GDS with the ECO stage; DRC, LVS,
antennas, routing, grid, IR drop and power; clock-pin slew; the `ring_clk`
port net (its buffer is locked beside the pin); the own clock-tree check;
RC correlation (fitted on the second pass, judged on the third); the
hand-off views (`make handoff`) and their Liberty check; the integration
notes (`doc/integration.rst`).

Open:

- Setup at ss: -0.132 ns on one lane-2 correlator carry. The ECO's clock
  edge step had enlarged the capture flop's leaf inverter and moved its
  clock 0.156 ns earlier; the step no longer does that. A trial of the ECO
  at the present commit repaired only to -0.051 ns, because its setup
  repair with buffers stopped (RSZ-0074); that trial's route is void (see
  the run record). Run once more on its own, the ECO of commit `6083044` (the present flow) gave
  setup -0.026 ns at ss on 2 endpoints in sign-off's parasitics, timing
  and electrical checks; the whole sign-off run and the own checks were
  not run on that result.
- The flow's stage rules passed on the exit status of the `grep` that
  printed each stage's lines, so a failed stage could go unnoticed; they
  now pass on the stage's own status. The third pass's stages all wrote
  their databases and logs without error.
- Stage margins: the global-route stage reads 0.010 ns more optimistic than
  the final WNS with its 0.05 ns margin; on this pass it read 0.094 ns
  optimistic against the routed database.
- Clock skew holds 15 ps inside its limit at ss, and the lanes spread over
  the band, so their registers hang from several taps.
- The clock-tree repair's resize step lost 0.2 ns of WNS on this pass.
- The run was made in two steps: the flow through detailed routing at
  `36f5f83`, then, after the ECO stage was found to leave tree nets open,
  the rest at `100870c` on the same `build/`. No stage input before the ECO
  differs between the two commits.
- Release 1.0 has not been made: the block is not signed off.
- Five mutants survive the check, which still passes; each is listed with
  the reason that no port shows it in "Surviving mutants".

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
| `make final` | everything to GDS: clock tree, repair, global and detailed routing, antennas, the ECO stage, fill and the GDS merge (about four hours on 8 threads); `ECO=0` takes the routed database as final |
| `make eco` | the ECO stage alone: sign-off's parasitics check on the routed database (`-D layout=6_route`), the clock edge step, slew, setup and hold repair, then a fresh route of the whole block from the kept guides (about an hour) |
| `make fit_layer_rc` | fit the global-route estimate's layer RC to a routed layout's extraction (`FIT_GRT_DB`, `FIT_SPEF_DIR`) and write `flow/layer_rc.tcl` |
| `make signoff` | `make final`, then the whole `signoff run` with `--record` (`runs/signoff.csv`), the own checks (floorplan, clock tree at every corner and mode, RC correlation, stage margins, latency, scan shift, each with its failure test) and the hand-off views with their Liberty check (about two hours after `make final`) |
| `make handoff`, `make check_liberty` | the hand-off views of the final layout in `build/handoff`, and the Liberty models against flat timing |
| `make unit_image` | the layout picture by unit (`build/flow/final_units.png`) |
| `make check_clock_tree`, `make rc_correlation`, `make stage_margins` | one own check on the final layout |

`build/` holds every generated file and may be a link to a cache folder.
`make ci` takes about 20 minutes on 15 cores.

## Documents

The folder `doc/` holds the specification (design, algorithm, number
formats, pipeline, clocks, resets, floorplan, clock plan and stage margins),
the integration notes for the chip team, the interface
(ports, registers, ring packets, and the outcome where requests meet), the
unit contracts, and the design review (faults found in the plan, with their
fixes and the tests that cover them). The folder `runs/` holds the table of
runs and a record of each run that decided something, and `tb/` the
testbench with the table of surviving mutants.
