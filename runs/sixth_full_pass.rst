Sixth full pass: release 1.1, one make at 2d5bcb5
=================================================

This pass ran ``make signoff`` once, from an empty ``build/`` in a fresh
clone at commit 2d5bcb5, at 8 threads throughout (``FLOW_THREADS=8``,
sign-off with ``-j 8``). The make began at 15:41 UTC and took
246 minutes (``real 246m7.428s``), ending with status
0. For its first hour a placement trial ran beside it at 6
threads, and a CI rehearsal for 23 minutes at low priority. ``signoff run
--release`` then ran on the same build.

The flow differs from the fifth pass's in one stage: the post-route ECO
replaces the ECO stage, its whole-block route and the step after it (run
record "Post-route ECO: incremental rounds on the fifth pass's routed
database"). The floorplan now reads the macro sizes from their masters and
places the macros where it did before.

Stages
------

Placement, the clock-tree stage and global route repeat the fifth pass's
figures to the picosecond. The detailed route does not: the global route
stage's antenna repair placed one diode fewer than in the release check of
764f31a, and 828 diodes elsewhere, although every other component and
every timing figure of the two global-routed databases agree. From there
the detailed route took 3,136 s with antenna rounds of 32, 1 and 0
violations, against 3,620 s and 23 and 0, and read -0.097 ns at ss on
sign-off's extraction, against -0.104 ns.

.. list-table:: Sixth full pass, setup at ss (stage margin applied where the stage has one)
   :header-rows: 1

   * - Stage
     - This pass (ns)
     - Fifth pass (ns)
     - Other figures of this pass
   * - Placement (margin 0)
     - -0.426
     - -0.426
     - 8 minutes
   * - Clock-tree repair (margin 0.10 ns)
     - -0.190
     - -0.190
     - hold +0.049 ns at ff; tree at the placement estimate 3.027 to
       3.563 ns, skew 0.536 ns
   * - Global route (margin 0.05 ns)
     - -0.118
     - -0.118
     - no overflow
   * - Detailed route, sign-off's extraction
     - -0.097
     - -0.104
     - 3,136 s; antenna rounds 32, 1, 0 violations (780 s, 719 s)
   * - ECO round 1, routed and extracted
     - -0.016
     - -0.043 (whole-block ECO route)
     - 21 cells changed, 121 nets routed again, 1,303 s with its extraction
   * - ECO round 2, routed and extracted
     - +0.052
     - +0.019 (after the step that followed)
     - 2 cells changed, 42 nets routed again, 1,136 s
   * - Sign-off
     - **+0.052**
     - +0.019
     - the same extraction as the stage's last reading

The post-route ECO's two rounds took 41 minutes, where the fifth pass spent 62 minutes on the ECO stage's
route alone and two hours on the ECO and the step after it. Round 1's
route moved the 500 worst endpoints by -0.059 to +0.085 ns (standard
deviation 0.012 ns), round 2's by -0.004 to +0.110 ns. The 0.059 ns loss
fell again on lane 3's correlator ``pair_i[19]``, behind the flip-flop
that the round sized up while timing it on its old parasitics, and is
9 ps more than the 0.05 ns setup margin; round 2 closed it.

Sign-off
--------

``signoff run`` with ``--record``: **SIGNOFF PASS**, 29 checks passed,
none failed; frozen, rebuilt, levels, faults and record not applicable
(a record run writes ``runs/signoff.csv`` rather than comparing it).

.. list-table:: Sign-off figures of the final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at ss, tt, ff (func)
     - +0.052, +3.495, +4.080 ns
   * - Worst setup endpoint at ss
     - lane 1 Farrow ``c3[3]`` at +0.052 ns; lane 0 correlator ``i_i[18]``
       at +0.053 ns and ``pair_i[19]`` at +0.054 ns
   * - Hold at ff, tt, ss (func and shift)
     - +0.036, +0.109, +0.297 ns
   * - Clock skew, latency, clock-pin slew (sign-off's figures)
     - 0.583 ns, 2.947 ns, 138.7 ps
   * - DRC, router markers, LVS, antennas
     - 0, 0, clean, 0
   * - Static IR drop
     - 6.13 mV (0.340%)
   * - Power, workload run
     - 122.6 mW (SRAMs 47.9, clock 19.5)
   * - Placed cells (fill, taps and SRAMs aside), cell area, utilization
     - 79,296, 763,348 um2, 50.5%
   * - Wire length, vias
     - 2,739,302 um, 589,579

``signoff run --release`` on the same build (``-j 8``) started after the
make and was stopped before it ended: the machine that held the build was
shut down, and the build went with it. No release verdict stands for this
build; the release build was made again at ``c5f9129`` (run record
"Release 1.1: one make at c5f9129 and the release run"), and repeated
this pass's figures.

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
       utilization 50.5%
   * - Clock tree, 3 corners x 2 modes x 2 clocks
     - pass; ``clk`` at ss 2.610 to 3.192 ns, skew 0.583 ns (limits 3.5 and
       0.6 ns), from ``u_sample_writer/wr_data[16]`` to lane 0's
       ``mu_3[1]``; tt 0.314 ns, ff 0.212 ns; ``ring_clk`` at ss 1.704 to
       2.110 ns, skew 0.405 ns
   * - RC correlation, 500 worst endpoints (global route against ``6_route``)
     - pass; largest 0.228 ns (limit 0.3), mean 0.053 ns (limit 0.1)
   * - Stage margins against the final +0.052 ns
     - pass; placement -0.478, clock tree -0.242, global route -0.170 ns
   * - Latency, scan shift through all eight chains
     - pass, pass
   * - Hand-off views, Liberty against flat timing
     - built; every arc within 0.010 ns at ss, ff and tt
   * - Failure tests of floorplan, clock tree, RC correlation, stage
       margins, latency, scan shift, layer-RC fit and Liberty
     - each check failed on its bad input, as it must

Own checks (``build/own_checks``)::

    check_clock_tree: PASS insertion 3.192 ns (limit 3.500), skew 0.583 ns (limit 0.600) over 3 corners x 2 modes x 2 clocks, clock-path slew not judged (the SDC sets no limit)
    stage_margins: placement     placement                 -0.426     0.000    -0.426      -1.070      -0.478  pass
    stage_margins: clock_tree    placement                 -0.090     0.100    -0.190      -0.103      -0.242  pass
    stage_margins: global_route  global_routing            -0.068     0.050    -0.118      -0.104      -0.170  pass
    stage_margins: final         ss_100C_1v60.spef          0.052               0.052       0.000              reference
    rc_correlation: PASS largest error 0.228 ns, mean 0.053 ns over 500 endpoints, 0 missing

The make's last lines::

    signoff: own checks failed: none
    signoff: own checks 16 passed, 0 failed
    real	246m7.428s

Against the fifth pass
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (59b60fb)
     - Sixth pass (2d5bcb5)
   * - Setup at ss before the ECO (aim -0.05 ns)
     - -0.104 ns
     - -0.097 ns
   * - Final setup at ss (aim +0.05 ns)
     - +0.019 ns
     - +0.052 ns
   * - Clock skew at ss, own check (aim 0.55 ns)
     - 0.574 ns
     - 0.583 ns
   * - Stage margins (bound 0.5 ns)
     - -0.445, -0.209, -0.137 ns
     - -0.478, -0.242, -0.170 ns
   * - Hold at ff
     - +0.034 ns
     - +0.036 ns
   * - RC correlation, largest and mean
     - 0.236, 0.056 ns
     - 0.228, 0.053 ns
   * - ECO and the steps after it
     - about two hours, every net routed again
     - 41 minutes, 121 and 42 nets routed again
   * - ``make signoff``
     - 320 minutes beside another flow run
     - 246 minutes beside other runs

The release's four margin aims, which are not limits, came out as follows. Setup on the
routed database before the ECO, -0.097 ns, misses the -0.05 ns aim: the
worst paths there are inside one lane and carry -0.18 to -0.59 ns of
clock skew at global route, because a lane spreads over several taps, and
the unit fences that would gather each lane lost 1.2 ns at placement (run
record "Placement by unit"). Final setup, +0.052 ns, meets the +0.05 ns aim. The clock skew at ss, 0.583 ns, misses the 0.55 ns aim; its ends are a sample writer register at the west pins and a lane 0 register, so it is set by the tree's reach across the band and the lanes' spread, which the fences would have changed. Every stage margin
is inside its 0.5 ns bound.

What stays open
---------------

* The global route stage's antenna repair does not repeat exactly between
  two makes at 8 threads, so the routed database, and every figure after
  it, differs between makes of one commit.
* Round 1's largest route loss, 0.059 ns, exceeded the 0.05 ns margin on
  this pass; the second round covers it.
* Setup at ss before the ECO and the clock skew are held by the lanes'
  spread across the clock taps.
* The placement stage reads 0.478 ns below the final WNS, 22 ps inside
  its 0.5 ns bound.
* Round 1 sized lane 3's ``i_i[1]`` from ``sdfxtp_2`` to ``sdfxtp_4`` on
  its old parasitics on both this pass and the ECO trial, and lost about
  0.05 to 0.06 ns on its loads after the route each time.

Layout by unit: ``runs/sixth_pass_units.png`` (``make unit_image`` on this
build).
