Layer RC of the global-route estimate fitted to extraction
========================================================

The first full pass read global-route slack 0.622 ns low on average over
the 500 worst setup endpoints (worst 1.153 ns), against 0.1 and 0.3 ns.
This record finds the cause on that pass's layout and fits the estimate's
layer RC to its extraction. Every figure here comes from the first full
pass: its global-routed database and the three SPEFs of the whole sign-off
run (max rules at ss, nom at tt, min at ff). The fit is therefore a
calibration on that layout; the next layout is the first to be judged with
it.

Cause
-----

One endpoint's worst path was read in both (``g_lane[2].u_lane/u_farrow_i/c3[9]``,
ss, func). The clock paths differ by under 0.03 ns between launch and
capture. On the data path each net's capacitance at global route was about
30% over the extracted one (0.011 against 0.008 pF, 0.029 against 0.025 pF
and so on), and each stage 3 to 5% slower, which gives 0.5 ns over twenty
stages.

Over all 73,626 signal nets, the global-route estimate with the platform's
layer RC read the total wire capacitance 38.5% high at ss (36.1% at tt,
33.6% at ff). Those values come from OpenRCX on a drawn pattern, a victim
between wires on the layers above and below at half their track density,
with the mean of an isolated and a dense neighbour case. The routed block
is far emptier (met1 to met4 at 24, 21, 14 and 6% after global route).

The extracted capacitance per um of global-route length also depends on
the net's length: 0.096 fF/um for nets under 20 um, 0.106 from 20 to 50,
0.139 from 50 to 100 and 0.161 to 0.165 above 100 um, against a nearly flat
0.19 in the estimate. Global route counts a short net's length between
gcell centres, which overstates it.

Fit
---

``scripts/fit_layer_rc.tcl`` writes, for every signal net of a
global-routed database, its global-route length on each layer, its cut
counts, and its extracted wire resistance and capacitance from a SPEF of
the routed layout. ``scripts/fit_layer_rc.py`` then takes, for each of
met1 to met4, the nets that run at least 80% of their length on that layer
and divides their summed extracted capacitance by their summed length, and
likewise the resistance on the two-pin ones, after the cut resistances. It
writes ``flow/layer_rc.tcl`` (``make fit_layer_rc``). Three ways were timed
on the first pass's global-routed database against its extracted slack on
the same 500 endpoints (``scripts/rc_correlation.tcl``, session part):

.. list-table::
   :header-rows: 1

   * - met1 to met4 capacitance at ss (fF/um)
     - How
     - Largest error (ns)
     - Mean error (ns)
     - Mean signed (ns)
   * - 0.194, 0.169, 0.217, 0.183
     - platform pattern (the first full pass)
     - 1.153
     - 0.622
     - -0.622
   * - 0.142, 0.133, 0.204, 0.164
     - least squares over all nets, no intercept
     - 0.446
     - 0.177
     - -0.177
   * - 0.086, 0.106, 0.208, 0.168
     - least squares, each net weighted by its wire and pin capacitance
     - 0.626
     - 0.225
     - +0.225
   * - 0.121, 0.132, 0.193, 0.170
     - ratio on nets that run 80% on one layer (kept)
     - 0.280
     - 0.077
     - -0.038

Least squares over all nets serves the long nets, whose capacitance is
large, and leaves the short ones that make up most logic paths too heavy;
weighting by each net's total capacitance turns that round. The ratio on
single-layer nets leaves the total wire capacitance within 0.1% at ss
(0.6% at tt, 0.9% at ff) and meets both correlation limits on this layout.
The resistances from the same nets are 1.45, 1.58, 0.34 and 0.34 ohm/um at
ss, close to the pattern's 1.67, 1.67, 0.23 and 0.23.

How the flow uses it
--------------------

``flow/fitted_rc.tcl`` sets these values after the platform's ``setRC.tcl``
in the global-route stage and the ECO stage, and the own checks' sessions do
the same for a database after the tree. ``set_wire_rc`` keeps the values
that it read from the pattern, so the placement estimate, and with it the
placement and clock tree stages, is unchanged. ``tests/fit_layer_rc_fails.sh``
shows the fit refusing a table with no net on met4 and a table with a line
that does not parse.

What was not reached or checked
-------------------------------

The kept method was chosen among three on the same layout that it was
fitted to, so its figures above are not a held-out result. The next
layout's correlation check is the first that judges it. The fit reads only
signal nets; the clock nets' estimate was not fitted (the trunk has
double-width wires that the per-layer values do not describe).
