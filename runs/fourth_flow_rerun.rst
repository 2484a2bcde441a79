Rerun of the fourth pass's flow: one make from an empty build at 49356b1
=========================================================================

This run is the first ``make signoff`` from an empty ``build/`` at a single
commit that reached the end. It used the flow of the fourth full pass
unchanged (commit 49356b1, ``FLOW_THREADS=8``, sign-off with ``-j 8``), in
a fresh clone with ``build/`` linked to an empty folder. The make took
302 minutes and ended with status 2: sign-off gave **SIGNOFF PASS**, and
15 of the 16 own checks passed. The stage-margin check failed at the
clock-tree stage, by 15 ps.

Stages
------

Synthesis, placement, the clock-tree stages and global route read the
fourth pass's figures again, to the picosecond (their summary files are
identical). From detailed routing on, the router's spread shows.

.. list-table:: Rerun, setup at ss (stage margin applied where the stage has one)
   :header-rows: 1

   * - Stage
     - This run (ns)
     - Fourth pass (ns)
     - Other figures of this run
   * - Placement (margin 0)
     - -0.426
     - -0.426
     - 78,535 cells placed
   * - Clock-tree repair (margin 0.10 ns)
     - -0.486
     - -0.486
     - hold +0.049 ns at ff
   * - Global route (margin 0.05 ns)
     - -0.122
     - -0.122
     - no overflow
   * - Detailed route, sign-off's extraction
     - -0.166
     - -0.168
     - 3,173 s; antenna rounds 25, 1, 0 violations (732 s and 574 s)
   * - ECO stage, repair estimate
     - +0.083
     - +0.093
     - 35 cells sized, no buffer pass
   * - ECO stage, routed and extracted
     - -0.004
     - -0.023
     - 3,544 s and one antenna round of 894 s
   * - Mend step, repair estimate
     - +0.055
     - +0.053
     - 2 cells sized, 12 nets changed, 28 tree nets routed afresh
   * - Mend step, routed and signed off
     - **+0.030**
     - +0.009
     - 779 s, no antenna violation

The worst endpoints of the final layout are the same three as on the
fourth pass: lane 1 Farrow ``c3[3]`` at +0.030 ns, lane 2 correlator
``pair_i[19]`` at +0.033 ns and lane 2 Farrow ``c3[10]`` at +0.044 ns.

Sign-off and own checks
-----------------------

``signoff run`` with ``--record``: SIGNOFF PASS, 29 checks passed; frozen,
rebuilt, levels, faults and record not applicable. Setup +0.030 ns at ss,
hold +0.039 ns at ff, power 122.63 mW, cell area 763,462 um2, wire length
2,739,660 um.

.. list-table:: Own checks of this run
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan targets
     - pass; ``ring_clk`` pin buffer 23.1 um from its pin, locked
   * - Clock tree, 3 corners x 2 modes x 2 clocks
     - pass; ``clk`` at ss 2.612 to 3.189 ns, skew 0.577 ns; tt skew
       0.319 ns; ``ring_clk`` at ss skew 0.400 ns
   * - RC correlation, 500 worst endpoints
     - pass; largest 0.233 ns, mean 0.055 ns
   * - Stage margins against the final +0.030 ns
     - **FAIL**: placement -0.456 (pass), clock tree -0.515 (limit -0.500),
       global route -0.152 ns (pass)
   * - Latency, scan shift, hand-off views, Liberty at ss, ff and tt
     - pass
   * - Failure tests (floorplan, clock tree, RC correlation, stage margins,
       latency, scan shift, layer-RC fit, Liberty)
     - each failed on its bad input

The stage-margin miss is the one that the fourth pass's record foresaw:
the clock-tree stage sat 0.495 ns below a final of +0.009 ns, so a final
WNS above +0.014 ns breaks the 0.5 ns bound without any change at the
clock tree. The router's spread gave this run 21 ps more at the end. The
flow of commit 59b60fb takes the clock-tree stage to -0.190 ns (run record
"Repair pass trials: the clock-tree and global-route setup repairs",
trials d to f); the fifth full pass runs that flow.

The run's ``runs/signoff.csv``, ``runs/stage_margins.csv`` and
``runs/rc_correlation.csv`` were written in its own clone and are not
committed: the committed tables stay those of the run that the README
names.

Report excerpts
---------------

Sign-off (``build/flow/reports/signoff.log``)::

    PASS  slack        48 of 48 items passed, 923 s
    PASS  lvs          11 of 11 items passed, 2370 s
    PASS  drc          3 of 3 items passed, 3722 s
    figures: ... setup_slack_ns=0.029535 hold_slack_ns=0.039271 ...
    SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Stage margins (``build/own_checks/stage_margins.log``)::

    stage_margins: placement     placement                 -0.426     0.000    -0.426      -1.070      -0.456  pass
    stage_margins: clock_tree    placement                 -0.386     0.100    -0.486      -0.633      -0.515  FAIL
    stage_margins: global_route  global_routing            -0.072     0.050    -0.122      -0.079      -0.152  pass
    stage_margins: final         ss_100C_1v60.spef          0.030               0.030       0.000              reference
    stage_margins: FAIL clock_tree WNS -0.486 ns (margin 0.100 applied) is 0.515 ns more pessimistic than the final, limit 0.500

The make's last lines::

    signoff: own checks failed: stage_margins
    signoff: own checks 15 passed, 1 failed
    signoff: SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    real	302m0.504s
