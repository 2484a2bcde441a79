Fourth full pass: the ECO's sizing repair and the mend step
============================================================

This pass took the block from an empty ``build/`` to SIGNOFF PASS, at 8
threads throughout (``FLOW_THREADS=8``, sign-off with ``-j 8``).

How it was run
--------------

* ``make signoff`` from an empty ``build/`` at commit 8ffcd1b ran every
  stage through detailed routing (``6_route``) and began sign-off's
  parasitics check on the routed database. A monitoring script of the
  run, meant to stop the make after the ECO stage so that the mend step
  could join it, matched that check's command line as well and stopped
  the make there. No stage's database was lost.
* A second ``make signoff`` on the same ``build/``, started at commit
  560dc07, ran the routed database's parasitics check, the ECO stage, the
  mend step, the GDS, the whole sign-off run, the own checks and the
  hand-off views. Before its sign-off run began, the checkout moved to
  fd25750; the commits between change only run records, the
  specification and the pending list, which lost its setup row.
* No input of a stage up to detailed routing differs between 8ffcd1b and
  560dc07, and no input of the ECO stage differs between 8ffcd1b and
  fd25750 (``scripts/stamp.sh`` hashes each stage's inputs). A single make
  from an empty ``build/`` at one commit has not been run for this result.

Against the third pass
----------------------

Synthesis, placement, the clock-tree stages and global route read the
same figures as the third pass, to the picosecond. Global routing's usage
differed by 20 units of 2,084,823, and detailed routing then differed:
round 1 of its antenna repair found 22 violations where the third pass
found 25, and sign-off read the routed database at -0.168 ns where the
third pass read -0.166 ns. So the router does not repeat exactly at a
fixed thread count on this machine, and a figure of a later stage repeats
only to within that spread.

Stages
------

.. list-table:: Fourth full pass, setup at ss (stage margin applied where the stage has one)
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Other figures
   * - Synthesis
     - -
     - 65,597 cells
   * - Placement (ideal clocks, margin 0)
     - -0.426
     - hold -0.394 ns before the tree
   * - Clock-tree repair (margin 0.10 ns)
     - -0.486
     - hold +0.049 ns at ff
   * - Global route (margin 0.05 ns)
     - -0.122
     - no overflow; met1 to met4 at 23.7, 21.2, 14.0 and 6.3%
   * - Detailed route
     - -0.168 (sign-off's extraction)
     - 3,291 s and one antenna round of 718 s, 0 markers
   * - ECO stage, repair on that extraction
     - +0.093
     - 33 cells sized, no buffer pass
   * - ECO stage, routed again and extracted
     - -0.023 (the mend step's reading)
     - 3,981 s and one antenna round of 921 s, 0 markers
   * - Mend step, repair on that extraction
     - +0.053
     - pin swaps on 4 nets; 28 double-width tree nets routed afresh
   * - Mend step, routed and signed off
     - **+0.009**
     - 786 s, no antenna violation, 0 markers

The ECO's whole-block route moved the 500 worst endpoints of the routed
database by -0.077 to +0.265 ns in all (mean +0.006, standard deviation
0.036; ``scripts/slack_shift.py`` between sign-off's timing of
``6_route`` and of the final layout). The worst endpoint of the final
layout is a lane 1 Farrow ``c3[3]`` at +0.009 ns; the next are the lane 2
correlator carry ``pair_i[19]`` at +0.031 ns and a lane 2 Farrow
``c3[10]`` at +0.034 ns. The mend step's 0.05 ns margin held with 9 ps
to spare.

Sign-off
--------

``signoff run`` with ``--record``: **SIGNOFF PASS**, 29 checks passed,
none failed; frozen, rebuilt, levels, faults and record not applicable.

.. list-table:: Sign-off figures of the final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at ss, tt, ff (func)
     - +0.009, +3.500, +4.085 ns
   * - Hold at ff, tt, ss (func and shift)
     - +0.039, +0.107, +0.296 ns
   * - Clock skew, latency, clock-pin slew (sign-off's figures)
     - 0.577 ns, 2.954 ns, 138.7 ps
   * - DRC, router markers, LVS, antennas
     - 0, 0, clean, 0
   * - Static IR drop
     - 6.13 mV (0.341%)
   * - Power, workload run
     - 122.6 mW (SRAMs 47.9, clock 19.5)
   * - Placed cells, cell area, utilization
     - 79,301, 763,396 um2, 50.5%
   * - Wire length, vias
     - 2,739,766 um, 589,562

Own checks
----------

All 16 own checks passed on this run (``scripts/signoff.sh``).

.. list-table:: Own checks of the final layout
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan targets (``make check_floorplan``)
     - pass; ``ring_clk`` pin buffer 23.1 um from its pin, locked
   * - Clock tree, 3 corners x 2 modes x 2 clocks
     - pass; ``clk`` at ss 2.617 to 3.194 ns, skew 0.577 ns (limits 3.5 and
       0.6 ns); tt 0.314 ns, ff 0.211 ns; ``ring_clk`` at ss 1.707 to
       2.090 ns, skew 0.383 ns
   * - RC correlation, 500 worst endpoints (global route against ``6_route``)
     - pass; largest 0.290 ns (limit 0.3), mean 0.057 ns (limit 0.1)
   * - Stage margins against the final +0.009 ns
     - pass; placement -0.435, clock tree -0.495, global route -0.131 ns
   * - Latency, scan shift through all eight chains
     - pass, pass
   * - Hand-off views, Liberty against flat timing
     - built; every arc within 0.010 ns at ss, ff and tt (worst +0.001 ns)
   * - Failure tests of floorplan, clock tree, RC correlation, stage
       margins, latency, scan shift, layer-RC fit and Liberty
     - each check failed on its bad input, as it must

Three figures pass by little: the mend step's margin (9 ps of setup at
ss), the clock-tree stage's margin (5 ps inside 0.5 ns) and the RC
correlation's largest error (10 ps inside 0.3 ns). The clock skew holds
23 ps inside 0.6 ns.

Release 1.0: ``signoff run --release`` on this build at commit e806b6d
(``--out build/signoff_release``, 8 cores) gave SIGNOFF PASS with 30 checks
passed, the record check against ``runs/signoff.csv`` among them; frozen,
rebuilt, levels and faults were not applicable.

What stays open
---------------

* This result comes from two makes on one ``build/`` (see "How it was
  run"), not from one make at one commit.
* The clock-tree repair's last pass loses 0.2 ns (run record "Repair pass
  trials: the clock-tree and global-route setup repairs"); the stage
  margin then holds by 5 ps.
* The router does not repeat exactly at a fixed thread count, so a rerun
  reads each later figure only to within the spread above.
* The mend step and the ECO stage share about 70 lines of code (the
  violator counts, the changed-cell search and the legalization of changed
  cells), left as they are because this run's ECO ran on that exact file.

Report excerpts
---------------

Sign-off (``build/flow/reports/signoff.log``)::

    PASS  antenna      1 of 1 items passed, 443 s
    PASS  parasitics   3 of 3 items passed, 488 s
    PASS  electrical   19 of 19 items passed, 488 s
    PASS  slack        48 of 48 items passed, 491 s
    PASS  clocks       16 of 16 items passed, 786 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  lvs          11 of 11 items passed, 1821 s
    PASS  drc          3 of 3 items passed, 3341 s
    SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run (``signoff run --release``, commit e806b6d)::

    SIGNOFF PASS bukhara_tre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks (``build/own_checks``, ``runs/rc_correlation.txt``)::

    check_clock_tree: PASS insertion 3.194 ns (limit 3.500), skew 0.577 ns (limit 0.600) over 3 corners x 2 modes x 2 clocks, clock-path slew not judged (the SDC sets no limit)
    stage_margins: placement     placement                 -0.426     0.000    -0.426      -1.070      -0.435  pass
    stage_margins: clock_tree    placement                 -0.386     0.100    -0.486      -0.633      -0.495  pass
    stage_margins: global_route  global_routing            -0.072     0.050    -0.122      -0.079      -0.131  pass
    stage_margins: final         ss_100C_1v60.spef          0.009               0.009       0.000              reference
    stage_margins: PASS final WNS 0.009 ns, every stage with its margin within 0 to 0.500 ns below it
    Largest error: 0.290 ns at g_lane[0].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D (limit 0.300 ns), 0 endpoints over
    Mean absolute error: 0.057 ns (limit 0.100 ns)
    check_liberty: PASS every arc within 0.010 ns of flat timing at ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80, with an ideal edge at each input

Mend step (``build/flow/logs/7_mend.log``)::

    mend: routed   setup ss  -0.023 ns, tns ss   -0.023 ns, hold ff   0.056 ns, slew violators 0, cap violators 0
    mend: repaired setup ss   0.053 ns, tns ss    0.000 ns, hold ff   0.056 ns, slew violators 0, cap violators 0
