Repair pass trials: the clock-tree and global-route setup repairs
=================================================================

On the third full pass the clock-tree stage read 0.486 ns short at ss with
its 0.10 ns margin, 0.354 ns more pessimistic than the final WNS then, and
its last setup repair had lost 0.2 ns. Once the final WNS is positive, a
gap over 0.5 ns fails the stage-margin target. These trials looked for the
cause and judged a fix at global route. None of them is in the flow.

Each trial started from the third pass's clock-tree trial database
(``4_cts_trial`` of commit 36f5f83, which the fourth pass rebuilt
unchanged) and ran the clock-tree repair and global route at 4 threads,
on checkouts of 6b0b6ef (trials a and b) and 9497ac0 (trial c) with the
trial's change to ``flow/cts_repair.tcl`` and ``flow/global_route.tcl``
left uncommitted. The changes were::

    a  flow/cts_repair.tcl: the repair_timing line after "report_stage chains" removed
    b  flow/cts_repair.tcl: that line with -sequence "sizeup,swap" -repair_tns 0
    c  as b, and flow/global_route.tcl: its setup repair_timing with
       -sequence "sizeup,swap" -repair_tns 0

At 4 threads, the clock-tree repair's steps read the same figures as the
third pass at 8 threads. Figures are the stages' own lines, at ss with the
stage margin applied (0.10 ns at the clock tree, 0.05 ns at global route).

The cause
---------

The clock-tree repair runs setup repair with buffers, removes chained
rebuffer cells, and, if any were removed, repairs setup again by sizing
(``-sequence "unbuffer,sizeup,swap" -repair_tns 100``). On the third pass
that last pass went the wrong way::

    repair: chains  setup ss  -0.305 ns, tns ss    -0.948 ns, ...
       0* |       0 |       0 |      299 |      0 |     0 |    +0.0% |   -0.205 | ... g_lane[0]...i_cosine[18]
     207* |       4 |      60 |      299 |      0 |   112 |    +0.0% |   -0.411 | ... g_lane[2]...pair_i[19]
    repair: resize  setup ss  -0.511 ns, tns ss    -0.786 ns, ...

With ``-repair_tns 100`` the resizer works through every violating
endpoint, and moves that helped lesser endpoints slowed the worst one
(the lane 2 correlator carry) by 0.2 ns.

.. list-table:: Clock-tree repair and global route, trials at 4 threads
   :header-rows: 1

   * - Trial
     - Clock tree, last pass (ns)
     - Clock tree, stage (ns)
     - Global route, before repair (ns)
     - Global route, stage (ns)
   * - Third pass (8 threads): last pass as above
     - -0.511
     - -0.486
     - -0.443
     - -0.122
   * - a: last pass left out
     - -0.305
     - -0.228
     - -0.249
     - -0.351
   * - b: last pass by sizing and swaps, worst endpoint only (``-repair_tns 0``)
     - -0.214
     - -0.222
     - -0.210
     - -0.351
   * - c: as b, and the global-route repair the same way
     - -0.214
     - -0.222
     - -0.210
     - -0.210

Both fixes take the clock-tree stage from -0.486 to about -0.22 ns. They
do not carry to global route: there the stage's own repair
(``-sequence "unbuffer,sizeup,swap" -repair_tns 100``) took trial b from
-0.160 to -0.301 ns before its margin, the same fault, while on the third
pass it took -0.393 to -0.072 ns. Repairing the worst endpoint alone
(trial c) changed nothing at global route: its table read -0.276 ns at
the end, while a fresh estimate after it read -0.160 ns, so the resizer's
own view during the repair differed from the stage's estimate by 0.116 ns.

What was decided
----------------

* The flow keeps the third pass's repairs, so that the fourth full pass
  reproduces the third pass's stages and only the ECO and the mend step
  differ. On that pass the clock-tree stage held its 0.5 ns bound by 5 ps
  (run record "Fourth full pass: the ECO's sizing repair and the mend
  step").
* Open: a setup repair pass must not end worse than it began. Both repair
  stages need that guard (keep the pass's result only if the worst slack
  did not fall), and the global-route repair's diverging estimate needs a
  cause before a fix.

Not checked: whether the guard alone would hold at detailed routing; no
trial here went past global route.

Trials d to f: the guard, and a worst-endpoint pass after each repair
---------------------------------------------------------------------

These trials started from the fourth full pass's build (its
``4_cts_trial``, which repeats the third pass's) and ran the clock-tree
repair and global route at 4 threads, on checkouts of 49356b1 with the
trial's changes uncommitted. The guard is ``flow/repair_guard.tcl``: one
``repair_timing`` call inside an odb journal (``odb::dbDatabase_beginEco``),
timed afterwards with the stage's own estimate, and undone
(``odb::dbDatabase_undoEco``) when the worst slack at ss fell. After an undo
it compares every instance's master, location and pin nets with a copy
taken before the pass. Figures in the guard's lines have no margin applied;
the stage lines have it.

Trial d1, the guard on both stages' last setup pass::

    repair: chains  setup ss  -0.305 ns, tns ss    -0.948 ns, ...
    guard: resize before -0.205 ns (tns -0.948), after -0.411 ns (tns -0.786), no margin applied
    guard: resize undone, the worst slack fell; restored -0.205 ns
    repair: final   setup ss  -0.228 ns, tns ss    -0.679 ns, hold ff   0.049 ns, ...
    route: design   setup ss  -0.249 ns, tns ss    -0.943 ns, ...
    guard: setup before -0.199 ns (tns -0.943), after -0.295 ns (tns -0.766), no margin applied
    guard: setup undone, the worst slack fell; restored -0.199 ns
    [ERROR EST-0104] inconsistent parasitics state

The undo restored both stages exactly. At global route the resizer's own
table read the worst slack from -0.199 to -0.361 ns on the lane 2
correlator's ``pair_i[19]``: it is not the estimate's drift alone, the
all-endpoint pass (``-repair_tns 100``) slows the worst endpoint by its own
reckoning, at both stages and on the same endpoint. A second attempt after
the undo, on the global-route estimate alone, stopped with EST-0104 at its
start.

Trial d2, the same with an estimate from placement after the undo (as the
stage does after its antenna repair) and a worst-endpoint pass
(``-repair_tns 0``) as the second attempt::

    guard: setup_worst before -0.199 ns (tns -0.943), after -0.147 ns (tns -0.546), no margin applied
    guard: setup_worst kept
    [ERROR GRT-0116] Global routing finished with congestion.

The worst-endpoint pass gained 0.052 ns, but the stage's next incremental
route (the legalization's) stopped with GRT-0116, where no pass without an
undo had any congestion. The router's state after an undo inside an
incremental route was not examined further; the flow does not undo at
global route.

Trial e, at the clock tree the all-endpoint pass as before and then a
guarded worst-endpoint pass; global route as in the fourth pass::

    repair: resize  setup ss  -0.511 ns, tns ss    -0.786 ns, ...
    guard: worst before -0.411 ns (tns -0.786), after -0.077 ns (tns -0.149), no margin applied
    guard: worst kept
    repair: worst   setup ss  -0.177 ns, tns ss    -0.149 ns, ...
    repair: final   setup ss  -0.190 ns, tns ss    -0.103 ns, hold ff   0.049 ns, ...
    route: routed   setup ss  -0.134 ns, tns ss    -0.229 ns, ...
    route: timing   setup ss  -0.312 ns, tns ss    -0.464 ns, ...

The clock-tree stage gains 0.296 ns over the fourth pass, and global
route starts 0.309 ns better than it did there. Global route's own
all-endpoint pass then slowed ``pair_i[19]`` of lane 2 again.

Trial f, as e, and at global route a worst-endpoint pass after the
all-endpoint pass, without the guard::

       0* | ... |   -0.084 | ... | g_lane\[0\].u_lane/u_correlator/pair_i\[19\]$_SDFF_PN0_/D
    final | ... |   -0.325 | ... | g_lane\[2\].u_lane/u_correlator/pair_i\[19\]$_SDFF_PN0_/D
       0* | ... |   -0.262 | ... | g_lane\[2\].u_lane/u_correlator/pair_i\[19\]$_SDFF_PN0_/D
    final | ... |   -0.050 | ... | g_lane\[2\].u_lane/u_correlator/pair_i\[19\]$_SDFF_PN0_/D
    route: final    setup ss  -0.118 ns, tns ss    -0.104 ns, hold ff   0.052 ns, ...

(the resizer's tables of the two passes, columns between cut).

.. list-table:: Trials d to f against the fourth pass (stage lines, margins applied)
   :header-rows: 1

   * - Run
     - Clock tree, final (ns)
     - Global route, before repair (ns)
     - Global route, final (ns)
     - Global route TNS (ns)
   * - Fourth pass
     - -0.486
     - -0.443
     - -0.122
     - -0.079
   * - d1: guard on both last passes
     - -0.228
     - -0.249
     - stopped (EST-0104)
     -
   * - d2: d1, then a worst-endpoint pass at global route
     - -0.228
     - -0.249
     - stopped (GRT-0116)
     -
   * - e: worst-endpoint pass after the clock tree's last pass
     - -0.190
     - -0.134
     - -0.312 (timing step)
     - -0.464
   * - f: e, and the same at global route
     - -0.190
     - -0.134
     - -0.118
     - -0.104

What was decided
~~~~~~~~~~~~~~~~

Trial f went into the flow at commit 59b60fb: the clock-tree stage runs a
guarded worst-endpoint pass after its all-endpoint pass, and global route
runs one without the guard. The clock-tree stage then sits 0.296 ns
nearer the final WNS, which takes the stage-margin bound off its 5 ps
edge; global route ends where it did on the fourth pass. The guard's undo
check is seen to fail on an undo that its journal cannot complete
(``tests/repair_guard_fails.sh``, in CI). The same commit adds a second
mend round that runs only when sign-off's extraction of the first round
still shows a miss. The fifth full pass ran that flow as one make from an
empty build: SIGNOFF PASS at +0.019 ns, with the clock-tree stage 0.209 ns
below the final (run record "Fifth full pass: worst-endpoint repair
passes, one make at 59b60fb").
