Seventh full pass
=================

The seventh full pass was meant as release 1.2: one ``make signoff`` from
an empty ``build/`` in a fresh clone at commit 4d1fedd (8 threads), with a
CI rehearsal of the same commit beside it for its first eleven minutes.
Against release 1.1 the commit changes the flow in two places. The
placement stage removes chains of new rebuffer cells after its setup repair
(run record "Cells that the flow adds"), and the post-route ECO reads
sign-off's SPEFs before the SDC and takes hold at ff from sign-off's timing
(run record "Post-route ECO: hold at ff against sign-off's reading"). The
RTL and synthesis are release 1.1's. The make ended with SIGNOFF FAIL on
setup at ss, so no release was made from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (ns)
     - Seventh pass (ns)
   * - Cells after synthesis
     - 65,597
     - 65,597
   * - Placement, setup at ss
     - -0.426
     - -0.011 (64 chained rebuffer cells removed)
   * - Clock-tree repair, with its 0.10 ns margin
     - -0.190
     - -0.221
   * - Global route, with its 0.05 ns margin
     - -0.118
     - -0.118
   * - Routed, sign-off's extraction
     - -0.097
     - -0.057
   * - ECO round 1, after its route
     - -0.016
     - -0.075 (TNS -0.157 to -0.075)
   * - Final, sign-off
     - +0.052
     - -0.057, FAIL (the routed database)

The ECO's hold reading now agrees with sign-off's::

    eco: hold ff 0.0443 ns here, 0.0443 ns in sign-off's timing, +0.0000 ns apart
    eco: hold ff 0.0506 ns here, 0.0503 ns in sign-off's timing, +0.0003 ns apart

Cause
-----

The first ECO round sized 23 cells and rerouted 98 nets. It cut the TNS in
half, but one endpoint lost 0.018 ns to the route, after its repair on the
old parasitics, and ended as the worst::

    eco: ECO round 1, setup ss -0.057 -> -0.075 ns, tns ss -0.157 -> -0.075 ns, hold ff +0.044 -> +0.050 ns,
         slew/cap violators 0/0 -> 0/0, 23 cells changed, 98 nets rerouted, 1117 s, slack shift -0.024 to +0.118 ns
    eco: ECO round 1 gained nothing; 6_route is taken

    slack_shift: -0.023 ns  -0.053 -> -0.075  g_lane[0].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D

The stage ended on its rule that a round that gains nothing on its input
ends the rounds, and took the routed database. Release 1.1's first round
had lost 0.059 ns on one endpoint as well, but gained on the worst, and its
second round closed both. Taking the routed database also dropped the
round's clock edge step, which steps down the feed of the early SRAM clock
edges, so the clock skew and the placement stage's margin failed with it:

.. code-block:: text

    FAIL  slack  fail setup/func/ss_100C_1v60: -0.057429 ns (at least 0),
          g_lane[3].u_lane/tap_held[0]$_DFFE_PP_/Q to g_lane[3].u_lane/u_farrow_i/c3[10]$_DFF_P_/D;
          4 of 19737 endpoints miss, by 0.1567 ns in all
    check_clock_tree: FAIL ss_100C_1v60.func clk: skew 0.624 ns over 0.600 ns,
          from u_sample_window/g_macro[0].u_ram/u_macro/clk0 (fall) to g_lane[0].u_lane/mu_3[1]$_DFF_P_/CLK (rise)
    stage_margins: FAIL placement WNS -0.011 ns (margin 0.000 applied) is 0.047 ns more optimistic than the final

Every other sign-off check passed (28 of 29), among them DRC, LVS,
antennas, IR drop, power (122.6 mW) and hold at ff (+0.044 ns).

Fix
---

The ECO stage now runs its rounds until a result meets setup, hold and the
electrical limits or three rounds are used, and then takes the best
database measured (fewest electrical violators, then the smallest setup and
hold miss, then the best setup slack). A round that loses on one endpoint
no longer ends the stage. The stage was run again with the fix (commit
f52bcc7) on a copy of this pass's build, from the same routed database
(6 threads). Its first round repeated the pass's round to the picosecond,
and its second round closed the last endpoints::

    eco: ECO round 2, setup ss -0.075 -> +0.057 ns, tns ss -0.075 -> 0.000 ns, hold ff +0.050 -> +0.051 ns,
         slew/cap violators 0/0 -> 0/0, 3 cells changed, 39 nets rerouted, 890 s, slack shift -0.010 to +0.146 ns
    eco: 7_eco_round_2 meets setup at ss, hold at ff and the electrical limits
    eco: 7_eco.odb is 7_eco_round_2

The rest of ``make signoff`` then ran on that copy (41 minutes): the GDS,
the whole sign-off run and every own check. This is not a make from an
empty build, since the stages up to detailed routing are the seventh
pass's at 4d1fedd. Between 4d1fedd and f52bcc7 only the ECO's two files,
documents and a message of ``scripts/integration_figures.py`` changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Seventh pass with the ECO fix
   * - Sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - Own checks
     - 16 of 16
     - 17 of 17 (scan settle added)
   * - Setup at ss (ns)
     - +0.052
     - +0.057
   * - Hold at ff (ns)
     - +0.036
     - +0.051
   * - Clock skew at ss (ns), limit 0.6
     - 0.583
     - 0.575
   * - Stage margins against the final (ns): placement, clock tree, global route
     - -0.478, -0.242, -0.170
     - -0.068, -0.278, -0.175
   * - RC correlation, worst and mean (ns)
     - 0.228, 0.053
     - 0.228, 0.058
   * - Placed cells, cell area (um2)
     - 79,296, 763,348
     - 79,209, 762,955
   * - Workload power (mW): total, SRAMs, clock, flip-flops, logic
     - 122.62, 47.92, 19.47, 29.05, 26.18
     - 122.58, 47.92, 19.48, 29.04, 26.14
   * - ECO rounds, cells changed, nets rerouted
     - 2, 21 + 2, 121 + 42
     - 2, 23 + 3, 98 + 39

The placement stage now sits 0.068 ns below the final instead of 0.478 ns,
so the stage-margin bound, 22 ps away on release 1.1, no longer binds.

.. figure:: seventh_pass_units.png

   The seventh pass's final layout (its routed database) by unit: SRAMs
   grey, lanes and other units in colour, clock tree black.

On the make at 4d1fedd the hand-off views and the Liberty check passed
after the failure; on the copy with the fix they passed as well.
