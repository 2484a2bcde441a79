Third full pass: stage margins, the ring_clk buffer, local nets and the ECO
=========================================================================

The third full pass ran ``make signoff`` from an empty ``build/`` at commit
``36f5f83`` with ``FLOW_THREADS=8``, through detailed routing and sign-off's
extraction of the routed database. It brought in the flow's stage margins
(0, 0.10 and 0.05 ns), ``sedfxtp_4`` barred, the ``ring_clk`` pin buffer
locked beside its pin, and the global-route estimate with local nets from
placement. The ECO stage of that commit was found to leave tree nets open
(see "ECO stage: the DRT-1231 stop, open tree nets and the full reroute"),
so that make was stopped once the routed database and its parasitics were
written, and two sign-off runs went on from that database:

* without the ECO, ``make signoff ECO=0`` at commit ``100870c``: the routed
  database is final;
* with the ECO, ``make signoff`` at commit ``100870c`` in a copy of the same
  ``build/``: the ECO stage repairs, mends the clock edges, drops every wire
  and routes the block again.

No stage input before the ECO differs between ``36f5f83`` and ``100870c``
(the stage stamps matched, and make ran only the ECO and later steps), so a
clean ``make signoff`` at ``100870c`` rebuilds the same routed database.
That was not run here.

Stages
------

.. list-table:: Third full pass, setup at ss with each stage's margin applied
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold at ff (ns)
     - Notes
   * - Synthesis
     - -
     - -
     - -
     - 65,597 cells
   * - Placement (margin 0)
     - -0.426
     - -1.070
     - -
     - 2,726,059 um2 with macros, 50%
   * - Clock tree and repair (margin 0.10)
     - -0.486 (-0.386 timed)
     - -0.633
     - +0.049
     - ``ring_clk`` buffer locked 26.3 um from its pin
   * - Global route and repair (margin 0.05)
     - -0.122 (-0.072 timed)
     - -0.079
     - +0.052
     - no overflow (met1 to met4 23.7, 21.2, 14.0, 6.3%)
   * - Detailed route
     - -0.166 extracted
     - -0.203
     - +0.042
     - 3,309 s, antennas 25, 1, 0; no marker

The clock-tree repair lost ground in one step: after the chained rebuffer
cells were removed, ``repair_timing`` with ``unbuffer,sizeup,swap`` took the
timed WNS from -0.205 to -0.411 ns while TNS improved (the stage summary's
``chains`` and ``resize`` lines). Global route's repair then brought it to
-0.072 ns. That step's behaviour was not investigated further.

Without the ECO
---------------

Sign-off gave **SIGNOFF OPEN** with 27 checks passed. Slack is open on
setup at ss (-0.166 ns, 3 of 19,737 endpoints, TNS -0.203 ns, from
``g_lane[0]`` Farrow ``y[2]`` to the derotator's ``i_cosine[18]``), and
electrical on two pins of one net in lane 3's sine and cosine table
(``u_sincos/_0663_``, 0.773 ns of slew against 0.75 ns at ss). The
``ring_clk`` port net, 1.38 ns on the second pass, is within its limit.
DRC, LVS, antennas, parasitics and hold (+0.042 ns at ff) pass; IR drop is
0.341% (6.13 mV) and power 122.6 mW.

.. list-table:: Own checks, third pass without the ECO
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, with the ``ring_clk`` buffer target
     - pass (buffer locked, within 50 um)
   * - RC correlation
     - pass: 0.233 ns worst, 0.055 ns mean, none over 0.3 ns
   * - Clock tree
     - fail: ``clk`` skew 0.615 ns at ss (SRAM ``clk0`` fall at 2.578 ns
       to a flip-flop at 3.193 ns); insertion 3.193 ns; tt 0.325, ff 0.217
   * - Stage margins
     - fail: global route -0.122 ns is 0.044 ns more optimistic than the
       final -0.166 ns
   * - Latency, scan shift, hand-off views, Liberty check, failure tests
     - pass

The correlation is the fit's first judgement on a layout it was not fitted
on. The stage-margin miss measures the global-route stage at 0.094 ns
optimistic (timed -0.072 against -0.166 ns extracted), against 0.003 and
0.012 ns on the second pass; the 0.05 ns margin does not cover it when the
routed database is final.

With the ECO
------------

The ECO stage read -0.166 ns at ss on sign-off's SPEF of the routed
database and repaired it to +0.033 ns with 19 resized cells and one new
one. Its clock edge step made five changes: four SRAM feed buffers
stepped down (clkbuf_8 to clkbuf_4), and the leaf inverter above lockup
latch ``scan_lockup_4_18`` stepped up (clkinv_2 to clkinv_4), because that
latch's falling edge (3.174 ns) sat 1 ps past the step's own limit. The
route of the whole block took 3,022 s and one antenna round (8, then 0),
with no marker and no stop.

Sign-off gave **SIGNOFF FAIL** with 27 checks passed. The only failed check
is electrical, on its pending row for slew, under which nothing fails any
more; that row is removed. Slack is open: setup at ss reads -0.132 ns on
one endpoint of 19,737::

    fail setup/func/ss_100C_1v60: -0.13176 ns (at least 0), g_lane[2].u_lane/u_correlator/i_i[0]$_DFF_P_/Q
    to g_lane[2].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D; 1 of 19737 endpoints miss

The capture flop of that path hangs below the leaf inverter that the clock
edge step enlarged. Timed on the routed database before the ECO, the same
path met by +0.070 ns with its capture clock at 14.674 ns; after the ECO
the capture clock arrives at 14.518 ns, 0.156 ns earlier, and the data
0.045 ns later. The step no longer enlarges leaf inverters: a late latch
with no leaf net in reach is reported and left. Why the ECO's own repair
read +0.033 ns after the step was not established.

.. list-table:: Third full pass, without and with the ECO
   :header-rows: 1

   * - Figure
     - Without the ECO
     - With the ECO
   * - Verdict
     - OPEN, 27 passed
     - FAIL on a stale pending row, 27 passed
   * - Setup at ss (ns)
     - -0.166, 3 endpoints, TNS -0.203
     - -0.132, 1 endpoint, TNS -0.132
   * - Hold at ff / tt (ns)
     - +0.042 / +0.107
     - +0.041 / +0.105
   * - Slew
     - 2 pins at 0.773 ns (``u_sincos/_0663_``)
     - within 0.75 ns everywhere
   * - Own clock check, ``clk`` at ss
     - fail: skew 0.615 ns, insertion 3.193 ns
     - pass: skew 0.585 ns, insertion 3.194 ns
   * - Stage margins
     - fail: global route 0.044 ns optimistic
     - fail: global route 0.010 ns optimistic
   * - Sign-off's clock skew (registers only)
     - 0.588 ns
     - 0.585 ns
   * - Power, IR drop
     - 122.6 mW, 0.341%
     - 122.6 mW, 0.341%
   * - Cells, area, wire
     - 79,300 placed, 763,295 um2, 2,739,404 um
     - 79,314 placed, 763,363 um2, 2,739,004 um

With the ECO, every other own check passed: floorplan (``ring_clk``
buffer locked, within 50 um), clock tree (insertion at most 3.194 ns, skew
at most 0.585 ns over three corners, two modes and both clocks; ``ring_clk``
at most 2.086 ns, 0.379 ns), RC correlation, latency, scan shift, the hand-
off views and the Liberty check (every arc within 0.010 ns at ss and ff),
and every failure test. The clock skew holds only 15 ps inside its limit:
the flip-flops alone span 2.605 to 3.193 ns at ss.

A further trial of the ECO at the present commit, with the enlarging step
gone, stopped in its setup repair with buffers (RSZ-0074, a global route
that the resizer could not build into a tree, on a derotator net). The
stage now reports that stop and keeps the sizing before it; that repair
read -0.051 ns on the routed database's SPEF. Its route and sign-off are
void: the stop was hidden from make, whose stage rules passed on the exit
status of the ``grep`` that printed the stage's lines, so that run went on
to route a repaired database left in its build by the earlier copy, while
a second make started for the trial routed in the same build. The rules
now pass on each stage's own exit status.

The ECO at commit ``6083044`` was then run once more on its own copy of the
routed database, with sign-off's parasitics, timing and electrical checks
on the result (``--only``, so not a whole sign-off run). Its repair read
-0.051 ns after the buffered pass stopped (RSZ-0074), the whole block
routed in 3,237 s and one antenna round, and sign-off read setup at ss
-0.026 ns on 2 of 19,737 endpoints (TNS -0.039 ns, a lane-0 correlator
path); hold, parasitics and electrical passed. The own checks and the rest
of sign-off were not run on it.

Left open
---------

* Setup at ss, -0.132 ns on one correlator carry. The path's ten ``maj3``
  stages take about 7 ns; the skew against the path, 0.45 ns here, is the
  larger cause.
* The global-route stage read 0.010 ns (with the ECO) and 0.044 ns (without)
  more optimistic than the final WNS, so its 0.05 ns margin is short of the
  0.094 ns measured against the routed database on this pass.
* The clock-tree repair's resize step lost 0.2 ns of WNS.
* Clock skew at ss has 15 ps of margin; the lanes' registers hang from
  several taps, because each lane spreads over 1.0 to 1.7 mm of the band
  (``runs/third_pass_units.png``).
