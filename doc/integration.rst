Bukhara-TRE integration notes
=============================

``bukhara_tre`` is one slice of the demodulator's code-aided timing and
frequency re-estimator, and the chip carries two of them. Each slice serves
half of the carriers, so you place two copies of the same hardened block.
Each copy takes its own channelizer sample link on its west edge, and its
own posterior, soft-symbol and estimate links to the turbo decoder on its
east edge. Both copies take the chip's 85 MHz core clock and 20 MHz ring
clock at their southwest corners, and they join one register ring on their
south edges.

Unless a table says otherwise, every figure here comes from the run
"Release 1.2: one make at 832d2f4 and the release run". It ran one ``make
signoff`` from an empty build in a fresh clone at commit 832d2f4, with the
sign-off run inside that make, and ``signoff run --release`` on that build
after it. The figures are of its final database, the
post-route ECO's result (see `Hand-off views`_), timed on sign-off's
extraction of that layout at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff
(1.95 V, -40 C). Sign-off gave SIGNOFF PASS on this layout, and the make
ended with status 0, which it gives only when the project's own checks
pass as well. The figures are ``scripts/integration_figures.py``'s output
on that build; the seventh full pass's build with the ECO fix (run record
"Seventh full pass") gave the same ones. What was not checked is listed in
`Estimates and open items`_.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner.

.. list-table:: Outline, release 1.2 build
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die (the abstract's size)
     - (0, 0)
     - (2,900.88, 1,933.92)
     - 2,900.88 x 1,933.92
   * - Core
     - (16.10, 10.88)
     - (2,884.20, 1,923.04)
     - 2,868.10 x 1,912.16

Every signal pin touches the die edge. The south pins are on met2, and the
west and east pins are on met3. The position is the pin's centre along its
edge, x for the south edge and y for the west and east edges. A bus is given
by its first and last position. Where the table names no bit, the bus's bits
are not in order and lie among those of the neighbouring buses and controls,
so take each bit's place from the LEF. Pins on the west and east edges are
0.80 um deep and 0.30 um wide at a pitch of 1.36 um. The south pins are 0.14
x 0.485 um at a pitch of 0.92 um, except ``clk`` and ``rst_n``, which are
0.28 x 2.00 um.

.. list-table:: Signal pins, release 1.2 build (40 south, 36 west, 97 east)
   :header-rows: 1

   * - Pins
     - Direction
     - Edge and layer
     - Position (um)
   * - ``clk``
     - in
     - south, met2
     - x = 26.45
   * - ``rst_n``
     - in
     - south, met2
     - x = 36.57
   * - ``scan_out[7:0]``
     - out
     - south, met2
     - x = 46.69 to 53.13
   * - ``scan_in[7:0]``
     - in
     - south, met2
     - x = 54.05 (bit 0) to 60.49 (bit 7)
   * - ``ring_clk``, ``test_mode``, ``scan_en``, ``ring_rst_n``, ``ring_out_valid``
     - in, in, in, in, out
     - south, met2
     - x = 236.21, 237.13, 238.05, 238.97, 239.89
   * - ``ring_out_data[7:0]``
     - out
     - south, met2
     - x = 240.81 (bit 7) to 247.25 (bit 0)
   * - ``ring_in_valid``
     - in
     - south, met2
     - x = 248.17
   * - ``ring_in_data[7:0]``
     - in
     - south, met2
     - x = 249.09 (bit 7) to 255.53 (bit 0)
   * - ``smp_data[31:0]``
     - in
     - west, met3
     - y = 942.82 to 989.06
   * - ``smp_valid``, ``smp_last``, ``smp_first``, ``smp_ready``
     - in, in, in, out
     - west, met3
     - y = 955.06, 963.22, 970.02, 990.42
   * - ``est_data[47:0]``
     - out
     - east, met3
     - y = 863.94 to 982.26
   * - ``sym_valid``, ``sym_ready``, ``sym_last``
     - out, in, out
     - east, met3
     - y = 865.30, 866.66, 868.02
   * - ``sym_data[23:0]``
     - out
     - east, met3
     - y = 869.38 to 994.50
   * - ``llr_ready``, ``llr_last``, ``llr_first``
     - out, in, in
     - east, met3
     - y = 897.94, 899.30, 900.66
   * - ``llr_data[15:0]``
     - in
     - east, met3
     - y = 902.02 to 989.06
   * - ``est_ready``, ``est_valid``, ``llr_valid``
     - in, out, in
     - east, met3
     - y = 918.34, 983.62, 990.42

The west and east pins lie within the middle half of the band between the
macro rows, so the two links meet the logic near the die's horizontal
centre line (y = 966.96 um). The south pins sit in the pocket west of the
south macro row.

``VDD`` and ``VSS`` are pins on the met5 straps of the grid, described in
`Power feed`_.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Route no signal over the block. The abstract obstructs met1 to met4 over
the whole die, and met5 carries the block's supply straps from edge to
edge. The abstract leaves the 12.0 um gaps between the met5 straps open,
but no chip wire was ever placed there, and neither the block's timing nor
its IR drop was checked with one. Your met5 straps join the block's at the
west and east edges, so keep their pitch and positions across the block.

Clocks
------

``clk`` enters on met2 at x = 26.45 um on the south edge, 10.35 um east of
the core's west edge, so put the chip's clock generator beside the
southwest corner. A placed trunk of large clock inverters runs from the pin
through the southwest pocket to the middle of the band, and a balanced
spine spreads it from there. ``ring_clk`` enters at x = 236.21 um and drives
a clock buffer that is locked within 50 um of the pin. The pins load your
tree with 14.2 fF (``clk``) and 12.2 fF (``ring_clk``), from the ss model.

A sink's latency runs from the clock's edge at the block's pin to a
flip-flop, lockup latch or SRAM clock pin, at each edge at which the sink
launches or captures data. It is taken midway between the early and the
late arrival, with a ``sky130_fd_sc_hd__buf_2`` driving the pin as the
interface assumes. The table gives the earliest latency, the mean over the
registers, from which the port budgets count, and the latest, which is the
insertion delay that the specification limits. Both modes give the same
figures.

.. list-table:: Clock insertion delay, release 1.2 build (earliest, latest and
   skew from ``make check_clock_tree``, mean from the sign-off run's clock
   arrival figures)
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - ss
     - ``clk``
     - 2.614
     - 2.950
     - 3.190
     - 0.575
   * - ss
     - ``ring_clk``
     - 1.716
     - 1.897
     - 2.100
     - 0.384
   * - tt
     - ``clk``
     - 1.488
     - 1.672
     - 1.800
     - 0.311
   * - tt
     - ``ring_clk``
     - 0.981
     - 1.084
     - 1.202
     - 0.221
   * - ff
     - ``clk``
     - 1.020
     - 1.142
     - 1.228
     - 0.208
   * - ff
     - ``ring_clk``
     - 0.659
     - 0.726
     - 0.801
     - 0.143

Balance the chip's tree to each slice's clock pin with the mean insertion
delay of the corner, so that your registers on a link see the edge together
with the block's registers. Both slices are the same layout, so they need
the same delay at their pins. The earliest ``clk`` sink at ss is a
flip-flop of the sample writer, and the latest a lane flip-flop. The ``clk``
skew at ss is 0.575 ns, 25 ps inside the specification's 0.6 ns, and the
insertion delay stays within its 3.5 ns limit at every corner.

The Liberty models carry the same trees as clock-tree-path arcs, measured
from an ideal edge at the pin and without derate.

.. list-table:: Clock-tree-path arcs of the Liberty models, rising edge,
   release 1.2 build
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``ring_clk`` (ns)
   * - ss
     - 2.469 to 3.045
     - 1.588 to 1.971
   * - tt
     - 1.408 to 1.717
     - 0.910 to 1.131
   * - ff
     - 0.966 to 1.174
     - 0.612 to 0.755

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. An input budget is the time after the
clock edge reaches the mean register by which the input must be stable at
the pin, so it covers your launching register and your wire. An output
budget is the time that the block leaves to your side before the next edge,
so it covers your wire and your capturing register. The minimum delay on
every port is 0 ns, so an input must not change before the edge reaches the
mean register, and an output does not change before then. In the
constraints, ``at_mean_arrival`` finds the register whose latency lies
nearest the mean and names it as the reference pin of every input and output
delay. Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every
output loads 20 fF.

.. list-table:: Port budgets (``constraints/bukhara_tre.sdc``)
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Edge
     - Clock
     - Budget, ``func``
     - Budget, ``shift``
   * - Channelizer samples
     - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_data``
     - ``smp_ready``
     - west
     - ``clk``
     - 5.9 ns
     - 16 ns
   * - Posteriors and soft symbols
     - ``llr_valid``, ``llr_first``, ``llr_last``, ``llr_data``, ``sym_ready``
     - ``llr_ready``, ``sym_valid``, ``sym_last``, ``sym_data``
     - east
     - ``clk``
     - 4.7 ns
     - 16 ns
   * - Estimate word
     - ``est_ready``
     - ``est_valid``, ``est_data``
     - east
     - ``clk``
     - 5.3 ns
     - 16 ns
   * - Register ring
     - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - ``ring_out_valid``, ``ring_out_data``
     - south
     - ``ring_clk``
     - 20 ns
     - 16 ns
   * - Core reset
     - ``rst_n``
     -
     - south
     - ``clk``
     - 4.706 ns
     - 16 ns
   * - Scan chain 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - south
     - ``ring_clk``
     - 20 ns
     - 16 ns
   * - Scan chains 1 to 7
     - ``scan_in[7:1]``
     - ``scan_out[7:1]``
     - south
     - ``clk``
     - 4.706 ns
     - 16 ns
   * - Test controls
     - ``test_mode``, ``scan_en``
     -
     - south
     - ``clk``
     - held at 0
     - held at 1

The reset, scan and test budgets are 40% of the period. The block's timing
leaves this slack beyond each budget.

.. list-table:: Port slack beyond the budget, ``func`` mode, release 1.2 build
   (``make handoff`` timing reports on sign-off's extraction)
   :header-rows: 1

   * - Ports
     - Setup, ss (ns)
     - Hold, ss (ns)
     - Setup, ff (ns)
     - Hold, ff (ns)
   * - Sample inputs
     - 2.257
     - 0.528
     - 4.427
     - 0.093
   * - ``smp_ready``
     - 4.214
     - 1.049
     - 5.113
     - 0.300
   * - Posterior inputs and ``sym_ready``
     - 1.118
     - 0.419
     - 4.948
     - 0.051
   * - ``llr_ready`` and soft-symbol outputs
     - 4.890
     - 1.114
     - 6.122
     - 0.331
   * - ``est_ready``
     - 4.530
     - 0.436
     - 5.612
     - 0.089
   * - Estimate outputs
     - 3.898
     - 0.829
     - 5.362
     - 0.228
   * - Ring inputs
     - 27.025
     - 0.352
     - 28.846
     - 0.117
   * - Ring outputs
     - 27.975
     - 0.883
     - 29.094
     - 0.262
   * - ``rst_n`` (recovery and removal)
     - 5.087
     - 0.583
     - 6.090
     - 0.208

Power feed
----------

The grid's met5 straps run across the whole block from the west edge to the
east edge, and the chip feeds them at both ends. Join your met5 straps to
every strap end on both edges. The abstract gives each net one pin on the
full strap and one 1.6 um square at each end.

.. list-table:: met5 straps, release 1.2 build
   :header-rows: 1

   * - Net
     - Straps reaching both edges
     - Centre of the lowest and highest (y, um)
     - Width and pitch (um)
   * - ``VDD``
     - 70
     - 38.08 and 1,914.88
     - 1.6 and 27.2
   * - ``VSS``
     - 70
     - 24.48 and 1,901.28
     - 1.6 and 27.2

Two further straps stop short of the edges and reach the grid through met4
alone: a ``VDD`` strap at y = 18.70 um (x = 259.56 to 2,884.20 um, in three
pieces) and a ``VSS`` strap at y = 1,909.10 um (x = 28.87 to 2,880.17 um, in
five pieces).

The workload run of the testbench (280.9 us of full bursts back to back)
gives the block's power at tt, and each rail carries the whole current, in
through ``VDD`` and out through ``VSS``. Of the 122.6 mW, the SRAMs take
47.9 mW and the clock tree 19.5 mW. Two slices draw twice the current.

.. list-table:: Supply current and static drop at tt (1.80 V), release 1.2
   build (sign-off run on that layout, power and ir checks)
   :header-rows: 1

   * - Rail
     - Current in the workload
     - Static drop, feeds at the strap ends
     - Share of the 3% limit (54 mV)
   * - ``VDD``
     - 68.1 mA (122.6 mW)
     - 6.13 mV (0.340%)
     - 11.3%
   * - ``VSS``
     - 68.1 mA (122.6 mW)
     - 6.12 mV (0.340%)
     - 11.3%

The drop is largest at the clock spine in the middle of the block, at
x = 1,465.56 um and y = 965.60 um for ``VDD``, the point furthest from both
edges. The analysis feeds each net at 142 points, 140 of them at the strap
ends on the die edges, and on average each point carries 0.48 mA. The split
between the west and east ends was not reported.

The drops of the chip's grid and the block's grid add, and the
specification's limit of 3% of the supply holds for their sum on each rail.
The block takes about 11.3% of it, so about 47.9 mV at tt is left for the
chip's grid between the pads and the strap ends.

Resets and bring-up
-------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. Both clocks must run during a reset for the
minimum lengths below to hold.

.. list-table:: Resets (specification, "Clocks, resets and modes")
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - core (``clk``)
     - 250 ns (5 ``ring_clk`` periods, 22 ``clk`` cycles)
     - every core register, the bank states, estimates, counters, the
       soft-symbol FIFO and the outputs
   * - ``ring_rst_n``
     - ring (``ring_clk``)
     - 200 ns (4 ``ring_clk`` periods)
     - the ring node, the register file (to its reset values) and the status
       copy

While a domain is in reset, none of its ports accepts a transfer, and its
ready and valid outputs are low.

Bring the two slices up in this order:

#. Start ``clk`` and ``ring_clk``, with ``test_mode`` and ``scan_en`` low and
   ``rst_n`` and ``ring_rst_n`` low on both slices.
#. Hold both resets low for at least their minimum lengths, then release
   them in either order.
#. Keep ``ring_in_valid`` of the first slice low for at least four
   ``ring_clk`` cycles after ``ring_rst_n`` rises. The ring node takes two
   edges to leave reset and then ignores its input until ``ring_in_valid``
   has been low for one cycle.
#. Read ``ID`` (0x54524531) of each slice over the ring to check the chain.
   Write ``TIMING_STEP`` and ``FREQ_STEP`` of each slice if the reset values
   (64 and 512) do not suit, and write a value other than zero to
   ``SCRATCH``.
#. Start sending bursts and posterior sets. The core fetches its
   configuration from the ring side before every iteration, so a ring write
   takes effect at the next iteration. A fetch waits while the ring side is
   still in reset.

Ring between the slices
~~~~~~~~~~~~~~~~~~~~~~~

The ring is a byte-wide daisy chain on ``ring_clk``. Connect it as below.
Every byte leaves a slice two ``ring_clk`` cycles after it arrives.

.. list-table:: Ring connections
   :header-rows: 1

   * - From
     - To
   * - host ``ring_out``
     - ``ring_in_valid``, ``ring_in_data`` of slice 0
   * - ``ring_out_valid``, ``ring_out_data`` of slice 0
     - ``ring_in_valid``, ``ring_in_data`` of slice 1
   * - ``ring_out_valid``, ``ring_out_data`` of slice 1
     - host ``ring_in``

A packet with a hop count of 0 addresses slice 0, and one with a hop count
of 1 addresses slice 1, since each slice decreases the count of a packet
that it passes on. The packet comes back to the host with its done bit set,
and a read packet carries the register value. A packet that comes back with
done clear addressed no slice.

The hop between the slices is timed by two budgets of 20 ns in a period of
50 ns. With ``ring_clk`` balanced at both slices, the hop's setup margin is
the sum of the ring output and ring input slacks less 9.65 ns, which is
45.4 ns at ss before your wire. Its hold margin is the sum of the two hold
slacks and the 0.05 ns uncertainty counted once, which is 0.43 ns at ff.
``ring_clk`` must therefore reach slice 1 no more than about 0.4 ns later
than slice 0, unless the wire between them adds that much delay. Time the
hop with both Liberty models at your top.

Resetting one slice alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` of one slice alone stops the ring at that slice. Its
``ring_out_valid`` falls as soon as the reset is asserted, not at a clock
edge, and stays low until the reset has been released through the
synchronizer and its ``ring_in_valid`` has been low for a cycle. Every byte
that reaches the slice meanwhile is lost. A packet in flight is cut short,
and the next slice and the host see fewer than six bytes. The next slice
passes a cut packet on byte by byte and discards its write, so a short
packet is lost and must be sent again. The register file of the reset slice
returns to its reset values, and its core fetches them before its next
iteration, so you must write ``TIMING_STEP`` and ``FREQ_STEP`` again. A
``SCRATCH`` value that reads back as zero shows that this has happened. The
status copy reads zero until the core's next snapshot arrives by the fifth
``ring_clk`` edge after the release. The slice's core is not reset and goes
on with its iteration, and a configuration fetch that meets the ring reset
waits for its end. To lose no packet, reset one slice's ring only while the
ring is idle.

``rst_n`` of one slice alone leaves the ring running in both slices and
keeps the register file. The core clears its banks, estimates and counters,
and loses any transfer on its links. Its writers then discard beats until
one with ``smp_first`` or ``llr_first`` arrives, and its bank numbering
restarts at bank 0, so your channelizer and decoder must restart their bank
count for that slice. The core fetches the configuration again before its
first iteration, and its status counters read zero once the next snapshot
is pushed.

Scan
----

The block has eight scan chains, stitched in the layout flow after global
placement. Chain 0 holds every ``ring_clk`` flop, and chains 1 to 7 hold the
``clk`` flops in seven equal parts from west to east. Within a chain the
flops are grouped by clock net, so the chain changes net as seldom as it
can. Where it does change, a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``, open while the clock is low) holds the bit
for half a cycle, so that the shift keeps its hold margin between branches
of the tree. The scan stitch log gives only the total of 28 lockup latches.
Each chain's count comes from the chain list that the scan shift simulation
traces on the final netlist (``scan/flow_final/chains.txt`` in the build
folder).

.. list-table:: Scan chains, release 1.2 build (flops from the scan stitch
   log, lockup latches from the traced chain list)
   :header-rows: 1

   * - Chain
     - Pins
     - Clock
     - Flops
     - Lockup latches
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``ring_clk``
     - 302
     - 0
   * - 1 to 3
     - ``scan_in[3:1]``, ``scan_out[3:1]``
     - ``clk``
     - 1,092 each
     - 5 each
   * - 4 and 5
     - ``scan_in[5:4]``, ``scan_out[5:4]``
     - ``clk``
     - 1,092 each
     - 4 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,092
     - 3
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 1,092
     - 2

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
40 ns (25 MHz). Hold ``rst_n`` and ``ring_rst_n`` high, because in test
mode they reach the flops directly, past their synchronizers. With
``scan_en`` high every clock gate is open. Change ``test_mode`` only while
both resets have been high for at least two cycles of their clocks, or
while both are low, so that the reset multiplexers see equal inputs and
the flops' reset pins do not pulse.

Sign-off holds ``scan_en`` and ``test_mode`` constant in both modes, so it
never times their paths. The tester must leave enough time after either
changes before the next clock edge. ``scripts/scan_settle.tcl`` measures
this on the extracted layout at ss. It traces each control through the
combinational cells to the flops, clock gates and latches that it ends at,
and reports the latest arrival after the change at the block's pin, with the
5% late derate.

.. list-table:: Settle time at ss, release 1.2 build
   (``scripts/scan_settle.tcl``)
   :header-rows: 1

   * - Control
     - Ends at
     - Pins
     - Settle (ns)
   * - ``scan_en``
     - flops, scan enable ``SCE``
     - 7,946
     - 18.523
   * - ``scan_en``
     - clock gates, test enable ``SCE``
     - 988
     - 7.637
   * - ``test_mode``
     - flops, reset pins through the reset multiplexers
     - 1,192
     - 5.561

Leave at least 18.6 ns between a change of ``scan_en`` at the block's pin
and the next clock edge at the block's clock pins, and at least 5.6 ns
after ``test_mode``, plus the delay from the tester to the block's pins.
The edge then still has to reach the flops, at least 1.7 ns after it
passes a clock pin at ss, which exceeds the setup time on ``SCE`` of the
latest pin (0.34 ns in the same report). A change one whole shift period
before the next edge covers both controls. ``scan_en`` reaches its latest
flop from its pin in the southwest pocket through a chain of 34 buffers,
all of them ``buf_16``.

You run the script from the repository with the database and the slow
corner's SPEF::

    SETTLE_DB=build/flow/final.odb \
    SETTLE_SPEF=build/signoff/bukhara_tre/parasitics/ss_100C_1v60.spef \
    SETTLE_OUT=build/checks/scan_settle.rpt \
    openroad -no_init -no_splash -exit -threads 1 scripts/scan_settle.tcl

``make signoff`` runs it as an own check on the final database, and the
table above is that run's report. It fails when a control reaches no flop,
when a pin it reaches has no arrival, when a path cannot be read or when an
input is missing (``tests/scan_settle_fails.sh``, in CI, shows the first and
the last). It sets no limit.

Hand-off views
--------------

You receive ``bukhara_tre`` as a set of views that ``make handoff`` builds
from the final database into ``build/handoff``, and ``make signoff`` ends by
building them. The netlists, GDS and SPEF are never committed, so you
rebuild them from a checkout. ``HANDOFF_DB`` and ``HANDOFF_SPEF_DIR`` point
the build at another database and its sign-off parasitics, and
``HANDOFF_DIR`` at another folder.

The final database (``build/flow/final.odb``) is the result of the
post-route ECO (``7_eco``), which repairs the routed database in rounds.
Each round times its input on sign-off's extraction at ss and ff, and in
one session runs the clock edge step (lockup latches that open after the
latest flip-flop move to a nearby leaf, and SRAM feed buffers that clock
before the earliest flip-flop are stepped down), repairs slew and
capacitance, setup at ss by sizing and pin swaps to a margin of 0.05 ns,
and hold at ff. It then routes again only the nets that it changed and the
clock tree's double-width nets, and sign-off extracts the result for the
next round. The rounds end when a result meets setup at ss, hold at ff and
the electrical limits, when a round gains nothing, or after three rounds.
``make signoff ECO=0`` takes the routed database as final instead.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Built from
     - Built by
   * - GDS
     - ``gds/bukhara_tre.gds``
     - the merged GDS of ``make final``
     - copy
   * - LEF
     - ``lef/bukhara_tre.lef``
     - final database
     - ``scripts/handoff_lef.tcl`` (``write_abstract_lef``)
   * - Liberty
     - ``lib/bukhara_tre_<corner>.lib`` at ss, ff and tt
     - final database, sign-off's SPEF of the corner, ``func`` mode
     - ``scripts/handoff_liberty.tcl`` (``write_timing_model``)
   * - Netlist
     - ``verilog/bukhara_tre.v``, and ``verilog/bukhara_tre.pg.v`` with
       supply pins
     - final database
     - ``scripts/handoff_netlist.tcl`` (``write_verilog``)
   * - SPEF
     - ``spef/bukhara_tre_<corner>.spef`` at ss and ff
     - sign-off's extraction, which its timing reads
     - copy
   * - SDC
     - ``sdc/bukhara_tre_func.sdc``, ``sdc/bukhara_tre_shift.sdc``, and
       ``sdc/bukhara_tre.sdc`` that both read
     - ``constraints/``
     - copy
   * - Extracted timing
     - ``timing/<mode>_<corner>.rpt`` for ``func`` and ``shift`` at ss
       and ff
     - final database and the SPEF above
     - ``scripts/handoff_timing.tcl``

Reading the views
~~~~~~~~~~~~~~~~~

The LEF has the pins of `Outline and pins`_. ``VDD`` and ``VSS`` are pins on
the met5 straps, and every layer below met5 is an obstruction over the
whole die.

The netlists leave out the tap and fill cells, which hold no transistor,
and equal the netlists that sign-off writes for its checks.

The SPEF header names ``|`` as the hierarchy divider, because the flat
instance names hold ``/``. In OpenSTA, call ``sta::set_path_divider |``
before ``read_spef`` and set it back to ``/`` after.

Each mode's SDC selects its mode in the common file and reads it. It sets
``::clock_tree_built`` to 1 unless you have set it, so the clocks are
propagated and every port budget counts from the mean clock arrival at the
block's registers. The common file sources ``/opt/signoff/sdc.tcl``, which
comes with the sign-off tool, for ``at_mean_arrival``. Where you do not have
that file, set the delays on the clock alone and move them by the mean
insertion delay of the corner from `Clocks`_. Add it to every input delay
and take it off every output delay.

The Liberty models are of the ``func`` mode. ``test_mode`` and ``scan_en``
are held at 0 there and have no arcs. The scan ports keep their arcs, so a
top can time scan shift from the same model, but the reset paths that
``test_mode`` switches are only those of ``func``. No ``shift`` model is
built. ``VDD`` and ``VSS`` are power pins. Each model was written in a
session with its one corner loaded, from the constraints without
``set_driving_cell``, so no port driver is counted into its arcs and you
add yours. A model holds no derate, so apply your own on-chip variation
at the top. It holds only the latest clock-to-output time of each output.
Time the models with propagated clocks. With ideal clocks OpenSTA takes the
model's clock insertion delay (its clock-tree-path arcs) out of every
clock-to-output time. On the second full pass that made ``est_valid`` leave
1.6 ns after the clock edge at ss instead of 4.5 ns.

Liberty check
~~~~~~~~~~~~~

``make check_liberty`` times the block's ports at ss, tt and ff twice, flat
from the final database with sign-off's SPEF, and from the Liberty model as
the only instance of a top. Both get the same boundary: the ``func`` clocks
propagated from their ports, 0 ns input and output delays, 20 fF on every
output, and no uncertainty or derate. It compares every setup, hold and
clock-to-output arc of every port, rise and fall, and fails on any arc that
differs by more than 10 ps or that is timed on one side only.

The arcs are judged with an ideal edge at each input. The model is the
timer's result on the same parasitics, so the only differences left are
the rounding of the Liberty file and the interpolation of the output load
tables. The tolerance of 10 ps keeps 40 ps of the 50 ps hold uncertainty for
your own timing. It lies far below the error of a model whose constraints
kept the port driver, which ``tests/check_liberty_fails.sh`` writes. On the
release 1.2 build that model counted the driver's delay into every arc,
0.144 to 0.145 ns at ss on each output on ``clk`` and up to 0.280 ns on the
ports on ``ring_clk``, and the check failed on all 484 arcs.

The check also times both sides with a ``sky130_fd_sc_hd__buf_2`` driving
every input, as the interface assumes, and reports that without judging it.
There the model misses part of the ports' delay, because its arcs are
measured from an ideal edge at each pin and cannot follow a weak driver's
slow edge along the port nets. Its clock-to-output times come out
optimistic, and its input setup and hold times differ either way, by up to
the figures below.

.. list-table:: Liberty against flat timing, release 1.2 build (models written
   from the final database, ``make check_liberty``)
   :header-rows: 1

   * - Corner
     - Arcs
     - Largest difference, ideal edge (judged)
     - Largest, ``buf_2`` driver, ports on ``clk``
     - Largest, ``buf_2`` driver, ports on ``ring_clk``
   * - ss
     - 484
     - +0.001 ns
     - +0.055 ns (``sym_data[15]``, clock-to-output)
     - +0.099 ns (``ring_in_data[2]``, setup)
   * - tt
     - 484
     - +0.001 ns
     - +0.027 ns (``est_data[42]``, clock-to-output)
     - -0.038 ns (``ring_in_data[2]``, hold)
   * - ff
     - 484
     - +0.001 ns
     - +0.016 ns (``sym_data[18]``, clock-to-output)
     - +0.015 ns (``ring_in_data[2]``, setup)

A positive figure is a model slack larger than the flat one, and a
negative figure a smaller one. On every input the setup and hold arcs
differ by the same amount with opposite signs, so the hold of
``ring_in_data[2]`` at -0.099 ns at ss goes with its setup at +0.099 ns,
which is the figure in the table.
With a ``buf_2`` driving your side of the ports, keep the size of these
figures as margin on them. A stronger driver brings both sides closer. The
flat earliest clock-to-output times lie within 1 ps of the model's latest
ones, so its single table also serves hold at the outputs.

Spare cells and ECO 1
---------------------

The base of release 1.3 carries 48 groups of 28 spare cells (1,344 cells
and 144 tie cells) for changes in the metal layers, placed as the
specification's section "Spare cells" gives. They hold constants, draw no
clock power, and change no port, pin, timing arc or supply. ``make
spare_report`` lists them by type and place, with those that an ECO has
used.

ECO 1 (estimate hold) adds the register ``CONTROL`` at ring address 0x04
(bit 0 ``HOLD_ESTIMATES``, reset 0) in the metal layers of that base. What
changes for the chip is below. Ports, pins, the outline and the supplies do
not change, and with the bit clear the block behaves as the base does.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO 1
   * - Register map
     - 0x04 reads zero, writes ignored
     - ``CONTROL`` (see the interface); a host that wrote to 0x04 as an
       unused address must stop doing so, since a set bit 0 holds the
       estimates (the testbench's ``set_rules`` case writes its
       unmapped-address word to 0x05 for this reason)
   * - Scan chain 0 (``ring_clk``)
     - 302 flops
     - 304 flops (``CONTROL`` and holding bit 23)
   * - Scan chain 2 (``clk``)
     - 1,092 flops
     - 1,093 flops (the core's copy of the bit)
   * - Spare cells used
     - none
     - 22 bound to the patch, 6 repeaters, 2 buffers that re-drive base
       nets and 6 diodes (``build/eco1/reports/spares_used.txt``,
       ``repeaters.txt``, ``redrives.txt``, ``diodes_bound.txt``)
   * - Hand-off views
     - ``build/handoff``
     - ``build/eco1/handoff``, made by ``make signoff`` from the ECO's
       final database and sign-off parasitics

The chain lengths and spare counts are from the release 1.3 build (run
record "Release 1.3: the base with spares, ECO 1, and the release runs");
the other figures of these notes are still release 1.2's build's, and
release 1.3's base differs from them as that record gives (setup +0.013
against +0.057 ns, skew 0.598 against 0.575 ns, cell area 775,631 against
762,955 um2). The three new flops join the chains, so the test patterns
must be generated for the ECO's netlist, and no scan coverage is lost to
them. The scan shift simulation passes on the ECO's netlist.

Estimates and open items
------------------------

The kit gives the SRAM macros a typical view only. Every path that starts
or ends at an SRAM is timed on that view with its delays derated by a
further 10% at every corner, so the block's internal slack through the
SRAMs is an estimate. No port path passes through an SRAM, since every port
has a register beside its pin, so the port figures above do not rest on
that view. The SRAMs' clock pin loads in the insertion delays, their share
of the power, and the 4 mW for each SRAM that the specification assumes
for the IR drop are estimates too.

These were not checked, or hold with little margin, on the release 1.2
build:

- Setup at ss passes by 0.057 ns in sign-off's timing, and the ``clk``
  skew at ss is 0.575 ns, 25 ps inside the specification's 0.6 ns
  (``make check_clock_tree``).
- Nothing was checked with a chip wire over the block on met5.
- The static drop counts two feed points on each net at the ends of the
  short straps, which the chip cannot reach. Dropping them was not tried.
  Dynamic drop and current density were not judged.
- The ring hop between two slices was derived from each slice's port
  slacks. No top with two slices was timed or simulated, and the ring
  resets were simulated on one slice only.
- The scan settle time was measured at ss alone. Scan capture has no
  constraints of its own, and ``test_mode`` and ``scan_en`` are timed in
  neither sign-off mode.
- No Liberty model of the ``shift`` mode is built.
