Repair after the clock tree, and global route
=============================================

This run took a copy of the placed database of the current flow, built the
clock tree with ``flow/cts_trial.tcl``, and then ran the two new stages on
it with four threads: ``flow/cts_repair.tcl`` and ``flow/global_route.tcl``,
each called as the new targets ``make cts_repair`` and ``make global_route``
call it, on the copy. It stops at global
route; detailed routing was not started. Setup figures are at the slow
corner and hold at the fast corner, both with propagated clocks.

What the stages do
------------------

``flow/cts_repair.tcl`` sets ``::clock_tree_built``, reads the SDC again so
that the port budgets count from the tree's mean arrival, and estimates
placement parasitics. It then runs ``repair_design``, buffers the few nets
that ``repair_design`` leaves over the slew limit, legalizes with the
``conb_1`` padding, repairs setup, removes the rebuffer chains that this
repair strings, repairs setup again without new buffers, and repairs hold
with a margin of 0.05 ns. Each step writes one summary line.

``flow/global_route.tcl`` routes signals on met1 to met4 and the clock on
met3 and met4, with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to
met4. It measures how full the placer left the channels between the SRAMs
and puts a soft blockage over any channel filled past 30%. It then runs
``global_route`` with a congestion report, ``repair_antennas`` with five
iterations and a ratio margin of 30, estimates parasitics from the routes
and reports timing at ss and ff.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree, before repair
     - After repair
     - Global route
   * - worst setup slack, ss (ns)
     - -0.355, ideal clocks
     - -39.074
     - -2.430
     - -2.994
   * - worst setup slack of the ``clk`` group, ss (ns)
     - -0.355
     - -39.074
     - -0.058
     - -1.397
   * - total negative slack, ss (ns)
     - -1.446
     - -20,489.0
     - -176.7
     - -450.6
   * - worst hold slack, ff (ns)
     - -0.391, ideal clocks
     - -0.256
     - 0.069
     - 0.073
   * - pins over the slew limit
     - 47
     - 1,517
     - 4
     - 660, 534 of them diode pins
   * - global route overflow
     - -
     - -
     - -
     - 0 on every layer
   * - design area (um2)
     - 2,725,848
     - -
     - 2,754,244, 50%
     - not reported

The tool's own lines::

    repair: tree    setup ss -39.074 ns, tns ss -20488.972 ns, hold ff  -0.256 ns, slew violators 1517, cap violators 8
    repair: design  setup ss  -2.578 ns, tns ss  -230.714 ns, hold ff  -0.256 ns, slew violators 49, cap violators 1
    repair: buffered 5 nets that repair_design left over the slew limit
    repair: buffers setup ss  -2.578 ns, tns ss  -230.714 ns, hold ff  -0.256 ns, slew violators 2, cap violators 1
    repair: setup   setup ss  -2.418 ns, tns ss  -178.790 ns, hold ff  -0.256 ns, slew violators 4, cap violators 1
    repair: removed 121 chained rebuffer cells
    repair: resize  setup ss  -2.418 ns, tns ss  -177.894 ns, hold ff  -0.256 ns, slew violators 4, cap violators 1
    repair: hold    setup ss  -2.418 ns, tns ss  -177.894 ns, hold ff   0.069 ns, slew violators 4, cap violators 1
    repair: final   setup ss  -2.430 ns, tns ss  -176.720 ns, hold ff   0.069 ns, slew violators 4, cap violators 1
    route: 4 channels, 0 filled past 30%, soft blockages over those
    route: global route took 92 s
    route: antenna repair took 268 s
    route: setup ss -2.994 ns, tns ss -450.591 ns, hold ff 0.073 ns, hold tns ff 0.000 ns, slew violators 660, cap violators 4
    latency: clk       7680 pins, insertion 2.927 to 3.692 ns, mean 3.464, skew 0.765 ns
    latency: ring_clk   302 pins, insertion 2.844 to 3.364 ns, mean 3.128, skew 0.521 ns

Global route usage by layer, after the router's extra iterations:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - met1
     - 566,921
     - 134,928
     - 23.8%
     - 0
   * - met2
     - 602,644
     - 128,654
     - 21.4%
     - 0
   * - met3
     - 640,428
     - 88,634
     - 13.8%
     - 0
   * - met4
     - 408,789
     - 24,665
     - 6.0%
     - 0

Causes and fixes
----------------

The tree's gate copies left their enables unbuffered. ``flow/cts_trial.tcl``
gives each clock gate a copy for each leaf cluster, 727 in all, and joins
every copy of a lane's gate to that gate's one enable net. Each enable then
fans out to up to 100 copies across the die with slews up to 54 ns, which
gave the tree's -39 ns and most of its 1,517 slew violators. The first
``repair_design`` buffers those nets, and the worst slack falls to -2.6 ns.

The 47 slew violators that placement left sit on five nets of the
hypothesis grids. The grid index is a constant for each grid, so the timer
holds these nets at constants and ``repair_design`` skips them, while the
limit check still reads their slew (up to 2.03 ns). The stage puts a buf_8
beside each such driver, which cleared all five. Constant propagation in
synthesis would remove the logic instead.

The first setup repair strung 80 ``rebuffer`` buf_1 cells in series on one
correlator sum (``g_lane[1]``, ``sum_q[3]``) and left it at -2.315 ns, where
placement had it within 0.36 ns. The stage now removes every new rebuffer
cell that drives or follows another new one (121 in this run) and repairs
setup again by sizing and swapping only. The ``clk`` group's worst slack
then is -0.058 ns, on ``g_lane[0]`` ``pair_i[20]`` through a chain of nine
``maj3`` cells, with 0.39 ns of clock skew against it.

The worst slack overall, -2.430 ns, and most of the total are the flow
mode's own paths from ``scan_en`` into ``ring_clk`` registers of the
register file. In the flow mode ``scan_en`` is free, its input delay counts
from the tree's mean arrival (3.5 ns plus a budget of 4.7 ns), and its
buffer chain across the die takes another 5.4 ns, against the crossing bound
of 11.764 ns. Sign-off never sees these paths, since ``scan_en`` is a
constant in the func and shift modes. Repair spends passes on them all the
same.

The channels between the SRAMs hold no cells (0 to 1% of their area), so no
soft blockage was needed. The first pass of the router overflowed and
fourteen extra iterations removed all of it; the final usage is 17% of the
derated resources, at most 24% on met1. The congestion report is empty, so
the picture ``congestion.png`` that ``make global_route`` draws from it
shows only the macros.

Antenna repair found 805 violations in its first iteration. Over five
iterations it inserted 327 jumpers and 4,197 diodes, and ``check_antennas``
then found no net or pin violation. It took 268 s, about three times the
global route itself, so it stays in the stage.

Global-route parasitics cost setup. The ``clk`` group falls from -0.058 to
-1.397 ns, led by the CORDIC's ``next_y[18]`` of the fifth iteration, whose
path runs through ``_1`` cells at slews of 0.5 to 0.7 ns and meets 0.41 ns
of clock skew. Slew violators rise from 4 to 660 pins, 534 of them
diodes that sit on slow nets and count as pins of their own; of the other
126, the SRAM address and data inputs are the worst, at up to 1.09 ns. The stage runs no repair after routing, so
none of this is mended yet.

Open
----

* ``ring_clk`` breaks the slew limit at its port (1.56 ns) and the port's
  capacitance limit (0.206 pF against 0.199), because the tree builder put
  the ring tree's root buffer far from the pin. Clock nets are not repaired
  here; the tree step must place a buffer at the pin.
* One derotator net in ``g_lane[3]`` (0.813 ns) breaks the slew limit after
  setup repair.
* The flow mode's ``scan_en`` paths into ``ring_clk`` fail by up to 2.4 ns.
  The SDC's flow mode could bound them like the other test paths.
* After global route, setup misses by 1.4 ns in the ``clk`` group and 660
  pins break the slew limit. The next step is ``repair_design`` and
  ``repair_timing`` on global-route parasitics, with an incremental route,
  before detailed routing.
* Clock skew of ``clk`` is 0.765 ns against the specification's 0.6 ns, and
  its latest pin arrives at 3.692 ns against 3.5 ns, as in the clock-tree
  trial.
* ``make cts_repair`` ends with ``scripts/clock_latency.tcl``, which fails
  on that skew, so the target fails as ``make cts_trial`` does, after it has
  written its database.
* Not checked: detailed routing, extraction and sign-off's own timing, the
  typical corner, IR drop, and DRC after the diodes. The figures are
  estimates, since they rest on placement or global-route parasitics and on
  the SRAMs' typical view, derated.
