Post-route ECO: incremental rounds on the fifth pass's routed database
======================================================================

The ECO stage of release 1.0 repaired the routed database and then drew
every signal and clock wire again, which took 3,737 s on the fifth pass and
moved the 500 worst endpoints at ss by -0.086 to +0.155 ns. Because that
spread was as large as the repair, a second step then sized again and
routed only the changed nets, and its script repeated about 70 lines of the
ECO's.

The post-route ECO of commit 8f7e921 replaces both with one stage of rounds
(``scripts/eco_stage.sh`` driving ``flow/eco.tcl`` and
``flow/eco_route.tcl``). Each round repairs on sign-off's extraction of its
input, routes only the changed nets and the tree's double-width nets, and
hands sign-off's extraction of its result to the next round. The whole-block
route stays only as the answer to a router stop on a pin without an access
point (DRT-1231).

Trial
-----

The stage ran on the routed database of the release check of 764f31a,
which repeats the fifth pass's (setup -0.104 ns at ss on sign-off's
extraction), at 6 threads beside another flow run. Only the ECO stage ran
in that build.

.. list-table:: ECO rounds on sign-off's extraction (``reports/eco_round_N/table.txt``)
   :header-rows: 1

   * - Figure
     - Round 1, before
     - Round 1, after
     - Round 2, after
   * - Setup WNS at ss (ns)
     - -0.104
     - -0.010
     - +0.026
   * - Setup TNS at ss (ns)
     - -0.133
     - -0.012
     - 0.000
   * - Hold WNS at ff (ns)
     - +0.058
     - +0.060
     - +0.060
   * - Slew and capacitance violators
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells changed
     - -
     - 21 (5 of them SRAM clock feed buffers of the clock edge step, 1 new buffer)
     - 2
   * - Nets routed again
     - -
     - 114 (28 of them tree nets)
     - 46
   * - Round time, with its extraction (s)
     - -
     - 1,408
     - 1,332

A third session measured round 2's result, found setup, hold, slew and
capacitance met, and the stage took it. The two rounds took 47 minutes,
against about two hours for the ECO stage and the step after it on the
fifth pass (+0.019 ns). Sign-off's parasitics and slack checks on the
result (``signoff run ... --only parasitics,slack -D layout=7_eco``)
passed: setup +0.026 ns at ss, hold +0.039 ns at ff on the input port
``llr_data[14]`` in both modes. The stage's own reading of hold at ff,
+0.060 ns, is 21 ps above sign-off's; the cause was not examined.

.. code-block:: text

    eco: ECO round 1, setup ss -0.104 -> -0.010 ns, tns ss -0.133 -> -0.012 ns, hold ff +0.058 -> +0.060 ns, ...
    eco: ECO round 2, setup ss -0.010 -> +0.026 ns, tns ss -0.012 -> 0.000 ns, hold ff +0.060 -> +0.060 ns, ...
    eco: 7_eco_round_2 meets setup at ss, hold at ff and the electrical limits

Slack shift and margin
----------------------

``scripts/slack_shift.py`` compares the 500 worst endpoints of two
sign-off timing runs. The parasitics check that each round's extraction
runs already writes the timing tables that it reads, so the figure costs
no extra run.

.. list-table::
   :header-rows: 1

   * - Route
     - Shift of the 500 worst endpoints (ns)
     - Mean, standard deviation (ns)
   * - Whole-block ECO route, fifth pass
     - -0.086 to +0.155
     - +0.004, 0.037
   * - ECO round 1 (114 nets)
     - -0.047 to +0.105
     - +0.001, 0.012
   * - ECO round 2 (46 nets)
     - -0.005 to +0.114
     - +0.002, 0.012

The largest loss, 0.047 ns, fell on lane 3's correlator ``pair_i[19]``
and ``pair_i[20]``, behind ``i_i[1]``, which round 1 had sized from
``sdfxtp_2`` to ``sdfxtp_4`` while timing it on its old parasitics. The
shift therefore holds the repair's own misestimate as well as the route's.
The setup margin is 0.05 ns, from that loss.

What was not tested
-------------------

The whole-block fallback after DRT-1231, the exit on a round that gains
nothing, and the cap of three rounds were not reached in this trial.
