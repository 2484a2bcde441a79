Clock trunk stages
==================

The clock tree trial (``flow/cts_trial.tcl``) was first built on a placed
test netlist with the block's ports, its eight macros in the final
floorplan and 317 flops, to choose the trunk's cells before the full RTL was
placed. The floorplan, trunk path and spine are those of the full design, so
the trunk's delay carries over. Arrivals are rising edges at the slow corner
from ``scripts/clock_latency.tcl`` and a report of each trunk pin.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Band center (ns)
     - Taps (ns)
     - Register pins (ns)
   * - six ``clkbuf_16``, about 400 um apart
     - 2.739
     - 3.9 to 4.1
     - up to 7.24 (gate under a leaf tree)
   * - three ``clkbuf_16``, at the pin, the band corner and the center
     - 2.103
     - 3.23 to 3.46
     - 3.98 to 5.51
   * - six ``clkinv_16``, evenly along the path
     - 1.891
     - 2.66 to 2.83
     - not run

Cause and fix
-------------

A ``clkbuf_16`` costs about 0.35 ns at the slow corner whatever its load,
while a millimetre of met3 or met4 adds far less. Long buffered stages then
leave slow edges (0.5 ns) and cost 0.84 ns each. A ``clkinv_16`` stage over
400 um costs about half a buffer stage, so the trunk and spine are now
inverters, an even number to each tap.

In the first trial the window's clock gate hung under its tap's leaf tree,
1.06 ns after the tap. Each tap now has a second inverter that drives only
clock gates.

With inverters the taps are reached at 2.7 to 2.8 ns, which leaves 0.7 ns for
the leaf trees and a gate within the 3.5 ns insertion limit. That is too
little for a gated branch (a gate adds about 0.45 ns), so the trial on the
full design decides whether the topology holds. Figures rest on placement
parasitics and are estimates.
