Worst setup paths of the second full pass
=========================================

This record reads the 20 worst setup endpoints of the second full pass
before anything is changed, and names the cause of each. You can repeat it
with ``scripts/worst_paths.tcl``: it loads the routed database of that pass
(``6_route``) at ss_100C_1v60 in functional mode, on sign-off's own
extraction of it (the SPEF with the ``|`` divider), reports the paths with
every pin, and measures each one. It reads the same paths' hold margins at
ff_n40C_1v95 in a second session (``PATHS_CORNER``), and tries a few cell
swaps in memory without writing the database. It ran on two threads. The
session reads the same figures as sign-off::

    worst_paths: 548 drivers without parasitics, 0 of them with loads
    worst_paths: worst setup slack -0.169 ns, TNS -0.827 ns

Paths
-----

Launch and capture are the clock arrivals at the two registers, with the
capture edge's period taken off. Skew is capture less launch after the
clock reconvergence pessimism credit, so a negative skew works against the
path. Cell and wire delays are sums over the data path, from the launch
register's clock-to-output arc to the endpoint pin. The box and length are
from the pin positions of the path's cells; the length is the sum of the
Manhattan distances from each driver to its next load.

.. list-table:: The 20 worst setup endpoints, second full pass, ss, functional mode
   :header-rows: 1

   * - #
     - Start to end
     - Slack (ns)
     - Cell / wire (ns)
     - Stages
     - Largest fanout
     - Launch / capture / skew (ns)
     - Box (um)
     - Length (um)
     - Units
     - Cause
   * - 1
     - ``g_lane[1]/tap_held[1]`` to ``g_lane[1]/farrow_i/c3[9]``
     - -0.169
     - 10.81 / 0.056
     - 23
     - 13
     - 3.151 / 2.731 / -0.286
     - (653, 826) to (1247, 1046)
     - 987
     - lane 1
     - skew, slow launch flop, fanout tree
   * - 2
     - ``g_lane[2]/tap_held[1]`` to ``g_lane[2]/farrow_q/c3[9]``
     - -0.148
     - 11.02 / 0.029
     - 26
     - 11
     - 3.052 / 2.802 / -0.085
     - (992, 817) to (1297, 915)
     - 706
     - lane 2
     - slow launch flop, fanout tree
   * - 3
     - ``g_lane[2]/corr/q_q[0]`` to ``g_lane[2]/corr/pair_i[19]``
     - -0.145
     - 10.93 / 0.017
     - 19
     - 3
     - 3.099 / 2.741 / -0.193
     - (1684, 836) to (1911, 1040)
     - 478
     - lane 2
     - logic depth, skew
   * - 4
     - ``g_lane[2]/farrow_i/y[3]`` to ``g_lane[2]/derot/i_cosine[18]``
     - -0.097
     - 10.76 / 0.018
     - 18
     - 15
     - 3.171 / 2.777 / -0.288
     - (1441, 942) to (1516, 1065)
     - 437
     - lane 2
     - skew (two spine halves), logic depth
   * - 5
     - ``g_lane[1]/tap_held[1]`` to ``g_lane[1]/farrow_i/c3[10]``
     - -0.093
     - 10.93 / 0.056
     - 24
     - 13
     - 3.151 / 2.819 / -0.198
     - (654, 826) to (1247, 1054)
     - 978
     - lane 1
     - skew, slow launch flop, fanout tree
   * - 6
     - ``window/sample_q[9][1]`` to ``g_lane[1]/farrow_q/c3[9]``
     - -0.090
     - 10.98 / 0.031
     - 20
     - 11
     - 3.067 / 2.835 / -0.067
     - (883, 815) to (1160, 1043)
     - 664
     - window to lane 1
     - slow launch flop, fanout into lane
   * - 7
     - ``g_lane[0]/corr/i_i[3]`` to ``g_lane[0]/corr/pair_i[19]``
     - -0.028
     - 10.74 / 0.015
     - 19
     - 3
     - 3.168 / 2.743 / -0.260
     - (2219, 910) to (2375, 1111)
     - 536
     - lane 0
     - logic depth, skew
   * - 8
     - ``g_lane[0]/corr/soft_i_registered[1]`` to ``g_lane[0]/corr/i_q[18]``
     - -0.022
     - 10.69 / 0.020
     - 20
     - 14
     - 3.163 / 2.735 / -0.264
     - (2438, 924) to (2514, 1092)
     - 390
     - lane 0
     - skew, fanout
   * - 9
     - ``g_lane[2]/tap_held[1]`` to ``g_lane[2]/farrow_i/c3[10]``
     - -0.018
     - 10.74 / 0.108
     - 25
     - 22
     - 3.052 / 2.651 / -0.267
     - (535, 817) to (1297, 915)
     - 1064
     - lane 2
     - slow launch flop, fanout tree, skew
   * - 10
     - ``g_lane[3]/corr/i_i[0]`` to ``g_lane[3]/corr/pair_i[19]``
     - -0.014
     - 10.81 / 0.012
     - 19
     - 3
     - 3.091 / 2.716 / -0.183
     - (1724, 1057) to (1790, 1220)
     - 352
     - lane 3
     - logic depth, skew
   * - 11
     - ``g_lane[0]/corr/soft_i_registered[1]`` to ``g_lane[0]/corr/i_q[17]``
     - -0.004
     - 10.70 / 0.021
     - 20
     - 14
     - 3.163 / 2.753 / -0.246
     - (2442, 924) to (2514, 1095)
     - 391
     - lane 0
     - skew, fanout
   * - 12
     - ``g_lane[2]/tap_held[1]`` to ``g_lane[2]/farrow_i/c3[9]``
     - +0.001
     - 10.55 / 0.108
     - 24
     - 22
     - 3.052 / 2.628 / -0.291
     - (537, 817) to (1297, 921)
     - 1066
     - lane 2
     - slow launch flop, fanout tree, skew
   * - 13
     - ``g_lane[0]/corr/sum_q[1]`` to ``g_lane[0]/corr/sum_q[24]``
     - +0.009
     - 10.43 / 0.009
     - 20
     - 5
     - 3.110 / 2.872 / -0.074
     - (2185, 885) to (2274, 1117)
     - 508
     - lane 0
     - logic depth, enable-flop setup
   * - 14
     - ``g_lane[3]/tap_held[1]`` to ``g_lane[3]/farrow_i/c3[10]``
     - +0.016
     - 10.84 / 0.042
     - 24
     - 14
     - 3.169 / 2.800 / -0.204
     - (807, 817) to (1321, 983)
     - 911
     - lane 3
     - slow launch flop, fanout tree, skew
   * - 15
     - ``g_lane[0]/corr/sum_q[1]`` to ``g_lane[0]/corr/sum_q[22]``
     - +0.033
     - 10.42 / 0.009
     - 20
     - 5
     - 3.110 / 2.886 / -0.059
     - (2201, 885) to (2274, 1117)
     - 507
     - lane 0
     - logic depth, enable-flop setup
   * - 16
     - ``g_lane[2]/corr/soft_i_registered[2]`` to ``g_lane[2]/corr/i_i[18]``
     - +0.034
     - 10.80 / 0.014
     - 22
     - 10
     - 3.040 / 2.750 / -0.126
     - (1674, 891) to (1776, 1027)
     - 310
     - lane 2
     - skew, fanout
   * - 17
     - ``g_lane[0]/corr/soft_q_registered[2]`` to ``g_lane[0]/corr/q_q[18]``
     - +0.039
     - 10.58 / 0.015
     - 22
     - 11
     - 3.168 / 2.702 / -0.302
     - (2248, 902) to (2386, 1097)
     - 476
     - lane 0
     - skew, fanout
   * - 18
     - ``g_lane[3]/corr/i_i[0]`` to ``g_lane[3]/corr/pair_i[20]``
     - +0.041
     - 10.92 / 0.013
     - 19
     - 3
     - 3.091 / 2.716 / -0.183
     - (1724, 1057) to (1800, 1220)
     - 372
     - lane 3
     - logic depth, skew
   * - 19
     - ``window/sample_q[9][1]`` to ``g_lane[1]/farrow_q/c3[10]``
     - +0.042
     - 10.95 / 0.031
     - 20
     - 11
     - 3.067 / 2.835 / -0.067
     - (883, 815) to (1160, 1043)
     - 668
     - window to lane 1
     - slow launch flop, fanout into lane
   * - 20
     - ``g_lane[1]/corr/i_i[0]`` to ``g_lane[1]/corr/pair_i[19]``
     - +0.045
     - 10.78 / 0.008
     - 19
     - 4
     - 3.201 / 2.843 / -0.158
     - (1798, 1236) to (1929, 1269)
     - 222
     - lane 1
     - logic depth, skew


Every path lies inside the lanes' part of the band, between x 535 and
2,514 um and y 815 and 1,269 um. No path touches an SRAM or a port, and
only paths 6 and 19 leave a unit, from the sample window into lane 1.

Causes
------

Wire delay is not the cause. It is 0.008 to 0.108 ns per path (0.032 ns
on average) against 10.4 to 11.0 ns of cell delay. The placement spread
shows up as load on the cells instead.

Clock skew works against every one of the 20 paths. The capture register's
clock arrives 0.059 to 0.302 ns before the launch register's after the
reconvergence credit (0.190 ns on average, 0.286 ns on the worst path).
On the worst path the two clocks part at ``clock_spine_west`` at 1.40 ns,
so 1.75 ns of the launch clock and 1.46 ns of the capture clock run on
separate branches. Their 5% derates cost 0.160 ns and the nominal
difference 0.126 ns, of which about 0.1 ns is the launch clock gate
(0.50 ns from a leaf inverter slew of 0.33 ns, against 0.40 ns). The
registers of one lane hang from several taps, because the taps are
assigned by position and each lane's cells spread over 1.0 to 1.7 mm of
the band (lane 1 from x 615 to 1,972 um, lane 0 from 894 to 2,605 um at
the 5th and 95th percentiles). Launch and capture share a tap only on
paths 10, 18 and 20, and the skew is still -0.16 to -0.18 ns there.

Slow launch registers are the largest single item on the eight paths that
start at a lane's ``tap_held[1]`` or at the window's ``sample_q[9][1]``
(paths 1, 2, 5, 6, 9, 12, 14 and 19). These registers are
``sedfxtp_4``, whose clock-to-output delay at ss is 1.41 to 1.67 ns at
this light load (0.018 pF), against 0.71 ns for ``sdfxtp_2``. The same
paths carry the tap select to a lane's whole Farrow interpolator through
2.0 to 3.6 ns of placement buffers, over 660 to 1,070 um. One of them is
a ``dlymetal6s2s_1`` delay cell (``g_lane[1].u_lane/place17542``, 0.525 ns)
on paths 1 and 5.

Logic depth limits the correlator paths (3, 7, 10, 18 and 20). Each
carries a ripple carry of ten ``maj3_4`` cells at about 0.71 ns each,
7.0 to 7.2 ns of the 11 ns, in a box only 66 to 227 um wide. Paths 13 and
15 also pay the 0.89 ns setup time of an enable flop.

Fixes
-----

The figures below were measured in memory on this database, except where
marked. Each swap was timed and then put back.

.. list-table:: Fixes and the slack that they recover, ss
   :header-rows: 1

   * - Fix
     - Worst path (-0.169 ns)
     - Design WNS
     - Basis
   * - ``sedfxtp_4`` launch registers to ``sedfxtp_2`` (four cells:
       ``tap_held[1]`` of lanes 1, 2 and 3, window ``sample_q[9][1]``)
     - +0.322 (to +0.153)
     - -0.145, from the paths that these registers do not start
       (3, 4, 7, 8, 10, 11)
     - measured; worst slack from each register: -0.148 to +0.191,
       -0.090 to +0.163, +0.016 to +0.373
   * - Useful skew: capture clock 0.2 ns later on the 11 failing
       endpoints
     - +0.200 (to +0.031)
     - about +0.03; +0.055 together with the row above
     - estimate; onward setup slack of the capture registers 2.54 ns or
       more, hold into them at ff 0.166 ns or more, and 0.2 ns at ss is
       about 0.08 ns at ff (insertion 1.303 against 3.261 ns)
   * - Setup repair by sizing, as the ECO stage does
     - all
     - +0.034 (0.203 recovered)
     - the ECO trials of the second full pass (28 to 30 resized cells);
       not repeated here
   * - Delay cell ``place17542`` to ``buf_2``
     - +0.063 (to -0.106)
     - -0.148 (0.021)
     - measured
   * - Lanes in four placement regions on the tap quadrants, taps
       assigned by unit
     - about +0.1
     - about +0.1
     - estimate from paths 10, 18 and 20, which share a tap; needs a run
       from placement
   * - Faster carry mapping of the correlator adders in synthesis
     - none (path 1 has no long carry)
     - up to several tenths on paths 3, 7, 10, 18, 20
     - not estimated; a new synthesis, with the RTL unchanged

The register swap and useful skew together clear all 20 paths with about
0.05 ns to spare, and both are cell or clock changes that the ECO stage
can make on the routed database. Note that the ECO stage at present keeps
every register at its size, so it cannot make the first fix.
Registers with ``sdfxtp_4`` must keep their size: at drive 2 the paths
from ``g_lane[2].u_lane/u_farrow_i/y[3]`` fell to -0.370 ns and those from
the correlator's ``soft_i_registered`` to -0.234 ns.

What was not checked
--------------------

The register swaps were timed at ss only. Their hold at ff, slew and
capacitance after the swap were not measured; the hold margin from these
registers at ff is 0.284 to 0.720 ns before the swap. The useful-skew row
is an estimate and no tree change was made. Sizing alone by
``repair_timing`` could not be tried in this session: on a database
without an open global route it stopped with signal 11 in
``grt::GlobalRouter::addDirtyNet``. The SRAM paths rest on the macros'
typical view, but none of the 20 paths touches an SRAM.

Fix taken
---------

The slow launch register is a cell choice, not a size that any load
needs. In the ss Liberty, ``sedfxtp_4``'s clock-to-output fall is 1.469 ns
at 0.03 pF and 1.733 ns at 0.1 pF, against 1.170 and 1.483 ns for
``sedfxtp_2`` and 1.106 and 1.590 ns for ``sedfxtp_1``; it is slower than
``sedfxtp_2`` at every load up to about 0.3 pF. Repair had sized the tap
registers up while their loads were large, and the buffering that followed
left them there. The flow now bars ``sedfxtp_4`` in every session
(``flow/load.tcl``), and the ECO stage may size registers, since the clock
pin capacitance within each family is the same (0.0017 pF).

A trial of the placement stage with the cell barred, on the second pass's
stitched database, read -0.243 ns at ss against -0.355 ns before. The skew
against the paths and the lanes' spread along the band are left as they
are on this pass. Lane regions need a run from placement with channels
for the clock and repair buffers, and useful skew needs a change to the
tree stage.
