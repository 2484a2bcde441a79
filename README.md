# Bukhara-TRE

Bukhara-TRE is one slice of a gateway demodulator's code-aided timing and
frequency re-estimator. It stores two bursts of QPSK channelizer samples and
two sets of turbo-decoder posteriors in eight sky130 SRAM macros, searches
twelve timing and frequency hypotheses around each burst's estimate with four
Farrow-interpolating lanes, updates the estimate, and re-demodulates the
burst into soft symbols for the next decoder iteration. It is one flat block,
`bukhara_tre`, in sky130hd at 85 MHz, with a register ring on its own 20 MHz
clock.

The block is at **release 1.4**, commit `23648f6`: release 1.3's design
(a base layout with 1,344 spare cells, and ECO 1, the register `CONTROL` at
0x04 whose bit 0 `HOLD_ESTIMATES` leaves a bank's estimate unchanged, made
on that base in the metal layers alone), with ECO 1's binding as fixed in
`b0a6fc4`, a testbench that judges the ports of a domain in reset from the
second clock edge at reset level, and documents that state an iteration's
end, waiting beats in the skid buffers and six rules as the design holds
them. One `make signoff` from an empty `build/` at `23648f6` gave
**SIGNOFF PASS** for the base `bukhara_tre` (29 checks) and for ECO 1
`bukhara_tre_eco1` (30 checks) with every own check, and `signoff run
--release` on that build gave **SIGNOFF PASS** for both (30 and 31
checks); see "Release 1.4" below and run record "Release 1.4: one make
from an empty build at 23648f6, reset checks from the second edge". The
RTL is frozen at `c3f9891`, and the outline with it (see "RTL freeze and
outline" in the specification). Releases 1.2 (`832d2f4`) and 1.3
(`250747f`) stay buildable from their own commits.

Release 1.2 keeps release 1.1's design and changes its flow in three
places: the placement stage removes chains of rebuffer cells, the
post-route ECO takes hold at ff from sign-off's timing and runs its rounds
until clean or three are used and then takes the best result, and `make
signoff` measures the scan settle times as an own check. It keeps every
sign-off figure of release 1.1 and gains a little on several (setup +0.057
against +0.052 ns, hold +0.051 against +0.036 ns, skew 0.575 against
0.583 ns, the placement stage margin -0.068 against -0.478 ns). It was
meant to recover area and power too, and does not: its aims of 15% fewer
cells, 10% less area and 10% less power are unmet (see "Release 1.2
against release 1.1" below).

| Release | Commit | Verdict | Build |
|---|---|---|---|
| 1.4 | `23648f6` | base: `make signoff` SIGNOFF PASS (29 checks), own checks 18 of 18, `--release` SIGNOFF PASS (30 checks); ECO 1: `make signoff` SIGNOFF PASS (30 checks), own checks 11 of 11, `--release` SIGNOFF PASS (31 checks) | one make from an empty `build/` |
| 1.3 | `250747f` | base: `make signoff` SIGNOFF PASS, own checks 17 of 17, `--release` SIGNOFF PASS (30 checks); ECO 1: `make signoff` SIGNOFF PASS (30 checks), own checks 11 of 11, `--release` SIGNOFF PASS (31 checks) | the base's layout stages from a make at `11f8b80` in an empty `build/`, the rest from `make signoff` at `250747f` in that build; one make from an empty `build/` of the same files (at `70e18cf`): base PASS, ECO 1 FAIL on slew, fixed in `b0a6fc4` (see "Rebuild of release 1.3") |
| 1.2 | `832d2f4` | `make signoff`: SIGNOFF PASS, own checks 17 of 17; `signoff run --release`: SIGNOFF PASS, 30 checks | one make from an empty `build/` |
| 1.1 | `c5f9129` | `make signoff`: SIGNOFF PASS, own checks 16 of 16; `signoff run --release`: SIGNOFF PASS, 30 checks | one make from an empty `build/` |
| 1.0 | `e806b6d` | `signoff run --release`: SIGNOFF PASS, 30 checks | the fourth full pass, whose flow ran as two makes in one build |

To rebuild a release, check out its commit in a fresh clone, link or make
an empty `build/`, and run `make signoff` and then `signoff run
signoff/bukhara_tre.toml --release` (for releases 1.3 and 1.4 also `signoff
run signoff/bukhara_tre_eco1.toml --release`, once the make's ECO 1
sign-off run has written its row; give each `--release` run its own
`--out`, such as `build/signoff_release/bukhara_tre`). Release 1.4 was
built exactly so. Release 1.3's build was not one make (see "Release 1.3"
below): a make from an empty `build/` at its files (`70e18cf`) failed ECO
1's sign-off on slew, which `b0a6fc4` fixes; release 1.4's make of the
same base stages passed. Release 1.0's flow was also run as
one make at `49356b1` (same flow files): SIGNOFF PASS at +0.030 ns, with
the clock-tree stage margin 15 ps past its bound (run record "Rerun of
the fourth pass's flow: one make from an empty build at 49356b1").


## Release 1.4: one make from an empty build, reset checks from the second edge

Run record "Release 1.4: one make from an empty build at 23648f6, reset
checks from the second edge". One `make signoff` from an empty `build/` in
a fresh clone at `23648f6` (8 threads, 07:27 to 12:21 UTC, status
0) built the base, signed it off with its own checks and hand-off
views, built ECO 1 on its final database, and signed off ECO 1 with its
own checks. The base repeated release 1.3's build at every stage that
gives a figure (global route, the detailed route's antenna rounds 24, 2
and 0, the post-route ECO's two rounds of 22 and 2 cells, and every
sign-off and own-check figure below).

| Configuration | `make signoff` at `23648f6` | `signoff run --release` | Figures |
|---|---|---|---|
| `bukhara_tre` | **SIGNOFF PASS**, 29 checks; own checks 18 of 18 | **SIGNOFF PASS**, 30 checks (46 minutes) | setup +0.013 ns at ss (lane 0 derotator `i_cosine[18]`), hold +0.054 ns at ff, skew 0.598 ns, insertion 3.204 ns, stage margins -0.023, -0.235, -0.130 ns, RC correlation 0.196 / 0.057 ns, 775,631 um2, 122.6 mW |
| `bukhara_tre_eco1` | **SIGNOFF PASS**, 30 checks; own checks 11 of 11 | **SIGNOFF PASS**, 31 checks (46 minutes) | setup +0.011 ns, hold +0.054 ns; frozen: no cell added, removed, resized or moved, ports, pins, outline, placement, base layers and clock tree kept; 116 nets rerouted (goal 200); 36 spares used (22 bound, 6 repeaters, 2 re-drive buffers, 6 diodes); skew 0.591 ns, insertion 3.202 ns (own check); 122.62 mW |

The testbench's check of a domain in reset now starts at the second clock
edge at reset level (it started at the fourth), in the base's bench and in
ECO 1's patched bench; the bench on RTL, gate simulation on the
synthesized and final netlists of both configurations, and the base's
bench on ECO 1's netlist all pass with it. `tests/reset_check_fails.sh`
(in CI and among the make's own checks) shows it failing: on a reset
synchronizer whose flops take the reset as data, so that each domain
enters reset two edges late, the `resets`, `core_reset_midburst` and
`ring` runs fail with the reset check's message; with the earlier check
from the fourth edge the same three runs pass.

![Release 1.4 base by unit: spare groups magenta, SRAMs grey, clock tree black](runs/release_1_4_units.png)

![ECO 1 on the release 1.4 base: its routed nets red, spare groups magenta](runs/release_1_4_eco1_nets.png)

## Release 1.3: spare cells and ECO 1

Release 1.3 is the block with spare cells in its base layers and its first
functional change, ECO 1 (the register `CONTROL` at 0x04, whose bit 0
`HOLD_ESTIMATES` leaves the bank's estimate unchanged), made on that base
in the metal layers alone. Its build is run record "Release 1.3: the base
with spares, ECO 1, and the release runs".

How it was built. One `make signoff` from an empty `build/` in a fresh
clone at `11f8b80` (8 threads) built the base with spares through its
final GDS in 117 minutes; it was stopped as its sign-off step began,
because trials on other bases beside it had found faults of the
ECO's binding (antenna, slew, clock-pin slew and crossing names, all in the
ECO's own files). `make signoff` then ran at `250747f` in that same build.
Between the two commits only the ECO's patch cell file, binding points and
binding script, the ECO's sign-off configuration and documents changed,
so every base stage found its inputs unchanged by content and was kept,
and the make ran the base's sign-off, its own checks, ECO 1's build,
ECO 1's sign-off and its own checks. This is not one make from an empty
`build/` at one commit, which a release build is meant to be; a make from an empty
`build/` at `250747f` has not run (two makes of one flow at 8 threads do
not always repeat exactly, see "Open, and thin").

| Configuration | `make signoff` at `250747f` | `signoff run --release` | Figures |
|---|---|---|---|
| `bukhara_tre` (base with spares) | **SIGNOFF PASS**, 29 checks; own checks 17 of 17 | **SIGNOFF PASS**, 30 checks (32 minutes) | setup +0.013 ns at ss, hold +0.054 ns at ff, skew 0.598 ns, insertion 3.204 ns, stage margins -0.023, -0.235, -0.130 ns, RC correlation 0.196 / 0.057 ns, 775,631 um2, 122.60 mW |
| `bukhara_tre_eco1` (ECO 1 on that base) | **SIGNOFF PASS**, 30 checks; own checks 11 of 11 | **SIGNOFF PASS**, 31 checks (33 minutes) | setup +0.011 ns, hold +0.055 ns; frozen: no cell added, removed, resized or moved, ports, pins, outline, placement, base layers and clock tree kept (3 listed sinks added); 123 nets rerouted (goal 200); skew 0.591 ns, insertion 3.203 ns; 122.62 mW |

ECO 1 used 36 spares: 22 bound to the patch's cells (3 flops, 18 gates
and the update's drive buffer; 12 of them in the read-data group 4, 2 by
the fetch and 8 by the sequencer and the winner's grid), 6 repeaters, 2 buffers that re-drive base nets, and 6 diodes;
the route of its 68 touched nets and the 28 double-width clock nets was
clean of antenna violations at its first check. The three new flops
joined the scan chains, and the scan shift simulation passes on the ECO's
netlist.

The spare plan was changed twice on the way (the second diode a group,
and the read-data tile's group at the read-data registers), and ECO 1's
binding several times; each change and the trial that called for it is
in the run records "Base with spare cells" and "ECO 1 trial".

![Release 1.3 base by unit: spare groups magenta, SRAMs grey, clock tree black](runs/release_1_3_units.png)

![ECO 1 on the release 1.3 base: its routed nets red, spare groups magenta](runs/release_1_3_eco1_nets.png)

### Rebuild of release 1.3

Run record "Release 1.3 rebuild: one make from an empty build at 70e18cf,
and ECO 1 at b0a6fc4". One `make signoff` from an empty `build/` in a
fresh clone at `70e18cf` (8 threads; 246 minutes, status 2) repeated the
release build exactly up to global routing; its detailed route differed
(31 antenna violations after the first route, against 24), and so did
every figure after it.

| Configuration | Make at `70e18cf` | `signoff run --release` | Figures |
|---|---|---|---|
| `bukhara_tre` | **SIGNOFF PASS**, 29 checks; own checks 17 of 17 | **SIGNOFF PASS**, 30 checks | setup +0.005 ns at ss (the same endpoint), hold +0.049 ns at ff, skew 0.583 ns, insertion 3.189 ns, stage margins -0.015, -0.227, -0.122 ns, RC correlation 0.206 / 0.056 ns, 775,680 um2, 122.61 mW |
| `bukhara_tre_eco1` | **SIGNOFF FAIL**, electrical: `spare_g04_buf_8_0/A` and `place19730/X` at 0.788 ns (limit 0.75 ns) at ss; 29 other checks passed; own checks 11 of 11 | not run | setup +0.004 ns, hold +0.049 ns |

The failing cone is the hold word's load enable: a placer `buf_1` drove
the 160 um wire to the spare `buf_8` that re-drives its net (no spare
buffer lies within 138 um of it); on the release build the same wire
stayed under the limit. `b0a6fc4` changes the binding: where a re-driven
base net's driver is itself a buffer, the spare reads that buffer's input
net (here from a `nor2b_4` 35 um away) and drives only the far spare loads.
On a copy of the make's base (platform and flow copied, every base stage
kept by content), `make eco1` and ECO 1's sign-off at `b0a6fc4` gave:

| Configuration | At `b0a6fc4` on the `70e18cf` base | `signoff run --release` | Figures |
|---|---|---|---|
| `bukhara_tre_eco1` | **SIGNOFF PASS**, 30 checks; own checks 11 of 11 | **SIGNOFF PASS**, 31 checks | setup +0.015 ns, hold +0.049 ns; frozen passes with the metal-only keep set, 0 cells added, removed, resized or moved, 138 nets rerouted (goal 200); skew 0.575 ns, insertion 3.186 ns; 122.63 mW |

This is not one make from an empty `build/` at one commit; release
1.4's make at `23648f6` is (see "Release 1.4").

![ECO 1 at b0a6fc4 on the rebuilt base: its routed nets red, spare groups magenta](runs/release_1_3_rebuild_eco1_nets.png)

## Targets and results

This table is release 1.2's; the figures of releases 1.3 and 1.4 are in
their tables above and in their run records. Every row comes from the run
"Release 1.2: one make at 832d2f4 and the release run": one `make signoff` from an empty `build/` in a fresh clone
at commit `832d2f4`, 8 threads, through the GDS, the whole sign-off run,
the own checks and the hand-off views (150 minutes, exit status 0). The
seventh full pass's build with the ECO fix gave every figure here as well.
Function figures come from that sign-off run (RTL of `b740d03`, unchanged
since). Paths through the SRAMs rest on their typical view and
are estimates. Earlier passes' and releases' figures are in their run
records.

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
| Cell count | about 38,000 first planned, corrected to 65,597 in the specification (8 of them SRAMs); ceiling 76,000 | 65,589 after synthesis, 79,209 placed | `signoff run`: size |
| Outline | 1.5:1, die 5,609,500 to 5,610,600 um2 | die 2,900.88 x 1,933.92 um (5,610,070 um2); 50.5% after routing, fill aside | `make check_floorplan`, `signoff run`: goals, placement |
| `ring_clk` pin buffer | within 50 um of its pin, locked | 23.1 um, locked | `make check_floorplan` |
| Setup WNS at ss, extracted | 0 ns | **+0.057 ns** (lane 0 correlator `q_q[18]`) | `signoff run`: slack |
| Hold at ff, extracted | 0 ns | +0.051 ns at ff, +0.136 ns at tt, both modes | `signoff run`: slack |
| Slew, capacitance, fanout | within the limits | within them | `signoff run`: electrical |
| Global-route overflow | none | none (met1 to met4 at 23.7, 21.2, 14.0, 6.3%) | `make global_route` |
| Router markers, DRC, LVS, antenna | none, clean | 0 markers, 0 DRC markers (density not checked), LVS clean, 0 antenna violations | `signoff run`: routing, drc, lvs, antenna |
| Static IR drop, feeds at the met5 strap ends | at most 3% | 0.340% (6.13 mV) | `signoff run`: ir |
| Power, workload run | recorded | 122.6 mW (SRAMs 47.9 mW, clock 19.5 mW) | `signoff run`: power |
| Clock insertion delay, every corner and mode | at most 3.5 ns | 3.190 ns worst (`clk` at ss); `ring_clk` 2.100 ns | `make check_clock_tree` |
| Clock skew, every corner and mode, flip-flops, lockup latches and SRAMs | at most 0.6 ns | 0.575 ns worst (`clk` at ss); tt 0.311, ff 0.208 ns | `make check_clock_tree` |
| Clock-pin slew at tt | at most 150 ps | 140.1 ps | `signoff run`: clocks |
| RC correlation, 500 worst endpoints | within 0.3 ns, mean under 0.1 ns | 0.228 ns worst, 0.058 ns mean, none over | `make rc_correlation`, `runs/rc_correlation.csv` |
| Stage margins against the final WNS | never more optimistic, at most 0.5 ns more pessimistic | placement -0.068, clock tree -0.278, global route -0.175 ns | `make stage_margins`, `runs/stage_margins.csv` |
| Liberty model against flat timing | within 0.010 ns | passed at ss, ff and tt | `make check_liberty` |

How the run was made: a fresh clone at `832d2f4`, `build/` linked to an
empty folder, and `make signoff` (`FLOW_THREADS=8` by default), on a quiet
machine. `signoff
run --release` then ran on the same build. Its figures are in
`runs/signoff.csv`, `runs/stage_margins.csv` and
`runs/rc_correlation.csv` as committed at `832d2f4`, and the integration
notes (`doc/integration.rst`) quote the same build. On main those three
files now hold release 1.4's figures, from its make at `23648f6` (both
rows of `runs/signoff.csv` are the ones that its `--release` runs
compared).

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
(`doc/integration.rst`, from the release 1.2 build); one `make signoff`
from an empty `build/` at one commit that passes sign-off and every own
check, and `signoff run --release` on that build (releases 1.1 and 1.2);
the scan settle times from the make, with a failure test of that check in
CI; the report of where the area and power go (`make
area_power_report`). For release 1.3: the spare plan and its insertion
stage with the floorplan check's spare targets in CI; the ECO 1 patch with
its model, testbench, cases and mutant script, whose function sign-off
passes in CI; the changed-cone check, the spare binding, the route with
antenna rounds and the ECO's sign-off configuration; the design review of
both plans (C1 to C15 in `doc/design_review.rst`).

Closed for release 1.3: the base with the final spare plan, signed off
with every own check; ECO 1 made in metal alone on it and signed off
(frozen keep set, no cell added); `signoff run --release` on the base
and on ECO 1 (SIGNOFF PASS, 30 and 31 checks); the base's locked testbench on ECO 1's netlist (its
`set_rules` case now writes its unmapped-address word to 0x05).

Closed for release 1.4: one `make signoff` from an empty `build/` at the
release commit giving SIGNOFF PASS for the base and for ECO 1 with every
own check, and `signoff run --release` on that build for both; the
testbench's reset checks from the second edge at reset level, in the
base's and ECO 1's benches, with their failure test in CI; the documents'
statements of an iteration's end, the skid buffers' waiting beats, the
order-free case of a set beside a burst's first or last beat, long sets,
`FREQ_STEP`'s sign, empty-bank sets and the status copy after a ring
reset.

Open after release 1.4: the targets table and the integration notes'
figures still give release 1.2's build where the run records of releases
1.3 and 1.4 give theirs; setup at ss keeps only +0.013 ns on the base and
+0.011 ns on ECO 1 (release 1.2: +0.057 ns), and the skew 0.598 ns of its
0.6 ns bound on the base; a make of the same base inputs can part at the
detailed route (the make at `70e18cf` kept +0.005 ns of setup, and its ECO
1 needed the binding fix of `b0a6fc4`).

## Release 1.2 against release 1.1

Release 1.2 aimed at fewer cells, less area and less power at the same
sign-off figures. Each figure below is measured on the release build of
each release (run records "Release 1.1: one make at c5f9129 and the
release run" and "Release 1.2: one make at 832d2f4 and the release run");
the power classes come from `make area_power_report` on each build.

| Figure | Release 1.1 (`c5f9129`) | Release 1.2 (`832d2f4`) | Aim of release 1.2 |
|---|---|---|---|
| Cells after synthesis | 65,589 | 65,589 | 55,750 or fewer: **not met** |
| Placed cells (fill, taps and SRAMs aside) | 79,296 | 79,209 | - |
| Cell area after routing | 763,348 um2 | 762,955 um2 | 687,000 um2 or less: **not met** |
| Workload power at tt | 122.62 mW | 122.58 mW | 110.3 mW or less: **not met** |
| of which SRAMs (typical Liberty view + 8 x 4 mW assumed by sign-off) | 15.92 + 32.00 mW | 15.92 + 32.00 mW | given apart |
| of which clock tree, flip-flops and latches, combinational | 19.47, 29.05, 26.18 mW | 19.48, 29.04, 26.14 mW | - |
| Setup at ss, final | +0.052 ns | +0.057 ns | +0.05 ns or better: met |
| Setup at ss, routed database before the ECO | -0.097 ns | -0.057 ns | - |
| Hold at ff | +0.036 ns | +0.051 ns | 0 or better: met |
| Clock skew at ss | 0.583 ns | 0.575 ns | at most 0.6 ns: met (0.55 ns: not met) |
| Stage margins: placement, clock tree, global route | -0.478, -0.242, -0.170 ns | -0.068, -0.278, -0.175 ns | inside 0 to -0.5 ns: met |
| RC correlation, largest and mean | 0.228, 0.053 ns | 0.228, 0.058 ns | within 0.3 and 0.1 ns: met |
| Iteration and latency | 4,174 cycles, 12 edges | 4,174 cycles, 12 edges | 4,300 cycles, 12 edges: met |
| Sign-off and own checks | PASS, 16 of 16 | PASS, 17 of 17 | all pass: met |
| `make signoff`, 8 threads, quiet machine | 129 minutes | 150 minutes | - |

The three recovery aims are unmet after the trials that their run records
give, and release 1.2 carries none of those trials:

| Aim | Best figure of any trial | What limits it | Run record |
|---|---|---|---|
| Cells after synthesis at most 55,750 | 49,067, but -4.975 ns at placement | the multipliers' compressor trees of the kit's adder cells are 2 to 5 ns slower than ABC's mapping, and every multiplier ends within 0.9 ns of the clock; prefix maps and Booth encoding alone move the count by 1% | "Arithmetic structure trials" |
| Cell area after routing at most 687,000 um2 | 762,955 (this release, from the placement's chain removal) | the placer's buffers (9,699 cells, about 74,000 um2) are the netlist's own buffering; power recovery by downsizing after the tree broke 19,360 slew limits | "Cells that the flow adds" |
| Workload power at most 110.3 mW | 117.1 with the sequencer's CORDIC and queue clock-gated, but 0.725 ns of skew | each new gated group widens the tree's skew past 0.6 ns; 47.9 mW of the total is the SRAMs' estimate, which no design change here moves | "Clock gates in the sequencer" |

The make took 21 minutes longer than release 1.1's, spread over the
stages (the detailed route and its antenna rounds about 5 minutes, the
sign-off run, own checks and views 9 minutes); no stage was timed twice,
so how much of it is the machine's spread is not known.

## Open, and thin

- Two margins that release 1.1 aimed at stay unmet: the clock skew at ss,
  0.575 ns against 0.55 ns, and setup at ss on the routed database before
  the ECO, -0.057 ns against -0.05 ns. Both are held by the lanes' spread
  over the band: a lane hangs from several clock taps. Unit fences that
  gather each lane lost 1.2 ns of setup at placement, because the placer
  cannot keep its buffers inside fences (run record "Placement by unit");
  they stay behind `UNIT_FENCES=1` and out of the flow.
- The ECO's first round loses 0.018 ns on one endpoint to its route, and
  its second round closes the block at +0.057 ns. The ECO's choice of the
  best measured database after its cap of three rounds, and its
  whole-block route after a router stop (DRT-1231), have not been reached
  in a make; the choice was tried by hand on release 1.1's round figures
  and once on a malformed figures file, which it rejects.
- Two makes of one flow at 8 threads do not always repeat exactly. Four
  makes of release 1.1's stages gave two routed results, parting at the
  global route stage's antenna repair. The seventh pass and the release
  1.2 build, two makes of the same stages up to the ECO, gave the same
  figures at every stage through the ECO's first round, and the release
  build's second round repeated the one run on a copy of the seventh
  pass's build.
- Five mutants survive the check, which still passes; each is listed with
  the reason that no port shows it in "Surviving mutants".
- Paths through the SRAMs rest on their typical view, derated, and are
  estimates; so is the SRAMs' share of the power.
- `scripts/area_power_report.py` and `scripts/integration_figures.py`
  need a finished build, so their failure tests
  (`tests/area_power_report_fails.sh`, `tests/integration_figures_fails.sh`)
  run by hand on one and not in CI. Both passed on the release 1.2 build
  (the first refused five damaged tables and gave the report on the
  build's own; the second refused a missing section, an unreadable line
  and a missing file).

- For release 1.3: the spares' reach is 468 to 503 um, set by the ring
  node's output registers in the 22 um strip under the south macro row,
  where no group fits. ECO 1 needed two fixes of the plan (a second diode
  a group; the read-data tile's group at the read-data registers) and
  several of its binding before it closed; the binding's rules (re-drive
  of far-reaching base nets, repeaters, diodes by distance, the lightest
  leaf within 120 um, anchors for the patch's flops) are tuned on ECO 1
  and its trial bases, and another change may meet a case that they do
  not cover. The base's setup is spread over about 0.1 ns by small changes
  in placement (+0.060, -0.046 and +0.013 ns on three bases with the same
  groups but one, run record "Base with spare cells"), so a rebuild may
  land either side of zero; two makes of the same base inputs gave +0.013
  and +0.005 ns, parting at the detailed route. ECO 1's slew miss on
  the rebuilt base shows that a binding that passes on one route of the
  base may fail on another. The changed-cone check compares supports, so a
  change of function over the same support shows only in sign-off's
  equivalence check. Jumper insertion by the router
  (`repair_antennas -jumper_only`) broke the double-width clock nets'
  routes (DRT-0206) and is not used.

`signoff/pending` lists each sign-off miss with its figure, and each own
check that misses (rows that begin with `own:`). It is empty: every check of both configurations passes on release 1.4's build, and the misses of the trials stand in their run records. The unmet
aims of release 1.2 are not limits of the specification or of sign-off,
so they stand in the table above and not in a pending row.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, SymbiYosys,
KLayout, and the sky130A kit with its SRAM macros (`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, function sign-off with coverage and mutants, four-state and latency checks with the latency failure test, the reset checks' failure test (a reset synchronizer that enters reset two edges late), crossing proof, the layer-RC fit's failure test, flow through global placement and the spare cells, early sign-off, floorplan and spare targets with their failure test, the repair guard's undo check with its failure case, scan shift simulation with its failure test, the scan settle check's failure test (on the placed database: `scan_en` moved to a net with no loads, and a missing parasitics file), the changed-cone check's failure test, and for ECO 1 the patched copy, its function sign-off (`--only lock,design,bench`), model checks, four-state check and mutants of the new logic |
| `make runs` | every testbench run, timed |
| `make place` | synthesis, floorplan, grid, scan, placement and timing repair (about 20 minutes on 8 threads); `UNIT_FENCES=1` places the lanes and the east units in fences first, a trial that is not in the flow |
| `make final` | everything to GDS: clock tree, repair, global and detailed routing, antennas, the post-route ECO, fill and the GDS merge (about three hours on 8 threads); `ECO=0` takes the routed database as final |
| `make eco` | the post-route ECO alone, in rounds of at most `ECO_ROUNDS` (3): sign-off's parasitics check on the round's input (`-D layout=6_route`, then `7_eco_round_N`), the clock edge step, slew repair, setup repair by sizing at a 0.05 ns margin (buffers only where sizing leaves a miss) and hold repair at ff on sign-off's own hold figure, then a route of the changed nets and the tree's double-width nets; the rounds end when setup at ss, hold at ff, slew and capacitance are met or the rounds are used up, the stage then takes the best database measured, and each round writes its table to `build/flow/reports/eco_round_N` (two rounds in about 45 minutes on 6 or 8 threads) |
| `make spares` | the spare cells after global placement and scan stitching (`build/flow/3_spares.odb`, plan in `build/flow/reports/spare_plan.txt`) |
| `make spare_report` | every spare by type and place, used or free, and the greatest distance from a register to each type (`SPARE_DB`, default the final database) |
| `make eco1_source` | the patched copy of ECO 1 (`eco/eco1.patch` applied to a copy of `rtl/`, `model/`, `tb/`, `tests/`, `constraints/` and `design.json` under `build/eco1/src`), its cases and `build/eco1/design.json` |
| `make eco1` | ECO 1 on the base's final database: synthesis of the patched RTL, the changed-cone check against `eco/eco1_cones.txt`, the patch mapped onto the spare types, binding to spares with scan-chain joins, the detail route of the touched nets with antenna rounds by spare diodes, and the GDS (`build/eco1/final.*`) |
| `make fit_layer_rc` | fit the global-route estimate's layer RC to a routed layout's extraction (`FIT_GRT_DB`, `FIT_SPEF_DIR`) and write `flow/layer_rc.tcl` |
| `make signoff` | `make final`, then the whole `signoff run` of the base with `--record` (`runs/signoff.csv`) while ECO 1 is built on its final database, the ECO's own `signoff run` with `--record`, the base's own checks (floorplan and spares, clock tree at every corner and mode, RC correlation, stage margins, latency, scan shift, scan settle, each judged check with its failure test, and the testbench's reset checks' failure test), the hand-off views with their Liberty check at ss, tt and ff, and the ECO's own checks (floorplan, scan shift, clock tree, spare list, the base's testbench on the ECO's netlist, the changed-cone failure test, mutants of the new logic, model, four-state check, hand-off views and Liberty check) |
| `make area_power_report` | cells and area by unit and by the stage that added them, workload power by unit and class, and each clock gate's open share, from a finished build and its sign-off run (`build/reports/area_power.txt`); `tests/area_power_report_fails.sh` is its failure test on a finished build's damaged sign-off tables (by hand, not in CI) |
| `make scan_settle` | the settle times of `scan_en` and `test_mode` at ss on the final layout (`build/checks/scan_settle.rpt`), for the integration notes; `tests/scan_settle_fails.sh` (in CI) shows it failing |
| `make handoff`, `make check_liberty` | the hand-off views of the final layout in `build/handoff` (GDS, LEF, Liberty at ss, tt and ff, netlists, SPEFs, SDC per mode, timing reports); none is committed |
| `make unit_image` | the layout picture by unit (`build/flow/final_units.png`) |
| `make check_clock_tree`, `make rc_correlation`, `make stage_margins` | one own check on the final layout |
| `python3 scripts/integration_figures.py build` | every figure of the integration notes from a finished build, with its source file (`tests/integration_figures_fails.sh` is its failure test) |
| `python3 scripts/slack_shift.py A B` | how far each of the 500 worst setup endpoints moved between two sign-off runs' timing folders |

`build/` holds every generated file and may be a link to a cache folder.
`make ci` takes about 11 to 16 minutes on 15 cores; a clean clone of `23648f6` with an empty `HOME`, run beside the first stages of a layout run, passed 21 of 21 steps in 11 minutes.

## Documents

The folder `doc/` holds the specification (design, algorithm, number
formats, pipeline, clocks, resets, floorplan, clock plan, ECO and stage
margins), the integration notes for the chip team, the interface (ports,
registers, ring packets, and the outcome where requests meet), the unit
contracts, and the design review (faults found in the plan, with their
fixes and the tests that cover them). The folder `runs/` holds the table
of runs and a record of each run that decided something, and `tb/` the
testbench with the table of surviving mutants.
