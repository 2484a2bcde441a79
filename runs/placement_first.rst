First placement of the full RTL
===============================

This run took the netlist of 67,492 cells (ABC delay script, no adder map)
through ``make place``: floorplan, grid, scan flops, global placement, scan
chains, repair and detailed placement. It is the first run on the full RTL
and decided two changes to the flow.

.. image:: placement_first.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die and core
     - 2,896.8 x 1,931.2 um and 2,864.0 x 1,909.4 um
   * - band between the macro rows
     - 479 to 1,453 um
   * - scan flops, chains and lockup latches
     - 7,437 flops in chains of 302 (ring_clk) and 1,019 to 1,020, 26 latches
   * - design area after repair
     - 2,727,151 um2, 50% of the core
   * - worst setup slack, slow corner
     - -9.541 ns
   * - worst data-path slack, slow corner
     - -2.018 ns
   * - worst hold slack, ideal clocks
     - -0.396 ns

The tool's own lines::

    final |      19 |       0 |        3 |      0 |     0 |    -0.0% |   -9.541 |     -111.6 |   -18786.7 |   5231 | u_output_stage/read_pointer\[3\]$_DFFE_PN0P_/SCE
    worst slack max -9.541
    tns max -18825.318
    Design area 2727151 um^2 50% utilization.

Diagnosis
---------

The worst slack is on the scan enable. ``repair_design`` drove its 7,500
loads through a chain of 16 ``buf_16`` cells in series, 8.6 ns from the pin,
and the flow's own mode timed that net at the core period. In sign-off the
enable is constant in both modes, and scan shift gives it 40 ns. The flow's
mode now gives paths from ``scan_en`` three core periods for setup and keeps
their hold check, so that hold repair still covers them.

The keep-out check also failed after global placement: the timing-driven
placer keeps buffers of its own and puts some inside the macro keep-outs. The
placer now drops them (``-keep_resize_below_overflow 0``), and repair adds
buffers after it, inside the rows.

Without the scan enable, 111 register paths miss by more than 0.59 ns. They
are RTL paths and need changes to the lanes:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack (ns)
     - Paths
   * - ``u_mapper/exp_q``, ``exp_i``
     - ``g_lane[*].u_lane/u_correlator/q_q``, ``q_i``, ``i_q``, ``i_i``
     - -2.018
     - 68
   * - ``g_lane[*].u_lane/u_correlator/clear_pass``, ``add_symbol``, ``sum_q``
     - ``g_lane[*].u_lane/u_correlator/sum_i``, ``sum_q``
     - about -1.2
     - 19
   * - ``u_sample_window/win_valid``, ``win_first``
     - ``g_lane[*].u_lane/u_farrow_i/c3``, ``u_farrow_q/c3``
     - -1.388
     - 22
   * - ``u_sequencer/iteration_sbank``
     - ``u_sequencer/last_slot``
     - -0.946
     - 4

The expected symbols from the mapper fan out to every lane's correlator
multiply in one cycle, across the band. The Farrow ``c3`` path runs from the
window's markers through the tap select into the first multiply-add.

Not checked here: hold with a built tree, routing, and the fast corner.
Figures rest on the SRAMs' typical view and are estimates.
