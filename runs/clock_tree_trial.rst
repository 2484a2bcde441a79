Clock tree trial on the first placement
=======================================

``flow/cts_trial.tcl`` was run on the database of the first placement (see
the first placement's record) and measured with ``scripts/clock_latency.tcl``
at the slow corner, with placement parasitics. The trunk is six
``clkinv_16`` from the southwest pin to the band's center, the spine splits
at a quarter of the width each side, and four taps at 1/8, 3/8, 5/8 and 7/8
of the band feed the leaf trees that ``clock_tree_synthesis`` builds.

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ns)
     - Target
   * - trunk end, band center
     - 1.871
     -
   * - four taps
     - 2.570 to 2.739
     -
   * - register and macro clock pins of ``clk`` (7,169)
     - 3.282 to 5.307, mean 4.784
     - at most 3.5
   * - skew of ``clk``
     - 2.025
     - at most 0.6
   * - corner macros
     - 3.282 to 3.574
     -
   * - east port registers (122)
     - 4.322 to 4.542
     -
   * - ``ring_clk`` pins (302), skew
     - 2.961 to 3.498, 0.537
     -

The tool's own lines::

    latency: clk       7169 pins, insertion 3.282 to 5.307 ns, mean 4.784, skew 2.025 ns
    latency: FAIL, clk is over the limits of 3.5 ns insertion or 0.6 ns skew

Diagnosis
---------

The designed part of the tree holds: the four taps arrive within 0.17 ns of
each other. The leaf trees do not. Each tap serves a quarter of the band
(up to 1,132 sinks over 700 x 970 um), and the tree builder needs about
2 ns of buffers below it, while 0.8 ns is left under the insertion limit.
The taps are also 0.3 ns later than the trunk trial on the test netlist, from
the larger load.

Next step: take the spine down to sixteen taps (each of the four split north
and south, and again east and west), so that a leaf tree serves about 450
sinks within 180 x 240 um, and give the trunk's first stage the port's own
buffer. This trial is not yet repeated on the placement with the scan enable
fixed. Figures rest on placement parasitics and the SRAMs' typical view and
are estimates; the fast corner was not measured.
