Fifth full pass: worst-endpoint repair passes, one make at 59b60fb
==================================================================

This pass ran ``make signoff`` once, from an empty ``build/`` in a fresh
clone at commit 59b60fb, at 8 threads throughout (``FLOW_THREADS=8``,
sign-off with ``-j 8``). Nothing else ran in that build. The make began
at 05:20 UTC, beside the rerun of the fourth pass's flow (run record
"Rerun of the fourth pass's flow: one make from an empty build at
49356b1") for its first three and a half hours, and took 320
minutes (``real 319m33.681s``), ending with status 0.

The flow differs from the fourth pass's in three places (run record
"Repair pass trials: the clock-tree and global-route setup repairs",
trials d to f):

* The clock-tree stage follows its setup pass over every violating
  endpoint with a pass on the worst endpoint alone, inside an odb journal
  that is undone if the worst slack at ss falls (``flow/repair_guard.tcl``).
* Global route does the same, without the journal.
* A second mend round runs on sign-off's extraction of the first round's
  result, and changes the database only on a miss.

Stages
------

Placement repeats the fourth pass's figures. The clock-tree stage and
global route repeat trial f's to the picosecond (trial f ran at 4
threads).

.. list-table:: Fifth full pass, setup at ss (stage margin applied where the stage has one)
   :header-rows: 1

   * - Stage
     - This pass (ns)
     - Fourth pass (ns)
     - Other figures of this pass
   * - Placement (margin 0)
     - -0.426
     - -0.426
     - hold before the tree as on the fourth pass
   * - Clock-tree repair (margin 0.10 ns)
     - -0.190
     - -0.486
     - the worst-endpoint pass kept: -0.411 to -0.077 ns before the
       margin; hold +0.049 ns at ff
   * - Global route (margin 0.05 ns)
     - -0.118
     - -0.122
     - no overflow; met1 to met4 at 23.7, 21.2, 14.0 and 6.3%
   * - Detailed route, sign-off's extraction
     - -0.104
     - -0.168
     - 3,620 s; antenna rounds 23, 0 violations (890 s)
   * - ECO stage, repair estimate
     - +0.023
     - +0.093
     - 30 cells sized and 1 added, no buffer pass
   * - ECO stage, routed and extracted
     - -0.043
     - -0.023
     - 3,737 s; antenna rounds 8, 1, 0 violations (613 s, 665 s)
   * - Mend step, first round, repair estimate
     - +0.051
     - +0.053
     - 4 cells sized, 34 nets changed, 28 tree nets routed afresh
   * - Mend step, first round, routed and extracted
     - +0.019
     - +0.009
     - 794 s, no antenna violation
   * - Mend step, second round
     - +0.019, nothing to mend
     - -
     - the first round's database passed on unchanged
   * - Sign-off
     - **+0.019**
     - +0.009
     - the same extraction as the second round's reading, endpoint by
       endpoint

The ECO's sizing reached only +0.023 ns of its 0.10 ns margin, and its
whole-block route lost 0.066 ns on the worst endpoint. Between sign-off's
extraction of the routed database and of the final layout, the 500 worst
endpoints moved by -0.086 to +0.155 ns (mean +0.004, standard deviation
0.037; ``scripts/slack_shift.py``). The worst endpoints of the final
layout are lane 0 correlator ``pair_i[19]`` at +0.019 ns, lane 1 Farrow
``c3[3]`` at +0.024 ns and lane 2 Farrow ``c3[10]`` at +0.050 ns.

Sign-off
--------

``signoff run`` with ``--record``: **SIGNOFF PASS**, 29 checks passed,
none failed; frozen, rebuilt, levels, faults and record not applicable.

.. list-table:: Sign-off figures of the final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at ss, tt, ff (func)
     - +0.019, +3.498, +4.085 ns
   * - Hold at ff, tt, ss (func and shift)
     - +0.034, +0.106, +0.293 ns
   * - Clock skew, latency, clock-pin slew (sign-off's figures)
     - 0.574 ns, 2.948 ns, 138.7 ps
   * - DRC, router markers, LVS, antennas
     - 0, 0, clean, 0
   * - Static IR drop
     - 6.13 mV (0.341%)
   * - Power, workload run
     - 122.6 mW (SRAMs 47.9, clock 19.5)
   * - Placed cells (fill, taps and SRAMs aside), cell area, utilization
     - 79,341, 763,519 um2, 50.6%
   * - Wire length, vias
     - 2,739,164 um, 589,419

Own checks
----------

All 16 own checks passed on this run (``scripts/signoff.sh``), and the
make ended with status 0.

.. list-table:: Own checks of the final layout
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan targets (``make check_floorplan``)
     - pass; ``ring_clk`` pin buffer 23.1 um from its pin, locked;
       utilization 50.6%
   * - Clock tree, 3 corners x 2 modes x 2 clocks
     - pass; ``clk`` at ss 2.610 to 3.184 ns, skew 0.574 ns (limits 3.5 and
       0.6 ns); tt 0.312 ns, ff 0.210 ns; ``ring_clk`` at ss 1.707 to
       2.102 ns, skew 0.395 ns
   * - RC correlation, 500 worst endpoints (global route against ``6_route``)
     - pass; largest 0.236 ns (limit 0.3), mean 0.056 ns (limit 0.1)
   * - Stage margins against the final +0.019 ns
     - pass; placement -0.445, clock tree -0.209, global route -0.137 ns
   * - Latency, scan shift through all eight chains
     - pass, pass
   * - Hand-off views, Liberty against flat timing
     - built; every arc within 0.010 ns at ss, ff and tt
   * - Failure tests of floorplan, clock tree, RC correlation, stage
       margins, latency, scan shift, layer-RC fit and Liberty
     - each check failed on its bad input, as it must

Against the fourth pass, the clock-tree stage's margin went from 5 ps to
291 ps inside its 0.5 ns bound, and the RC correlation's largest error
from 10 ps to 64 ps inside 0.3 ns. Setup at ss holds by 19 ps and the
clock skew by 26 ps: those two stay thin.

What stays open
---------------

* The router does not repeat exactly at a fixed thread count (run record
  "Rerun of the fourth pass's flow: one make from an empty build at
  49356b1"), so a rerun of this commit reads each figure after global
  route only to within that spread. The second mend round covers a miss
  of setup at ss after the first; nothing covers a final that lands more
  than 0.5 ns above the clock-tree stage, which here sits 0.209 ns below.
* The ECO's sizing reached +0.023 ns of its 0.10 ns margin.
* The mend step and the ECO stage still share about 70 lines of code.
* ``signoff run --release`` was not run on this build; release 1.0
  (commit e806b6d) stands on the fourth pass's build.

Report excerpts
---------------

Sign-off (``build/flow/reports/signoff.log``)::

    PASS  antenna      1 of 1 items passed, 269 s
    PASS  slack        48 of 48 items passed, 658 s
    PASS  clocks       16 of 16 items passed, 966 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  lvs          11 of 11 items passed, 2067 s
    PASS  drc          3 of 3 items passed, 3490 s
    figures: ... setup_slack_ns=0.01936 hold_slack_ns=0.034444 ...
    SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks (``build/own_checks``, ``runs/rc_correlation.txt``)::

    check_clock_tree: PASS insertion 3.184 ns (limit 3.500), skew 0.574 ns (limit 0.600) over 3 corners x 2 modes x 2 clocks, clock-path slew not judged (the SDC sets no limit)
    stage_margins: placement     placement                 -0.426     0.000    -0.426      -1.070      -0.445  pass
    stage_margins: clock_tree    placement                 -0.090     0.100    -0.190      -0.103      -0.209  pass
    stage_margins: global_route  global_routing            -0.068     0.050    -0.118      -0.104      -0.137  pass
    stage_margins: final         ss_100C_1v60.spef          0.019               0.019       0.000              reference
    rc_correlation: PASS largest error 0.236 ns, mean 0.056 ns over 500 endpoints, 0 missing

Clock-tree stage (``build/flow/logs/4_cts_repair.log``)::

    repair: resize  setup ss  -0.511 ns, tns ss    -0.786 ns, ...
    guard: worst before -0.411 ns (tns -0.786), after -0.077 ns (tns -0.149), no margin applied
    guard: worst kept
    repair: final   setup ss  -0.190 ns, tns ss    -0.103 ns, hold ff   0.049 ns, ...

Mend step (``build/flow/logs/7_mend.log``, ``7_mend2.log``)::

    mend: routed   setup ss  -0.043 ns, tns ss   -0.073 ns, hold ff   0.061 ns, ...
    mend: repaired setup ss   0.051 ns, tns ss    0.000 ns, hold ff   0.061 ns, ...
    mend: routed   setup ss   0.019 ns, tns ss    0.000 ns, hold ff   0.061 ns, ...
    mend: nothing to mend, setup ss 0.019 ns (round runs below 0.000 ns), hold ff 0.061 ns, no slew or capacitance violator

The make's last lines::

    signoff: own checks failed: none
    signoff: own checks 16 passed, 0 failed
    signoff: SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    real	319m33.681s

Layout by unit: ``runs/fifth_pass_units.png`` (``make unit_image`` on this
build).
