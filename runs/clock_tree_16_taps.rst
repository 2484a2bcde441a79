Clock tree trial with sixteen taps
==================================

``flow/cts_trial.tcl`` was run three times on a copy of the first placement's
database and measured with ``scripts/clock_latency.tcl`` at the slow corner,
with placement parasitics. Each run took under two minutes on four threads.
None meets the specification's limits of 3.5 ns insertion and 0.6 ns skew.
The script keeps the third trial, which is the best on both figures.

.. list-table::
   :header-rows: 1

   * - Trial
     - Taps (ns)
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - East port registers (ns)
     - Corner macros (ns)
   * - four taps, before
     - 2.57 to 2.74
     - 3.282 to 5.307
     - 2.025
     - 4.322 to 4.542
     - 3.282 to 3.574
   * - 1: sixteen taps, a gate copy at each tap
     - 2.41 to 2.49
     - 2.495 to 4.229
     - 1.734
     - 2.984 to 3.640
     - 3.162 to 3.858
   * - 2: taps split to 150 registers, gate copies drive their trees' leaves
     - 2.37 to 2.76
     - 2.942 to 4.747
     - 1.805
     - 3.217 to 3.819
     - 3.305 to 3.926
   * - 3: gate copies for each cluster of 28 registers, no gated tree
     - 2.37 to 2.76
     - 2.942 to 4.103
     - 1.161
     - 3.229 to 3.841
     - 3.430 to 3.948

``ring_clk`` stayed at 2.961 to 3.498 ns (302 pins, skew 0.537 ns) in every
trial. In the third trial the fast corner's early arrivals (derated by 0.95)
run from 1.020 to 1.388 ns on ``clk`` (skew 0.367 ns) and from 0.881 to 1.031
ns on ``ring_clk``. The fast corner's late arrivals were not read.

The tool's own lines from the third trial::

    cts: 239 gate copies
    cts: 27 gate inverters
    cts: trunk and spine cells moved at most 8.2 um in legalization
    latency: clk       7169 pins, insertion 2.942 to 4.103 ns, mean 3.490, skew 1.161 ns
    latency: FAIL, clk is over the limits of 3.5 ns insertion or 0.6 ns skew

Trunk and spine
---------------

The port's driver took 0.32 ns to charge the first ``clkinv_16``, and the
trunk's last inverter and the first spine level each drove two long wires
(0.39 ns and 0.47 ns). The trunk now starts with a ``clkinv_4`` at the pin,
and every branch point has one inverter for each branch beside it. The band
center is reached at 1.38 ns in place of 1.87 ns, and the sixteen taps at
2.41 to 2.49 ns in the first trial. The spine's polarity sets the count: five
``clkinv_16`` follow the ``clkinv_4``, and the spine has three levels and the
tap, so that each tap has an even number of inversions.

Cause of each miss
------------------

In the first trial every gated branch carried the gate (0.35 to 0.45 ns) and
a tree of two or three ``clkbuf_16`` levels below it, at about 0.4 ns a
level at the slow corner. Registers of lanes 0 to 3 arrived at up to 4.23 ns.
Taps with a few registers (one register at one tap) arrived at 2.5 ns, which
set the low end of the skew. Trees of more than about 200 sinks got a third
level.

The second trial split each tap's registers into parts of at most 150 and
took out the root buffer of each gated tree, so that the gate copy would
stand in its place. The ``sdlclkp_4`` copy was too weak for a tree's upper
wires: its output slew reached 1.0 ns and the gated registers arrived at up
to 4.75 ns.

The third trial gives each cluster of at most 28 gated registers its own
gate copy, fed by a ``clkinv_8`` for each dozen copies, with no tree below
the gate. Two causes remain. The column inverter now drives every tap
inverter and gate inverter of its two taps, so its output slew rose to
0.57 ns and the gate inverters switch at 2.9 to 3.1 ns. Some clusters of 28
are spread out, since lane registers interleave, and their copies' output
slew reaches 0.88 ns (1.0 ns of gate delay). The latest registers sit behind
such copies at 4.09 to 4.10 ns. The ungated trees arrive at 2.94 to 3.6 ns.

Next step
---------

Give each column one inverter north and one south, and feed a tap's gate
inverters and tap inverters from a further inverter pair at the tap (the
polarity then needs one trunk stage less). Bound each gate copy's cluster
by its load and diameter rather than by count. These fixes were not run.

What was not checked
--------------------

The three trials ran on the first placement. The committed trial was then
repeated once on the placement after the RTL timing fixes (commit 3aedf03),
with the same result within 0.1 ns::

    latency: clk       7680 pins, insertion 2.948 to 4.210 ns, mean 3.507, skew 1.262 ns
    latency: ring_clk   302 pins, insertion 2.842 to 3.368 ns, mean 3.130, skew 0.526 ns
    latency: east port registers, 126, 3.341 to 3.830 ns

The corner macros were reached at 3.225 to 3.656 ns. The gate copies change the netlist (one
gate becomes up to 62 copies with the same enable and test enable), and
neither equivalence nor scan was run on it. Hold, slew limits and routing
of the tree were not checked. SRAM clock pins were hung on the nearest
ungated leaf buffer, up to 766 um away, which adds wire the estimate sees
only roughly. Figures rest on placement parasitics and the SRAMs' typical
view, so they are estimates.

Split columns and leaf clusters
-------------------------------

Two further trials ran on the placement after the RTL timing fixes, each in
under two minutes on four threads. The slow corner is read by
``scripts/clock_latency.tcl``. The fast corner is read in a session that
loads only the fast Liberty, and its figures are late arrivals.

.. list-table::
   :header-rows: 1

   * - Trial
     - ss ``clk`` insertion (ns)
     - ss skew (ns)
     - ff ``clk`` insertion (ns)
     - ff skew (ns)
     - East port registers, ss (ns)
     - Corner macros, ss (ns)
   * - before, the third trial above
     - 2.948 to 4.210
     - 1.262
     - 1.273 to 1.820
     - 0.546
     - 3.341 to 3.830
     - 3.225 to 3.656
   * - 4: split columns, driver pair at each tap
     - 3.077 to 4.046
     - 0.970
     - 1.328 to 1.721
     - 0.393
     - 3.542 to 3.661
     - 3.077 to 3.291
   * - 5: two inverter levels to every leaf, no tree builder on ``clk``
     - 2.927 to 3.682
     - 0.756
     - 1.261 to 1.586
     - 0.325
     - 3.244 to 3.452
     - 3.201 to 3.428

``ring_clk`` stayed at 2.842 to 3.368 ns at the slow corner and 1.081 to
1.297 ns at the fast one. Neither trial meets the limits of 3.5 ns and
0.6 ns at the slow corner, and both meet them at the fast one. The script
keeps the fifth trial, which is the best on every figure but the low end.

In the fourth trial each column has one inverter for its north tap and one
for its south tap, and each tap has a driver for its register parts and one
for its gate inverters. The trunk starts with a ``clkbuf_4`` in place of the
``clkinv_4``, since the driver adds an inversion. A gate copy's cluster is
bounded by 16 registers and a half perimeter of 100 um, which made 727
copies with at most 0.30 ns of output slew, in place of 0.88 ns. Each SRAM
clock pin gets a ``clkbuf_8`` halfway from its tap and a ``clkinv_8``
beside the pin, in place of a leaf up to 1,047 um away. The gated branches
then carried one stage more than before. A tap's gate driver fed up to 16
gate inverters over the whole tap (0.6 ns of output slew), so gated
registers still reached 4.05 ns. The tree builder's trees below the tap
inverters took 0.55 to 0.85 ns, so ungated registers reached 3.85 ns.

The fifth trial treats ungated registers like gated ones. Each cluster of
at most 16 registers within 100 um gets a ``clkbuf_4`` leaf, the same
stage as a gate copy. Every eight leaves share a ``clkinv_8``, and every six
of those share a ``clkinv_16`` driver from the column, each at the centre
of its loads. The tree builder then builds only ``ring_clk``.

The tool's own lines from the fifth trial::

    cts: 294 register leaves
    cts: 727 gate copies
    cts: 32 tap drivers, 169 leaf inverters
    latency: clk       7680 pins, insertion 2.927 to 3.682 ns, mean 3.467, skew 0.756 ns
    latency: FAIL, clk is over the limits of 3.5 ns insertion or 0.6 ns skew

What remains
------------

In the fifth trial the column inverters switch at about 2.45 ns, the tap
drivers at 2.53 to 2.88 ns, and the leaf inverters at 2.87 to 3.20 ns. A
gate copy adds 0.31 to 0.57 ns, so the latest registers sit behind gate
copies at 3.66 to 3.68 ns. Three causes remain.

* The ``clkbuf_4`` at the pin made the trunk 0.12 ns slower than the
  ``clkinv_4`` did, and the center is reached 0.16 ns later. One
  ``clkinv_16`` fewer in the trunk would restore the inversion count.
* The span bound leaves gate copies with one or two registers, which arrive
  early, while copies with 16 arrive late. Clusters bounded by load, with
  a lower bound as well, would even the gate delay.
* Tap drivers spread by 0.35 ns, with fanout from one to eight. Their count
  should follow the load at each tap.

The gate copies change the netlist as before, and neither equivalence nor
scan was run on it. Hold, slew limits and routing of the tree were not
checked. Figures rest on placement parasitics and the SRAMs' typical view,
so they are estimates.
