# Bukhara-TRE

Bukhara-TRE is one slice of a gateway demodulator's code-aided timing and
frequency re-estimator. It stores two bursts of QPSK channelizer samples and
two sets of turbo-decoder posteriors in eight sky130 SRAM macros, searches
twelve timing and frequency hypotheses around each burst's estimate with four
Farrow-interpolating lanes, updates the estimate, and re-demodulates the
burst into soft symbols for the next decoder iteration. It is one flat block,
`bukhara_tre`, in sky130hd at 85 MHz, with a register ring on its own 20 MHz
clock.

The block is **signed off** at release 1.1, commit `c5f9129`: one `make
signoff` from an empty `build/` in a fresh clone at that commit (run record
"Release 1.1: one make at c5f9129 and the release run") gave **SIGNOFF
PASS** (29 checks passed, none failed), all 16 own checks passed on it, and
the make ended with status 0 in 129 minutes. `signoff run --release` on
that same build then gave **SIGNOFF PASS** (30 checks passed, none
failed, 30 minutes). The RTL is frozen, and the outline is fixed with it
(see "RTL freeze and outline" in the specification).

The main branch carries work toward a release 1.2 that is **not yet made**.
Its flow differs from release 1.1 in the placement stage (chains of
rebuffer cells removed), the post-route ECO (hold at ff taken from
sign-off's timing, rounds run to the cap and the best result taken) and
`make signoff` (the scan settle step runs as an own check). The one make
of that flow at `4d1fedd` (run record "Seventh full pass") ended with
SIGNOFF FAIL on setup at ss (-0.057 ns), because its ECO stopped after a
round that lost one endpoint. With the ECO fix at `f52bcc7`, the same
routed database, in a copy of that build, closed at +0.057 ns in a second
round, and the rest of `make signoff` on it gave SIGNOFF PASS (29 checks)
with all 17 own checks passing: hold +0.051 ns at ff, skew 0.575 ns, stage
margins -0.068, -0.278 and -0.175 ns, 122.58 mW. No make from an empty
`build/` has been run at `f52bcc7` or later, so release 1.1 stays the
signed-off release and the figures below are its figures.

| Release | Commit | Verdict | Build |
|---|---|---|---|
| 1.1 | `c5f9129` | `make signoff`: SIGNOFF PASS, own checks 16 of 16; `signoff run --release`: SIGNOFF PASS, 30 checks | one make from an empty `build/` |
| 1.0 | `e806b6d` | `signoff run --release`: SIGNOFF PASS, 30 checks | the fourth full pass, whose flow ran as two makes in one build |

To rebuild a release, check out its commit in a fresh clone, link or make
an empty `build/`, and run `make signoff` and then `signoff run
signoff/bukhara_tre.toml --release`. Release 1.0's flow was also run as
one make at `49356b1` (same flow files): SIGNOFF PASS at +0.030 ns, with
the clock-tree stage margin 15 ps past its bound (run record "Rerun of
the fourth pass's flow: one make from an empty build at 49356b1").

![Release 1.1 build by unit (the same picture as the sixth pass's): SRAMs grey, lanes and other units in colour, clock tree black, pins on the edges](runs/sixth_pass_units.png)

## Targets and results

Every row comes from the run "Release 1.1: one make at c5f9129 and the
release run": one `make signoff` from an empty `build/` in a fresh clone
at commit `c5f9129`, 8 threads, through the GDS, the whole sign-off run,
the own checks and the hand-off views (129 minutes, exit status 0). The
sixth full pass, one make at `2d5bcb5` with the same design and flow
defaults, gave every figure here as well.
Function figures come from that sign-off run (RTL of `b740d03`, unchanged
since). Paths through the SRAMs rest on their typical view and
are estimates. Earlier passes' figures are in their run records.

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
| Cell count | about 38,000 planned, ceiling 76,000 | 65,589 after synthesis, 79,296 placed | `signoff run`: size |
| Outline | 1.5:1, die 5,609,500 to 5,610,600 um2 | die 2,900.88 x 1,933.92 um (5,610,070 um2); 50.5% after routing, fill aside | `make check_floorplan`, `signoff run`: goals, placement |
| `ring_clk` pin buffer | within 50 um of its pin, locked | 23.1 um, locked | `make check_floorplan` |
| Setup WNS at ss, extracted | 0 ns | **+0.052 ns** (lane 1 Farrow `c3[3]`) | `signoff run`: slack |
| Hold at ff, extracted | 0 ns | +0.036 ns at ff, +0.109 ns at tt, both modes | `signoff run`: slack |
| Slew, capacitance, fanout | within the limits | within them | `signoff run`: electrical |
| Global-route overflow | none | none (met1 to met4 at 23.7, 21.2, 14.0, 6.3%) | `make global_route` |
| Router markers, DRC, LVS, antenna | none, clean | 0 markers, 0 DRC markers (density not checked), LVS clean, 0 antenna violations | `signoff run`: routing, drc, lvs, antenna |
| Static IR drop, feeds at the met5 strap ends | at most 3% | 0.340% (6.13 mV) | `signoff run`: ir |
| Power, workload run | recorded | 122.6 mW (SRAMs 47.9 mW, clock 19.5 mW) | `signoff run`: power |
| Clock insertion delay, every corner and mode | at most 3.5 ns | 3.192 ns worst (`clk` at ss); `ring_clk` 2.110 ns | `make check_clock_tree` |
| Clock skew, every corner and mode, flip-flops, lockup latches and SRAMs | at most 0.6 ns | 0.583 ns worst (`clk` at ss); tt 0.314, ff 0.212 ns | `make check_clock_tree` |
| Clock-pin slew at tt | at most 150 ps | 138.7 ps | `signoff run`: clocks |
| RC correlation, 500 worst endpoints | within 0.3 ns, mean under 0.1 ns | 0.228 ns worst, 0.053 ns mean, none over | `make rc_correlation`, `runs/rc_correlation.csv` |
| Stage margins against the final WNS | never more optimistic, at most 0.5 ns more pessimistic | placement -0.478, clock tree -0.242, global route -0.170 ns | `make stage_margins`, `runs/stage_margins.csv` |
| Liberty model against flat timing | within 0.010 ns | passed at ss, ff and tt | `make check_liberty` |

How the run was made: a fresh clone at `c5f9129`, `build/` linked to an
empty folder, and `make signoff` (`FLOW_THREADS=8` by default), with a CI
rehearsal beside it for its first ten minutes at low priority. `signoff
run --release` then ran on the same build. The figures are in
`runs/signoff.csv`, `runs/stage_margins.csv` and
`runs/rc_correlation.csv`, copied from that run's clone, and the
integration notes (`doc/integration.rst`) quote the same build.

## What is closed and what is open

Closed: the specification, interface, unit contracts and review table; the
reference model and its cases; the frozen RTL; the testbench on RTL and
both netlists; coverage, mutants, equivalence, crossings and structure;
the flow from an empty `build/` to GDS with the post-route ECO; setup and
hold at every corner; slew, capacitance and fanout; DRC, LVS, antennas,
routing, grid, IR drop and power; the clock tree's insertion delay, skew
and pin slew; the `ring_clk` pin buffer; RC correlation; the stage
margins; the hand-off views (`make handoff`, none committed) and their
Liberty check at ss, ff and tt; the integration notes
(`doc/integration.rst`, from the release 1.1 build); one `make signoff`
from an empty `build/` at one commit that passes sign-off and every own
check, and `signoff run --release` on that build (release 1.1).

Release 1.1 aimed at four margins beyond the limits: setup at ss of
-0.05 ns or better on the routed database before the ECO and +0.05 ns or
better at the end, a clock skew at ss of 0.55 ns or less, and every stage
margin inside its bound. Against the fifth pass, it gains 0.033 ns of
final setup at ss (+0.052 ns against +0.019 ns), and every stage margin
stays inside its 0.5 ns bound (the placement's, the widest, at
-0.478 ns), so two aims are met. Its post-route ECO routes only the nets that it
changes (121 and 42 in two rounds) and took 29 minutes on the release
build (41 on the sixth pass beside other runs), where the fifth pass spent
about two hours on a whole-block ECO route and the step after it. The
release build's make took 129 minutes on a quiet machine, against 246 for
the sixth pass beside other runs, 320 for the fifth pass beside another
flow run and 185 for the release check of `764f31a`, quiet too; these
times come from more than one machine.

Open for release 1.2, which aims at fewer cells, less area and less power
at the same sign-off figures (each an aim, measured against release 1.1):

| Aim | Release 1.1 | Best figure so far | What limits it | Run record |
|---|---|---|---|---|
| Cells after synthesis at most 55,750 | 65,597 | 49,067, but -4.975 ns at placement | the multipliers' compressor trees of the kit's adder cells are 2 to 5 ns slower than ABC's mapping, and every multiplier ends within 0.9 ns of the clock; prefix maps and Booth encoding alone move the count by 1% | "Arithmetic structure trials" |
| Cell area after routing at most 687,000 um2 | 763,348 | 762,860 (seventh pass) | the placer's buffers (74,000 um2) are the netlist's own buffering; power recovery by downsizing broke 19,360 slew limits | "Cells that the flow adds" |
| Workload power at most 110.3 mW | 122.6 (SRAMs 47.9) | 117.1 with the sequencer's CORDIC and queue clock-gated, but 0.725 ns of skew | each new gated group widens the tree's skew past 0.6 ns | "Clock gates in the sequencer" |
| Every sign-off figure kept | setup +0.052, skew 0.583 | setup +0.057, skew 0.575, placement margin 0.068 from the final, on the seventh pass with the ECO fix (a copy, not a make from an empty build) | no make from an empty build after the fix | "Seventh full pass" |

Open, and thin:

- The other two aims: setup at ss on the routed
  database before the ECO reads -0.097 ns against an aim of -0.05 ns, and
  the clock skew at ss 0.583 ns against 0.55 ns. Both are held by the
  lanes' spread over the band: a lane hangs from several clock taps, and
  the worst paths inside one lane carry -0.18 to -0.59 ns of skew at
  global route. Unit fences that gather each lane lost 1.2 ns of setup at
  placement, because the placer cannot keep its buffers inside fences (run
  record "Placement by unit"); they stay behind `UNIT_FENCES=1` and out of
  the flow.
- Two makes of one flow at 8 threads do not always repeat exactly. The
  release check of `764f31a` repeated every figure of the fifth pass,
  routed database included. The sixth pass agreed with both to the
  picosecond through global route, but its global route stage's antenna
  repair placed one diode fewer and 828 elsewhere, and from there the
  detailed route read -0.097 ns where they read -0.104 ns. The release
  build repeated the sixth pass in every stage and figure. So four makes
  of the same stages up to the detailed route gave two results, -0.104 ns
  twice and -0.097 ns twice, parting at the antenna repair. The ECO's
  rounds absorb that spread.
- The placement stage now reads 0.478 ns below the final WNS, 22 ps
  inside its 0.5 ns bound, so a final WNS that gains more than that
  without a better placement breaks the stage-margin check.
- The first ECO round's route lost 0.059 ns on one endpoint on the release
  build, 9 ps more than its 0.05 ns setup margin; the second round closed it.
- The ECO's whole-block route after a router stop (DRT-1231) and its cap
  of three rounds have not been reached in any run. Its exit on a round
  that gained nothing was reached twice (the seventh pass and the gated
  trial in "Clock gates in the sequencer"), and it is removed from
  `f52bcc7` on. The round after a lost endpoint has run once, on a copy of
  the seventh pass; the choice of the best measured database after the cap
  has not been reached in a run, and was tried by hand on release 1.1's
  round figures and once on a malformed figures file, which it rejects.
- Five mutants survive the check, which still passes; each is listed with
  the reason that no port shows it in "Surviving mutants".
- Paths through the SRAMs rest on their typical view, derated, and are
  estimates.

`signoff/pending` lists each sign-off miss with its figure, and each own
check that misses (rows that begin with `own:`); it is empty. The last run
of the present flow, the seventh pass's build with the ECO fix of
`f52bcc7` (run record "Seventh full pass"), passed sign-off and every own
check. The make from an empty build at `4d1fedd`, before that fix, missed
setup at ss (-0.057 ns), the clock skew (0.624 ns) and the placement
stage margin; those misses are closed by the fix and stand in no pending
row, since a row under which nothing fails fails the check.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, SymbiYosys,
KLayout, and the sky130A kit with its SRAM macros (`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, function sign-off with coverage and mutants, four-state and latency checks with the latency failure test, crossing proof, the layer-RC fit's failure test, flow through global placement, early sign-off, floorplan targets, the repair guard's undo check with its failure case, scan shift simulation with its failure test, the scan settle check's failure test (on the placed database: `scan_en` moved to a net with no loads, and a missing parasitics file) |
| `make runs` | every testbench run, timed |
| `make place` | synthesis, floorplan, grid, scan, placement and timing repair (about 20 minutes on 8 threads); `UNIT_FENCES=1` places the lanes and the east units in fences first, a trial that is not in the flow |
| `make final` | everything to GDS: clock tree, repair, global and detailed routing, antennas, the post-route ECO, fill and the GDS merge (about three hours on 8 threads); `ECO=0` takes the routed database as final |
| `make eco` | the post-route ECO alone, in rounds of at most `ECO_ROUNDS` (3): sign-off's parasitics check on the round's input (`-D layout=6_route`, then `7_eco_round_N`), the clock edge step, slew repair, setup repair by sizing at a 0.05 ns margin (buffers only where sizing leaves a miss) and hold repair at ff on sign-off's own hold figure, then a route of the changed nets and the tree's double-width nets; the rounds end when setup at ss, hold at ff, slew and capacitance are met or the rounds are used up, the stage then takes the best database measured, and each round writes its table to `build/flow/reports/eco_round_N` (two rounds in about 45 minutes on 6 or 8 threads) |
| `make fit_layer_rc` | fit the global-route estimate's layer RC to a routed layout's extraction (`FIT_GRT_DB`, `FIT_SPEF_DIR`) and write `flow/layer_rc.tcl` |
| `make signoff` | `make final`, then the whole `signoff run` with `--record` (`runs/signoff.csv`), the own checks (floorplan, clock tree at every corner and mode, RC correlation, stage margins, latency, scan shift, scan settle, each judged check with its failure test) and the hand-off views with their Liberty check at ss, tt and ff (about 80 minutes after `make final`) |
| `make area_power_report` | cells and area by unit and by the stage that added them, workload power by unit and class, and each clock gate's open share, from a finished build and its sign-off run (`build/reports/area_power.txt`) |
| `make scan_settle` | the settle times of `scan_en` and `test_mode` at ss on the final layout (`build/checks/scan_settle.rpt`), for the integration notes; `tests/scan_settle_fails.sh` (in CI) shows it failing |
| `make handoff`, `make check_liberty` | the hand-off views of the final layout in `build/handoff` (GDS, LEF, Liberty at ss, tt and ff, netlists, SPEFs, SDC per mode, timing reports); none is committed |
| `make unit_image` | the layout picture by unit (`build/flow/final_units.png`) |
| `make check_clock_tree`, `make rc_correlation`, `make stage_margins` | one own check on the final layout |
| `python3 scripts/integration_figures.py build` | every figure of the integration notes from a finished build, with its source file (`tests/integration_figures_fails.sh` is its failure test) |
| `python3 scripts/slack_shift.py A B` | how far each of the 500 worst setup endpoints moved between two sign-off runs' timing folders |

`build/` holds every generated file and may be a link to a cache folder.
`make ci` takes about 20 minutes on 15 cores.

## Documents

The folder `doc/` holds the specification (design, algorithm, number
formats, pipeline, clocks, resets, floorplan, clock plan, ECO and stage
margins), the integration notes for the chip team, the interface (ports,
registers, ring packets, and the outcome where requests meet), the unit
contracts, and the design review (faults found in the plan, with their
fixes and the tests that cover them). The folder `runs/` holds the table
of runs and a record of each run that decided something, and `tb/` the
testbench with the table of surviving mutants.
