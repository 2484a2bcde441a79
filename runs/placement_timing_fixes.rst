Placement after the RTL timing fixes
====================================

This run placed the RTL of commit b740d03, which carries the four fixes for
the long paths of the first placement (expected symbols registered in each
lane, the correlator's sums split, hypotheses loaded one cycle early on
``win_load``, and the re-demodulation pass's last slot precomputed). It ran
the flow's stages from synthesis to detailed placement with six threads.

.. image:: placed.png
   :width: 600

Two runs
--------

The first attempt used the flow as committed then, in which global
placement dropped its own timing-driven buffers. ``repair_design`` then met
72,420 slew, capacitance and fanout violations, led by the scan enable and
the core reset with thousands of unbuffered loads each (slews up to 351 ns),
and it had not finished its first pass after 26 minutes::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     62846

It was stopped. The second run kept the placer's buffers (+11.4% area).
``repair_design`` then finished in minutes with 1,054 buffers on 322 nets, and
the scan stage's legalization moved the buffers that had landed in the
macro keep-outs out of them; the floorplan check passed on both the stitched
and the placed database. ``flow/global_place.tcl`` now keeps the buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - cells after synthesis
     - 67,492
     - 65,597
   * - worst setup slack, slow corner
     - -9.541 (data paths -2.018)
     - -0.355
   * - total negative slack
     - -18,825.3
     - -1.446
   * - worst hold slack, ideal clocks
     - -0.396
     - -0.391
   * - design area
     - 2,727,151 um2, 50%
     - 2,725,848 um2, 50%

The placed WNS is within the target of 0.59 ns (5% of the period). The
tool's own lines::

    final |  1 |  314 |  105 |  0 |  97 |  +0.1% |  -0.365 |  -8.4 |  -1.8 |  12 | g_lane\[3\].u_lane/u_farrow_q/c3\[10\]$_DFF_P_/D
    worst slack max -0.355
    tns max -1.446
    worst slack min -0.391
    Design area 2725848 um^2 50% utilization.

The eleven endpoints left below zero are the Farrow ``c3`` registers of the
tap select stage and two correlator pair sums:

.. code-block:: text

    g_lane[3].u_lane/u_farrow_q/c3[10]   -0.355
    g_lane[2].u_lane/u_farrow_i/c3[10]   -0.287
    g_lane[2].u_lane/u_farrow_i/c3[9]    -0.218
    g_lane[0].u_lane/u_correlator/pair_i[19]  -0.128

Open
----

* 47 pins still exceed the SDC's 0.75 ns maximum transition after timing
  repair, on nets of the hypothesis grid (slews up to 2.0 ns). The next
  ``repair_design`` after the clock tree must clear them.
* Hold is not repaired yet, and is read here with ideal clocks only.
* Routing, the fast corner and extracted parasitics were not run. Figures
  rest on placement parasitics and the SRAMs' typical view, and are
  estimates.
