Where the area and power go: release 1.1
========================================

This record reads the finished release 1.1 build (run record "Release
1.1: one make at c5f9129 and the release run") and says where its cells,
its area and its workload power go. Nothing was built or run again. The
figures come from one run of

.. code-block:: text

   python3 scripts/area_power_report.py BUILD --out build/reports

on that build folder, 4 threads, 78 seconds. It dumps every stage's
database from ``1_synth.v`` to ``final.odb`` with
``scripts/area_power_dump.tcl``, reads ORFS's ``synth_stat.txt``, and
takes the power of each instance from sign-off's ``power/instances.tsv``
and the activity of each pin from ``activity/activity.tcl``. Its tables
are in ``build/reports/area_power.txt``. Power is at tt on the sign-off
workload, with extracted parasitics.

Cells and area by unit
----------------------

You can see that the lanes and the pass sequencer hold 84% of the cell
area. Each lane is about 13,600 cells. The sequencer's CORDIC alone is
7,678 cells and 8.6% of the area. The counts below are the final layout's
standard cells without fill, taps, antenna diodes and SRAMs. Cells that the
flow adds under a unit's path count in that unit. A flow cell with a flat
name counts in the unit whose pins it alone drives.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells after synthesis
     - Cells, final
     - Area (um2)
     - Share of the area
   * - Pass sequencer
     - 11,956
     - 12,771
     - 133,327
     - 17.7%
   * - Sequencer: CORDIC (``u_cordic``)
     - 7,409
     - 7,678
     - 64,969
     - 8.6%
   * - Sequencer: correlation queue (``u_queue``)
     - 1,043
     - 1,181
     - 26,841
     - 3.6%
   * - Sequencer: estimate update (``u_estimates``)
     - 431
     - 413
     - 5,381
     - 0.7%
   * - Sequencer: argmax (``u_argmax``)
     - 206
     - 218
     - 3,131
     - 0.4%
   * - Lane 0 (lanes 1 to 3 each within 1%)
     - 12,367
     - 13,705
     - 125,392
     - 16.7%
   * - Lane 0: correlator
     - 3,517
     - 3,988
     - 34,040
     - 4.5%
   * - Lane 0: derotator
     - 2,895
     - 3,118
     - 24,968
     - 3.3%
   * - Lane 0: Farrow interpolator I and Q
     - 4,348
     - 4,658
     - 39,990
     - 5.3%
   * - Lane 0: clock gate copies
     - 1
     - 228
     - 5,042
     - 0.7%
   * - Lane 0: sine and cosine table
     - 552
     - 565
     - 4,169
     - 0.6%
   * - Lane 0: phase accumulator
     - 241
     - 248
     - 2,644
     - 0.4%
   * - Lanes 1 to 3
     - 37,101
     - 40,794
     - 374,374
     - 49.7%
   * - Sample window
     - 637
     - 1,708
     - 25,158
     - 3.3%
   * - Output stage
     - 895
     - 1,060
     - 24,677
     - 3.3%
   * - Flat cells feeding several units
     - 0
     - 983
     - 12,333
     - 1.6%
   * - Clock tree, flat names
     - 0
     - 708
     - 7,263
     - 1.0%
   * - Every other unit
     - 2,633
     - 3,301
     - 50,149
     - 6.7%
   * - Total
     - 65,589
     - 75,030
     - 752,673
     - 100%

The 4,266 antenna diodes (10,675 um2) bring the total to sign-off's
``placed_cells`` of 79,296 and ``cell_area_um2`` of 763,348. Flip-flops
and lockup latches are 7,974 cells and 244,597 um2, a third of the area.

Cells by stage
--------------

Timing-driven global placement adds the most cells. Its two
``repair_design`` passes inside ``global_placement -timing_driven`` leave
9,699 buffers named ``placeN`` and 18 named ``wireN``, and size up 3,799
cells, for 74,000 um2 (the placer's log: "Total timing-driven delta area:
74790.80 (+11.34%)"). The floorplan stage's ``remove_buffers`` had taken
out 4,008 synthesis buffers just before, so placement puts back more than
twice as many. Of the placement buffers, 6,662 sit inside the four lanes,
1,455 in the sequencer and 619 on nets that feed several units.

.. list-table::
   :header-rows: 1

   * - Stage
     - Added
     - Removed
     - Cells after
     - Area after (um2)
     - What the names say
   * - Synthesis
     - 
     - 
     - 65,589
     - 590,981
     - 
   * - Floorplan
     - 354 (ties)
     - 4,032
     - 61,911
     - 572,558
     - 4,008 synthesis buffers removed; 45,987 taps aside
   * - Scan replacement
     - 0
     - 0
     - 61,911
     - 622,279
     - 7,946 flops become scan flops, +49,721 um2
   * - Global placement
     - 9,717
     - 0
     - 71,628
     - 696,302
     - 9,699 ``place`` buffers, 18 ``wire``, 3,799 sized up
   * - Scan stitch
     - 28
     - 8
     - 71,648
     - 696,692
     - 28 lockup latches ``scan_lockup_*``
   * - Placement repair
     - 1,393
     - 4
     - 73,037
     - 717,273
     - 1,108 ``repair_design``, 162 port buffers, 122 ``rebuffer``
   * - Clock tree
     - 1,696
     - 6
     - 74,727
     - 746,684
     - 988 gate copies, 314 leaves, 223 leaf inverters, 61 tap drivers, 66 ring tree cells
   * - Clock-tree repair
     - 268
     - 6
     - 74,989
     - 751,658
     - 144 ``repair_design``, 116 ``rebuffer``, 6 slew buffers, 2 hold buffers
   * - Global route
     - 4,167
     - 1
     - 75,030
     - 762,945
     - 4,125 antenna diodes, 42 ``repair_design``
   * - Detailed route
     - 141
     - 0
     - 75,030
     - 763,298
     - 141 antenna diodes
   * - Post-route ECO
     - 0
     - 0
     - 75,030
     - 763,348
     - 21 and 2 cells resized

Against synthesis, the flow adds 13,498 cells and takes away 4,057, so
the final layout holds 9,441 more standard cells and 4,266 diodes. The
clock tree's 988 copies of the six clock gates (``sdlclkp_4``, at most
eight registers each) take 22,251 um2, three times the rest of the clock
tree's cells.

Hold buffers
------------

The flow inserts two hold buffers in all, both at the clock-tree repair,
and both stay to the end. Neither is on a scan shift path. Each drives
the reset of one reset synchronizer, ``u_core_reset`` and
``u_ring_reset``: the ``RESET_B`` pins of its two stages (a removal check)
and the test-mode bypass mux. Global route and the ECO insert none. The
hold repair at the clock tree took hold at ff from -0.229 ns to +0.052 ns
with these two buffers and sizing, so hold buffers cost nothing worth
recovering here.

Power by class and by unit
--------------------------

Sign-off's 122.6 mW is the sum of ``instances.tsv`` (90.62 mW) and
32.0 mW that sign-off adds for the SRAMs: the limits file's
``power.macro_mw`` gives 4 mW for each of the eight macros. So the
``macro_power_mw`` of 47.92 mW is 15.92 mW from the SRAMs' typical
Liberty view plus those 32.0 mW, and both parts are estimates. The
classes of the script agree with ``report.json`` to 0.01 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Share
   * - Clock tree (buffers, inverters, dummy loads, 988 gate copies)
     - 19.47
     - 15.9%
   * - Flip-flops and latches
     - 29.05
     - 23.7%
   * - Combinational
     - 26.18
     - 21.3%
   * - SRAMs, Liberty
     - 15.92
     - 13.0%
   * - SRAMs, 8 x 4 mW assumed
     - 32.00
     - 26.1%
   * - Total
     - 122.62
     - 100%
   * - Total without the SRAMs
     - 74.70
     - 60.9%

.. list-table::
   :header-rows: 1

   * - Unit (SRAMs aside)
     - Clock tree
     - Flops
     - Combinational
     - Total (mW)
   * - Lane 0
     - 2.26
     - 5.13
     - 6.37
     - 13.76
   * - Lanes 1 to 3, each
     - 1.76 to 1.92
     - 3.77 to 3.82
     - 5.33 to 5.37
     - 10.87 to 11.05
   * - Clock tree cells with flat names
     - 10.77
     - 
     - 
     - 10.77
   * - Pass sequencer
     - 
     - 6.97
     - 0.05
     - 7.02
   * - Sample window
     - 0.64
     - 1.70
     - 1.21
     - 3.55
   * - Every other unit
     - 0.30
     - 3.88
     - 2.49
     - 6.67

Of the 29.05 mW in registers, about 22.7 mW is clock-pin power. Lane 0
draws more than the others because it also runs the re-demodulation pass.

Clock gates and idle registers
------------------------------

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Copies
     - Registers
     - Open share
     - Gates (mW)
     - Registers (mW)
   * - ``g_lane[0].u_lane_gate``
     - 210
     - 1,113
     - 0.868
     - 2.26
     - 5.13
   * - ``g_lane[1..3].u_lane_gate``
     - 203 to 235
     - 1,110 to 1,114
     - 0.650
     - 1.76 to 1.92
     - 3.76 to 3.82
   * - ``u_window_gate``
     - 59
     - 310
     - 0.863
     - 0.64
     - 1.69
   * - ``u_output_stage/u_fifo_gate``
     - 69
     - 400
     - 0.214
     - 0.31
     - 0.53

The open share is the gated clock's toggle rate over ``clk``'s, and the
enable's duty gives the same figure. The lane gates are open for most of
the workload, so they save little.

The registers that idle are mostly ungated. The script estimates the
clock-pin power of each register from the registers of the same cell whose
D and Q stay quiet (19.9 to 24.6 fJ per clock edge for the scan flops).

.. list-table::
   :header-rows: 1

   * - Register group
     - Registers
     - Power (mW)
     - Clock pin (mW)
     - Q toggles per cycle
     - Clock leaves (mW)
   * - Sequencer CORDIC, ungated
     - 755
     - 2.56
     - 2.56
     - 0.001
     - 0.94
   * - Sequencer correlation queue, ungated
     - 584
     - 2.44
     - 2.44
     - 0.000
     - 0.68
   * - Sequencer pass control, ungated
     - 339
     - 1.43
     - 1.38
     - 0.009
     - 0.46
   * - Each lane's control and tap registers, gated
     - 283
     - 0.66 to 0.89
     - 0.66 to 0.89
     - 0.000
     - 0.28 to 0.36
   * - Posterior writer, ungated
     - 213
     - 0.91
     - 0.87
     - 0.011
     - 0.06
   * - Sample writer, ungated
     - 191
     - 0.83
     - 0.78
     - 0.014
     - 0.19
   * - Status push, ungated
     - 132
     - 0.56
     - 0.55
     - 0.001
     - 0.01

The CORDIC works for about 26 cycles of each 4,174-cycle iteration, yet
its 755 flops take a clock edge every cycle, so 99.9% of their 2.56 mW is
clock power and their Q toggles on 0.1% of edges. Nine ungated groups
toggle on under 1% of edges: 2,219 registers with 7.83 mW of clock-pin
power and 2.26 mW in the clock leaves that feed only them, about 10 mW,
or 13% of the power without the SRAMs.

Causes
------

Timing-driven global placement adds the most cells (9,717 and 74,000 um2),
more than twice the synthesis buffers removed before it, and most of them
inside the lanes. The clock gate copies add 988 cells and 8.7 mW. The
four lanes hold two thirds of the area and 62% of the logic power, and
within a lane the correlator, the derotator and the two Farrow
interpolators hold 79% of its area. The CORDIC is the largest single
unit at 7,678 cells. The clock dominates the register power, and the
sequencer's CORDIC, correlation queue and pass control idle ungated for
almost the whole workload.

What was not checked
--------------------

The clock-pin power is an estimate from idle registers of the same cell,
not a Liberty split by pin. The activity comes from a simulation without
cell delays, so glitch power is left out, as sign-off notes. The SRAM
power rests on their typical view and on the 4 mW assumption, and is an
estimate. A flat-named cell whose loads lie in several units is counted
as shared rather than split. The script stops with a FAIL line and exit
status 1 on a missing file or an unparsed line: with a copy of
``instances.tsv`` cut in mid-line it stopped with "unparsed line 224588",
and with one cut after 1,000 lines with "124,292 instances of final.odb
are not in" the table. No failure test of it runs in CI.
