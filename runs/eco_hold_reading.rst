Post-route ECO: hold at ff against sign-off's reading
=====================================================

On the release 1.1 build the post-route ECO read hold at ff as +0.066 ns
on each of its three inputs, while sign-off's timing of the same
extractions read +0.038 and +0.036 ns. The ECO's stopping test therefore
stood 28 to 30 ps on the optimistic side (21 ps in the trial of run record
"Post-route ECO: incremental rounds on the fifth pass's routed database").

Cause
-----

Sign-off's worst hold path at ff, in both modes, is an input port path
from ``llr_data[14]`` to ``u_posterior_writer/u_skid/entry1[14]``. Its
launch counts from the register nearest the mean clock arrival, which the
constraints pick (``at_mean_arrival``) when they are read. Sign-off reads
the SPEF before the SDC and picks
``u_sample_window/read_data[2][7]``, whose clock arrives at 1.1424 ns at
ff. ``flow/eco.tcl`` read the SDC first and the SPEFs after it, so the
pick was made on arrivals without wire parasitics. It fell on
``g_lane[3].u_lane/u_derotator/i_cosine[3]``, whose clock arrives 48 ps
after the mean at ff with the extraction (1.1903 against 1.1424 ns) and
136 ps after it at ss. The pick for ``ring_clk``,
``u_register_file/status[100]``, arrives 23 ps after that clock's mean at
ff, where sign-off took ``status[73]``. Every input path therefore launched
late and read hold at ff optimistic: ``llr_data[14]`` by 46 ps (+0.0815
against +0.0359 ns), and ``ring_in_valid``, the ECO's worst, by 22 ps
(+0.0658 against +0.0439 ns). The flow's other timing sessions
(``flow/cts_repair.tcl``, ``flow/global_route.tcl``,
``scripts/corner_session.tcl``) already set the parasitics before the SDC.

The other terms were compared in small sessions on copies of the
databases and found equal: the cell Liberty is the same file, the SRAM
copy differs from the kit's only in the removed pin transition limit,
derates and uncertainty come from the same SDC, and the SPEFs are the same
files. On sign-off's worst path every data and capture clock delay of the
two-corner session equals sign-off's, so no arc there took a slow-corner
delay. Setup at ss agreed before and after (-0.097, -0.016 and
+0.052 ns), since its worst paths are inside the block, but the stale
pick moved the port budgets at ss by 136 ps.

Fix
---

``flow/eco.tcl`` reads the SPEFs before the SDC and again after it, as
sign-off does. It then compares its hold at ff with the worst hold at
``ff_n40C_1v95`` in sign-off's ``func`` and ``shift`` timing of the same
extraction (``timing/MODE/ff_n40C_1v95/sta.tsv``, which the parasitics
check writes). The stopping test and the comparison between rounds then
use sign-off's figure in place of the session's own, and the log warns
where the two are more than 5 ps apart. A missing table stops the round.
``scripts/eco_stage.sh`` passes the folder and shows the comparison in the
stage's log::

    eco: hold ff 0.0383 ns here, 0.0382 ns in sign-off's timing, +0.0001 ns apart

.. list-table:: Hold at ff on the release 1.1 build's ECO inputs (ns)
   :header-rows: 1

   * - Database
     - Sign-off
     - ECO before
     - ECO after
     - Gap before (ps)
     - Gap after (ps)
   * - ``6_route``
     - +0.0382
     - +0.0658
     - +0.0383
     - +27.6
     - +0.1
   * - ``7_eco_round_1``
     - +0.0359
     - +0.0658
     - +0.0355
     - +29.9
     - -0.4
   * - ``7_eco_round_2`` (final)
     - +0.0359
     - +0.0658
     - +0.0355
     - +29.8
     - -0.4

"ECO before" is the release build's own figure (``7_eco.log``) and was
repeated with the old read order. The 0.4 ps left comes from the
two-corner session, which picks the register nearest the mean at both
corners (``g_lane[2].u_lane/u_correlator/sum_q[9]``, 1.1420 ns at ff).
With the old read order, the comparison flagged each of the three
databases (``eco: hold at ff reads +0.0299 ns from sign-off's figure, more
than 0.005 ns``; that first version stopped the round with exit status 1,
and the flow now warns and goes on with sign-off's figure, so that a gap
can no longer stop a make), and a missing timing table stops the round.

The ECO's hold repair, with its 0.05 ns margin, now sees the port paths
as sign-off does. One repair session on ``6_route`` found 14 endpoints
under the margin, all of them behind input ports, and inserted 8 hold
buffers, for +0.051 ns at ff before the route (the new nets without
parasitics). Setup at ss after sizing was +0.033 ns, as in the release's
round 1, and the round sends 137 nets to the router instead of 121.

Scan settle in make signoff
---------------------------

``make signoff`` now runs ``make scan_settle`` after the sign-off run, on
the final database and sign-off's SPEF at ss, as one of the own checks.
The report goes to ``build/checks/scan_settle.rpt``, where
``scripts/integration_figures.py`` reads it, and a failed run leaves only
``scan_settle.rpt.part`` behind. On the release 1.1 build's final layout
the target wrote a report identical to the one written by hand (``scan_en``
18.497 ns to flops and 7.624 ns to clock gates, ``test_mode`` 5.556 ns).
With a missing SPEF it failed, and the own-check count of
``scripts/signoff.sh`` counted it as failed.

What was not tested
-------------------

The ECO stage was not run end to end after the change: no round was
routed or extracted, so the effect of the 8 hold buffers on the final
figures and on the release's cell count is not known. ``make signoff`` was
not run. The scan settle step has no failure test under ``tests/``, and it
was seen to fail only on a missing input.
