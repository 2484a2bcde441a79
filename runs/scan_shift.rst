Scan shift simulation
=====================

This run shifted a pattern through every scan chain of the stitched and the
placed database of the current flow. Sign-off does not trace chains, so the
project checks them with its own simulation (``make scan_sim``, with
``SCAN_DB`` naming the database).

How it runs
-----------

``scripts/write_scan_netlist.tcl`` reads the database in OpenROAD, writes its
netlist, and traces each chain from ``scan_in[i]`` through the ``SCD`` pins
and the lockup latches to ``scan_out[i]``. ``scripts/scan_shift_sim.sh``
checks where each chain ends and how well chains 1 to 7 are balanced, then
compiles the netlist in Icarus with the kit's functional cell models
(``-DFUNCTIONAL -DUNIT_DELAY=`` and the kit's primitives) and the project's
behavioural SRAM models. The testbench holds ``test_mode`` and ``scan_en`` at
1 and runs ``clk`` and ``ring_clk`` in phase at 40 ns, as the specification's
shift mode gives.

Every flop starts unknown and no reset is applied, so the first known bit at
``scan_out[i]`` gives the chain's length in the simulation. That length must
equal the traced number of flops, because a lockup latch passes its bit
within the same cycle. The testbench shifts a 256-bit pseudo-random pattern
into each chain, then zeros, and compares every bit from the chain's length
onwards with the bit sent that many cycles before. A mismatch, an unknown bit
or a wrong length fails the chain. Only the pattern's window toggles the
logic, which keeps the four-state simulation near one minute.
``SCAN_PATTERN=1092`` sends a pattern as long as the longest chain.

Chains
------

The placed database has the same chains as the stitched one. No buffer sits
on a shift path yet.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Lockup latches
     - Last flop
   * - 0
     - ``ring_clk``
     - 302
     - 0
     - ``u_register_file/reg_rdata[24]``
   * - 1
     - ``clk``
     - 1,092
     - 5
     - ``u_sample_window/read_data[2][7]``
   * - 2
     - ``clk``
     - 1,092
     - 5
     - ``u_sample_window/read_data[3][6]``
   * - 3
     - ``clk``
     - 1,092
     - 5
     - ``u_sample_window/win_symbol``
   * - 4
     - ``clk``
     - 1,092
     - 4
     - ``g_lane[3].u_lane/symbol[3]``
   * - 5
     - ``clk``
     - 1,092
     - 4
     - ``g_lane[3].u_lane/freq_3[4]``
   * - 6
     - ``clk``
     - 1,092
     - 3
     - ``g_lane[3].u_lane/freq_held[8]``
   * - 7
     - ``clk``
     - 1,092
     - 2
     - ``u_output_stage/storage[5][7]``

Chains 1 to 7 are equal, well within the specification's 10%. All 7,946
scan flops are on a chain. No chain ends on a synchronizer's first stage:
the two reset release synchronizers' first stages head chains 0 and 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - Pattern (bits)
     - Cycles
     - Simulation (s)
     - Whole script (s)
     - Result
   * - stitched
     - 256
     - 1,349
     - 31
     - 45
     - SCAN PASS
   * - placed
     - 256
     - 1,349
     - 54
     - 70
     - SCAN PASS
   * - placed
     - 1,092
     - 2,185
     - 172
     - 187
     - SCAN PASS

Each chain passed every compared bit with no unknown bit. The placed run
reported::

    scan_sim: chain 0 length 302 (traced 302): 1047 passed, 0 failed, 0 of them unknown
    scan_sim: chain 1 length 1092 (traced 1092): 257 passed, 0 failed, 0 of them unknown
    scan_sim: chain 7 length 1092 (traced 1092): 257 passed, 0 failed, 0 of them unknown
    scan_sim: shift PASS
    scan_sim: simulation took 54 s
    SCAN PASS

The tools were OpenROAD for the netlist, Icarus Verilog 13.0 for the
simulation, and the kit's ``sky130_fd_sc_hd`` Verilog models.

Failing inputs
--------------

``tests/scan_sim_fails.sh`` opens the scan enable of one flop on chain 3 in a
copy of the stitched database. The trace does not look at the enable, so the
chain's traced length stays 1,092, but the flop then takes its functional
input in shift mode. The simulation fails on chain 3 alone::

    mutation: opened the scan enable of g_lane\[2\].u_lane/u_derotator/i_cosine\[3\]$_DFF_P_ on chain 3
    scan_sim: chain 3 length 1109 (traced 1092): 19 passed, 238 failed, 238 of them unknown
    scan_sim: shift FAIL
    SCAN FAIL
    test: PASS, the simulation failed on the open scan enable of chain 3

A second run gave chain 3 a traced length of 1,091 on the unchanged netlist,
and the length check failed::

    scan_sim: chain 3 FAIL, first known bit after 1092 cycles, traced length 1091
    scan_sim: chain 3 length 1092 (traced 1091): 126 passed, 132 failed, 1 of them unknown
    scan_sim: shift FAIL

A chain list edited by hand, with chain 1 cut to 900 flops and ending on
``u_core_reset/u_release/stage1``, failed both checks on the chains' ends and
balance::

    scan_sim: FAIL chain 1 ends on a synchronizer's first stage (u_core_reset/u_release/stage1$_DFF_PN0_)
    scan_sim: chains 1 to 7 differ by 18.0% of their mean length
    scan_sim: FAIL chains 1 to 7 are not balanced within 10%

What is not checked
-------------------

The simulation has no delays, so it shows the connections and the lockup
latches' phase but not shift timing. Hold on the shift paths is left to
sign-off's timing in the shift mode. Neither database has a clock tree yet,
so the run must be repeated once the tree and hold repair have put cells on
the clock and shift paths. Capture is not simulated. The simulation is not
yet part of continuous integration.
