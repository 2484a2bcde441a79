Clock tree balanced by sizing to load
=====================================

``flow/cts_trial.tcl`` was run eight more times on a copy of the placement
after the RTL timing fixes (the database that global route starts from) and
measured with ``scripts/clock_latency.tcl`` at the slow corner, with
placement parasitics. The fast corner was read by the same script in a
session that loads only the fast Liberty, as in the sixteen-tap record. Each
run took two to five minutes on four threads. The last trial meets the
specification's limits of 3.5 ns insertion and 0.6 ns skew on both clocks
at both corners, and the script keeps it.

.. list-table::
   :header-rows: 1

   * - Trial
     - ss ``clk`` insertion (ns)
     - ss ``clk`` skew (ns)
     - ff ``clk`` insertion (ns)
     - ff ``clk`` skew (ns)
     - ss ``ring_clk`` insertion (ns)
     - ss ``ring_clk`` skew (ns)
   * - 0: before, two inverter levels to every leaf
     - 2.927 to 3.682
     - 0.756
     - 1.261 to 1.586
     - 0.325
     - 2.842 to 3.368
     - 0.526
   * - 1, 2: driver groups bounded to 300 and 400 um, leaves sized without wire parasitics
     - 3.074 to 4.067
     - 0.861 to 0.930
     - not read
     - not read
     - 2.842 to 3.368
     - 0.526
   * - 3: the same with wire parasitics
     - 3.097 to 4.271
     - 1.173
     - not read
     - not read
     - 2.842 to 3.368
     - 0.526
   * - 4: ``clkinv_4`` at the pin, four trunk inverters
     - 2.683 to 3.439
     - 0.756
     - not read
     - not read
     - 2.842 to 3.368
     - 0.526
   * - 5: 4 with tap drivers and leaf inverters sized once
     - 2.916 to 3.646
     - 0.730
     - not read
     - not read
     - 2.842 to 3.368
     - 0.526
   * - 6: 5 with no size past the target
     - 2.967 to 3.558
     - 0.591
     - not read
     - not read
     - 2.842 to 3.368
     - 0.526
   * - 7: 6 sized twice, then the register leaves
     - 2.957 to 3.472
     - 0.515
     - 1.280 to 1.535
     - 0.255
     - 2.842 to 3.368
     - 0.526
   * - 8: 7 with output slew bounded to 0.5 ns
     - 2.941 to 3.469
     - 0.528
     - 1.271 to 1.528
     - 0.257
     - 2.842 to 3.368
     - 0.526

The tool's own lines from the eighth trial::

    cts: sized 32 tap drivers toward 3.435 ns, latest clock pins expected 3.067 to 3.435 ns
    cts: sized 169 leaf inverters toward 3.412 ns, latest clock pins expected 3.067 to 3.415 ns
    cts: sized 294 register leaves toward 3.465 ns, latest clock pins expected 2.940 to 3.469 ns
    latency: clk       7680 pins, insertion 2.941 to 3.469 ns, mean 3.304, skew 0.528 ns
    latency: ring_clk   302 pins, insertion 2.842 to 3.368 ns, mean 3.130, skew 0.526 ns
    latency: east port registers, 126, 3.108 to 3.444 ns
    latency: PASS

Cause and fix
-------------

Stage by stage, the trunk and spine of trial 0 arrived within 0.01 ns at
each level, and the spread came from the three levels below the columns.
The taps serve 38 to 1,097 clock pins, so a column inverter had one to four
tap drivers (0.20 to 0.36 ns), a tap driver one to ten leaf inverters (0.10
to 0.36 ns) and a leaf inverter up to 510 um of wire (0.13 to 0.37 ns). The
small west taps arrived first (2.93 ns) and gated registers behind loaded
drivers last (3.68 ns).

Trial 4 puts a ``clkinv_4`` at the pin in place of the ``clkbuf_4`` and
takes out one trunk inverter, which keeps the inversion count. Every pin
arrives 0.24 ns earlier, and the skew is unchanged.

From trial 5 on, the script sizes the tree cells to their load after the
tree is built. For each level (tap drivers, then leaf inverters) it times
every size from ``clkinv_1`` to ``clkinv_16`` on the whole level, adds each
size's delay to the cell's input arrival, and gives each cell the slowest
size whose latest clock pin below does not pass the latest of the earliest
arrivals that the cells can reach. Lightly loaded branches so get small
inverters and arrive later, while loaded branches keep ``clkinv_16``. Trial
5 chose the nearest size either side of the target and overshot it. In
trial 6 a leaf inverter's new size moved its driver, so trial 7 sizes both
levels twice and then the ungated register leaves (``clkbuf_1`` to
``clkbuf_4``). Its smallest cells left 0.80 ns of slew at some register
clock pins, over the design's 0.75 ns limit, so trial 8 leaves out every
size whose output slew, or the slew at a clock pin below, passes 0.5 ns.
Trial 8 chose 15 ``clkinv_16``, 15 ``clkinv_8`` and two smaller tap
drivers, mostly ``clkinv_2`` and ``clkinv_4`` leaf inverters, and 53
``clkbuf_1``, 194 ``clkbuf_2`` and 47 ``clkbuf_4`` leaves. The worst slew
at a register clock pin and at a tree cell's input is then 0.50 ns at the
slow corner.

Trials 1 to 3 bounded the tap drivers' groups by a half perimeter of 300
or 400 um and the leaf inverters' by 150 um. That gave 72 to 113 tap
drivers, and a column inverter with up to 13 of them took 0.48 ns. Those
trials also sized the leaves with every size timed at once, which moved the
level above. In trials 1 and 2 a swapped cell's nets also lost their
parasitics, so the sizes were chosen on bare pins. The script now estimates
a swapped cell's nets again. The bounds were dropped.

Swapping a cell removes the parasitics of its nets, and a full
``estimate_parasitics`` takes about 20 seconds. The script therefore
estimates only the swapped cell's nets (``est::estimate_parasitic_net``)
and marks the delays as stale before timing.

What was not reached or checked
-------------------------------

The eighth trial meets the limits but not the margins that were aimed
for: 3.35 ns insertion and 0.45 ns skew at ss, which would leave room for
routing parasitics. The latest ``clk`` pins sit at 3.47 ns, only 0.03 ns
under the limit, so routed parasitics can put them over. The earliest pins
(2.94 ns) sit under register leaves that stay early even at the smallest
size within the slew bound, and the gate copies were not sized.

``ring_clk`` is still built by ``clock_tree_synthesis`` and was not
changed. It meets the limits (3.368 ns, skew 0.526 ns) but not the margins.
Its root ``clkbuf_16`` takes 0.71 ns behind the port's driver, and one
first-level buffer drives 1,639 um of wire with 0.68 ns of slew, close
to the 0.75 ns limit.

The placement passed ``check_placement`` after the eighth trial. The gate
copies keep their enable and test enable nets as before, but neither
equivalence nor the scan shift simulation was run on the new tree. Hold,
routing of the tree and the slew at the fast corner were not checked here. Figures rest on placement parasitics and the SRAMs'
typical view, so they are estimates.
