ECO stage: the DRT-1231 stop, open tree nets and the full reroute
================================================================

The ECO stage repairs setup, hold and slew on sign-off's own extraction of
the routed database and routes the result again. On the second full pass
its detailed route stopped with DRT-1231 in every round tried. This record
gives the cause found, the two faults that the first remedies exposed, and
the stage as it now stands. The trials ran on the second pass's routed
database (``6_route`` of the run "Second full pass"), with sign-off's SPEFs
of it.

The stopped pin
---------------

The stage now reports what lies around a pin that the router cannot reach
(``eco_stopped_pins.txt``). For the second pass's stop it read::

    pin u_sequencer/half_freq\[5\]$_DFFE_PN0P_/RESET_B of sky130_fd_sc_hd__sdfrtp_4 R0, net net19428 (19 pins)
      shape met1  2024.925 686.220 2028.655 686.360 crossed by x 2028.600 (gcell line 294)
      shape met1  2028.110 686.360 2028.655 686.405 crossed by x 2028.600 (gcell line 294)
      cell u_sequencer/half_freq\[7\]$_DFFE_PN0P_   sky130_fd_sc_hd__sdfrtp_4  PLACED  unchanged 2018.020 690.880
      cell TAP_TAPCELL_ROW_248_10770                sky130_fd_sc_hd__tapvpwrvgnd_1 LOCKED unchanged 2017.100 685.440
      fill FILLER_248_4381                          before the ECO, removed 2031.360 685.440

Every cell within 5 um was unchanged by the ECO, no diode or tap touches
the pin, and the fill had been removed before the ECO's legalization. The
net was not among the nets that the ECO routes again, and the nearest
changed cell stood 865 um away. The fill, the diodes and the padded cells
are therefore not the cause. The pin's met1 runs 55 nm past gcell line
294, which is a multiple of seven gcells, while its access points lie
west of the line. The router's incremental pass then asks the region east
of the line for an access point of the pin and finds none. This reading
of the router is an inference from the shapes and its source, not a
confirmed diagnosis. The stop came with 1,789 and with 185 nets to route
again alike.

The sign-off notes' remedy holds: with the wires of ``net19428`` dropped
and its guides kept, the next route ran to the end.

Open tree nets
--------------

The first remedy routed again in the session that had stopped. Sign-off's
parasitics check on that result failed::

    fail ss_100C_1v60: 17 of 75082 loaded nets have no or partial parasitics (unrouted or open?):
    clock_trunk_2_out, clock_spine_west_inner_near_south_out, ... and 12 more

Each of the 17 is a trunk or spine net under the double-width rule, and
its extracted resistor network falls into two to five parts. The router
had rerouted them although the ECO changed none of their pins. The same
17 nets were open when the route ran in a fresh session, so the state of
the stopped session was not the cause. With the double-width rule taken
off those nets before the route, one net stayed open
(``clock_spine_east_inner_far_north_out``).

The stage as it stands
----------------------

* ``flow/eco.tcl`` repairs in one session and writes
  ``7_eco_repaired.odb`` with its guides. It drops every signal and clock
  wire and keeps the guides, so that the router routes the whole block
  afresh, as the first detailed route did, without the incremental pass.
* ``flow/eco_route.tcl`` routes in a fresh session. When it stops on a pin
  without an access point, it reports the pin, names its net in
  ``eco_drop_nets.txt`` and exits with status 3, and the make rule starts
  the next attempt, which drops that net's wires first (at most six).
* The clock edge step (``flow/clock_eco.tcl``) moves lockup latches whose
  opening edge lands after the latest flip-flop onto a nearby leaf, and
  steps down the SRAM feed buffers whose edge lands before the earliest
  flip-flop. On the second pass it made 14 changes and took the skew at
  ss from 0.656 to 0.501 ns before routing.
* Registers may now be sized, since the clock pin capacitance within each
  family is the same (0.0017 pF), and ``sedfxtp_4`` is barred.

.. list-table:: ECO trials on the second pass, sign-off timing at ss and ff
   :header-rows: 1

   * - Trial
     - Route
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Parasitics check
   * - Routed database, no ECO
     - -
     - -0.169
     - +0.050
     - pass
   * - Changed nets, retry in the stopped session
     - 2 attempts
     - -0.243
     - -0.032 (shift)
     - 17 nets open
   * - Changed nets, retry in a fresh session
     - 2 attempts
     - -0.237
     - -0.029 (shift)
     - 17 nets open
   * - Clock edge step, double-width rule off
     - 2 attempts
     - -0.208
     - met (no hold item failed)
     - 1 net open

The repair itself read +0.034 ns at ss on the routed database's SPEF in
every trial. The timing of the last three rows rests on open tree nets
and is not a measure of the repair.

On the third pass
-----------------

.. list-table:: ECO stage on the third full pass, ss and ff
   :header-rows: 1

   * - Step
     - Setup at ss (ns)
     - TNS (ns)
     - Hold at ff (ns)
     - Slew violators
   * - Routed database, sign-off's SPEF
     - -0.166
     - -0.203
     - +0.055
     - 2
   * - After the clock edge step and the repairs, same SPEF
     - +0.033
     - 0
     - +0.055
     - 0
   * - Routed again and extracted by sign-off
     - -0.132
     - -0.132
     - +0.041
     - 0

The whole block routed in 3,022 s with no DRT-1231 stop, one antenna round
and no marker, and sign-off's parasitics check found no open net. The
setup miss after the route comes from the clock edge step (see "Third full
pass: stage margins, the ring_clk buffer, local nets and the ECO"), which
no longer enlarges leaf inverters. A trial without that step stopped in
the setup repair with buffers (RSZ-0074), which the stage now reports
while it keeps the sizing (-0.051 ns on the same SPEF); its route is void
(see the third pass's record), and the flow's rules now pass on each
stage's exit status.

Not checked: whether the incremental route's open tree nets come from the
router's handling of the double-width rule alone, and why the one open net
left without the rule opened.

Sizing alone, its margin, and the mend step
-------------------------------------------

These trials ran on the third pass's routed database (``6_route`` of
36f5f83) with sign-off's SPEFs of it, on copies of that build. Sign-off's
parasitics, timing and electrical checks judged each result.

The ECO of commit 6083044 ran its sizing with a 0.03 ns margin and then a
pass with buffers, which stopped with RSZ-0074 and left the repair at
-0.051 ns on the routed SPEF. After the whole-block route, sign-off read
-0.026 ns. ``scripts/slack_shift.py`` compared sign-off's slack on the 500
worst endpoints before and after the ECO: they moved by -0.098 to +0.197 ns
(mean +0.005, standard deviation 0.033). The endpoint that failed, a lane 0
correlator carry, had stood at +0.058 ns, above the margin, and was not
touched; its clock arrivals moved by 5 ps and its data path's wires cost
0.082 ns. The whole-block route, not the repair, moves single endpoints by
about 0.1 ns.

From commit 5c0816a, the ECO sizes and swaps pins alone (a new buffer's
net has no extracted parasitics), with a margin of 0.10 ns for that route,
and adds buffers only where sizing leaves a negative slack. On the same
database it sized 35 cells and read +0.083 ns on the routed SPEF, with no
buffer pass. After the whole-block route (3,340 s, one antenna round of
859 s) sign-off read -0.004 ns: a lane 1 Farrow ``c3[9]`` at +0.112 ns
before, above the margin, lost 0.116 ns in the new route. Over the 500
worst endpoints the shift was -0.116 to +0.254 ns (mean +0.005, standard
deviation 0.039).

A larger margin only moves the edge: each whole-block route draws new
wires for every net. The mend step (``flow/eco_mend.tcl``, from commit
560dc07) therefore follows the ECO on its routed database and sign-off's
SPEFs of it: it sizes for setup with a 0.05 ns margin, repairs hold, and
routes only the changed nets again, with the ECO's route session. Its
first trial on the ECO's result of 5c0816a resized 2 cells and swapped
the inputs of 4, read +0.055 ns on the SPEF, and routed in 793 s, but the
route left 19 trunk and spine nets under the double-width rule open
(sign-off's parasitics check failed), as the incremental routes of the
second pass had. The step now drops those nets' wires too (28 nets) and
routes them afresh from their guides. That trial routed 81 nets more than
stood without wires before (the changed nets, the rule nets and nets that
the incremental global route reopened) in 710 s with no antenna violation
and no marker, and sign-off read +0.030 ns at ss and +0.039 ns of hold at
ff, with the clock skew at 0.577 ns. Its route moved the 500 worst
endpoints by -0.016 to +0.057 ns (mean -0.000, standard deviation 0.009),
a quarter of the whole-block route's spread.

.. list-table:: ECO and mend trials on the third pass's routed database, sign-off at ss and ff
   :header-rows: 1

   * - Trial
     - Repair on the SPEF (ns)
     - Setup at ss, sign-off (ns)
     - Hold at ff (ns)
     - Parasitics check
   * - ECO of 6083044 (sizing at 0.03 ns, buffers stopped by RSZ-0074)
     - -0.051
     - -0.026 (2 endpoints)
     - +0.041
     - pass
   * - ECO of 5c0816a (sizing alone at 0.10 ns)
     - +0.083
     - -0.004 (1 endpoint)
     - +0.040
     - pass
   * - Mend on that result, changed nets only
     - +0.055
     - not valid
     - not valid
     - 19 tree nets open
   * - Mend on that result, changed nets and rule nets
     - +0.055
     - +0.030
     - +0.039
     - pass

A second mend round
-------------------

Commit 59b60fb adds a second mend round (``7_mend2``) after sign-off's
extraction of the first round's result (``-D layout=7_mend``, in
``build/signoff_mend``). It runs ``flow/eco_mend.tcl`` again with
``MEND_ONLY_BELOW`` set from ``MEND_AGAIN_BELOW`` (0 by default): when
setup at ss is at or above that slack, hold at ff is met and no slew or
capacitance limit is broken, the script ends with exit status 4 and the
flow passes the first round's database on unchanged. Both rules share one
make recipe.

Both paths were run on a copy of the fourth full pass's build at 3 threads,
with the first round run again because its script changed:

* The first round repeated the fourth pass: the same pin swaps on 4 nets,
  the same 28 rule nets routed again, and sign-off's extraction of its
  result read +0.009 ns at ss, as on the fourth pass.
* With ``MEND_AGAIN_BELOW=0.05`` the second round ran
  (``mend: mending, setup ss 0.009 ns (round runs below 0.050 ns)``),
  estimated +0.052 ns after its swaps, and its route ended cleanly. Its
  result was not extracted.
* With ``MEND_AGAIN_BELOW=-1`` it ended with ``mend: nothing to mend``, and
  ``7_mend2.odb`` was byte for byte the first round's database.
