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
