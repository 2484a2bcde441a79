Clock gates in the sequencer
============================

The run record "Where the area and power go: release 1.1" finds the
sequencer's CORDIC (755 flops, 2.56 mW) and correlation queue (584 flops,
2.44 mW) clocked on every cycle while their outputs change on 0.1% of the
edges or less, with another 1.62 mW in the clock leaves that feed only
them. The trial gated both with the project's ``clock_gate`` wrapper
(``sky130_fd_sc_hd__sdlclkp_4``, test enable ``scan_en``):

* the CORDIC's fold and twelve iteration stages, enabled in any cycle in
  which an entry enters or one of the first twelve valid bits is set, with
  the valid bits left on ``clk``;
* each row of the correlation queue, enabled only in the cycle that its
  pass's dump loads it.

Function and review
-------------------

On the RTL the change kept every check: the bench's 16 runs bit-exact,
4,174 cycles an iteration, 12 edges of latency on every symbol, no unknown
control output after reset, and sign-off's coverage and mutant checks
(``signoff run --only design,bench,coverage,mutants``, all passed). A
reviewer who read only the requirements and the changed plan worked the
change through (entries back to back and with gaps, sets back to back,
resets in mid-iteration, scan shift and capture, the enable's timing into
the gate, unknowns after reset, the cycle and latency budgets) and
reported three low faults:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Answer
   * - Enable cycle
     - Built as a register, like the window and lane enables, the CORDIC's
       enable opens one edge late and entry 0 takes the last iteration's
       entry 11.
     - The enable is the OR itself. With a registered enable, tried once
       on a copy, the ``workload`` run and seven others fail.
   * - ``LANES = 6``
     - "Three rows" disagrees with one row per search pass at six lanes.
     - Worded as one row of ``LANES`` correlations per search pass.
   * - Mutants
     - An enable stuck at 1 changes no port, so such a mutant survives.
     - Not fixable in the locked testbench; listed.

Clock tree
----------

The tree builder gives each gate a copy for every cluster of at most eight
of its registers, against sixteen behind a free leaf. The trial was taken
through the clock-tree trial and its repair on the release netlist, with
the gates and with the queue's gates alone. The skew below is the flow's
latency report at ss on placement parasitics, flip-flops and SRAM clock pins
together.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Gate copies
     - Free leaves
     - Skew at the tree trial (ns)
     - Skew after repair (ns)
   * - release 1.1
     - 988
     - 314
     - 0.530
     - 0.536
   * - CORDIC and queue gated
     - 1,251
     - 177
     - 0.637
     - 0.644
   * - queue rows gated
     - 1,065
     - 268
     - 0.588
     - not run
   * - CORDIC and queue gated, compressor-tree netlist
     - 1,237
     - 198
     - 0.682
     - not run

With both groups gated, the flip-flops spread from 2.835 to 3.416 ns
against 2.883 to 3.393 ns, and the west sample SRAMs' clocks, fed straight
from tap drivers that the tree's sizing stepped up six times, came 0.12 to
0.17 ns earlier (2.943 ns at ``u_sample_window/g_macro[0]``). Release 1.1's
final skew was 0.053 ns over its tree-trial figure, so either variant would
end over the specification's 0.6 ns limit, and the final skew is the
thinnest sign-off figure. The gates were not kept, and the RTL is as in
release 1.1. The layout below confirms it.

What limits it: the tree balances gate copies and free leaves as equal
stages, and each new gated group moves the tap drivers' sizing and the
SRAM feeds. A gated branch would need its own balancing step, or the
SRAMs' feeds their own delay, before the tree can take more gates inside
0.6 ns.

The netlist with both groups gated was then taken on to the GDS beside the
release build (6 threads), and sign-off's parasitics, slack, clocks and
power checks and the own clock-tree check were run on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - CORDIC and queue gated
   * - Workload power (mW)
     - 122.62
     - 117.07
   * - Clock tree (mW)
     - 19.47
     - 18.69
   * - Flip-flops and latches (mW)
     - 29.05
     - 24.26
   * - Combinational (mW)
     - 26.18
     - 26.20
   * - Skew at ss, ``make check_clock_tree`` (ns)
     - 0.583
     - 0.725, FAIL
   * - Setup at ss after the ECO (ns)
     - +0.052
     - -0.062

The gates save 5.5 mW, 4.5% of the workload power, but the skew ends 0.125
ns over the limit, from ``u_sample_window/g_macro[0]``'s falling clock edge
(2.526 ns) to a lockup latch's ``GATE_N`` (3.251 ns). The ECO round whose
clock edge step works on such edges was not taken, as below. Sign-off's own clock checks passed, since
sign-off sets no skew limit. The ECO's one round on this layout sized 16
cells and rerouted 77 nets, read -0.061 ns after the route with the same
four slew violators, and ended on its no-gain exit, the first time that
exit was reached; the routed database was taken.

Not run: the queue-only netlist past the tree trial; the gate copies' own
power was not separated from the clock tree's.
