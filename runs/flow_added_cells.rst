Cells that the flow adds
========================

The run record "Where the area and power go: release 1.1" counts 9,717
cells and 74,000 um2 added by timing-driven global placement, 1,393 by the
placement repair, 1,696 by the clock tree and 268 by its repair, and only two
hold buffers, both on the reset synchronizers' removal paths. No hold buffer
sits on a scan shift path, so chain order and lockup placement have nothing
to recover. These trials worked on the stages that add the most, each on
the release 1.1 netlist or its databases, in clones of the release commit
with their own build folders (4 or 8 threads).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Kept
   * - placement buffers dropped
     - ``global_placement -keep_resize_below_overflow 0``: the placer's
       repairs are virtual, and the placement stage's ``repair_design``
       buffers the netlist
     - ``repair_design`` had not finished its first pass over 60,576 nets
       after 20 minutes; stopped
     - no
   * - late placement buffers only
     - ``-keep_resize_below_overflow 0.3``: the repair at overflow 0.63 is
       virtual, the one at 0.19 is kept
     - 73,705 um2 added (74,791 in release 1.1), in 15 minutes of global
       placement against 5; not taken further
     - no
   * - rebuffer chains at placement
     - remove chains of new rebuffer cells after the placement's
       ``repair_timing``, then repair again without buffers, as the
       clock-tree stage does
     - placement WNS -0.426 to -0.011 ns, 64 chained cells removed
     - yes
   * - power recovery after the tree
     - ``repair_timing -recover_power 100`` with the stage's 0.10 ns setup
       margin, before hold repair
     - 4,583 cells sized down, 16,468 um2 less, but 19,360 slew and 564
       capacitance violators, TNS -0.133 to -19.830 ns, and the stage's
       WNS -0.190 to -0.328 ns
     - no

The placer's buffers are the netlist's buffering, not a redundant layer
on top of it. Without them the netlist has thousands of nets over the slew
and capacitance limits (the placer's own repair found 3,045 at overflow
0.63 and 3,301 at 0.19), and the stage that repairs them after the placer
takes the same area or far longer. They stay.

The placement's ``repair_timing`` strung rebuffer cells in series on its
worst paths, as the clock-tree stage's run had on the first full pass. A
chain of 25 ``buf_1`` cells added 4.3 ns to a correlator product on a
compressor-tree netlist (run record "Arithmetic structure trials"). The
placement stage now removes such chains with the same procedure
(``flow/rebuffer_chains.tcl``, shared by both stages) and repairs setup
again with sizing and pin swaps only. On the release netlist the stage
reads -0.011 ns in place of -0.426 ns, 0.4 ns closer to the final WNS,
where release 1.1's placement margin lay 22 ps inside its 0.5 ns bound.

Power recovery sized cells down without holding the slew and
capacitance limits, which the stage's ``repair_design`` had met, and
spread small setup misses over the block. A ``repair_design`` after it
would give back part of the area and was not tried, since the trial left
no time for a second pass through the tree and the route.

Not run: any of these trials past global route; power recovery at
placement or in the post-route ECO.
