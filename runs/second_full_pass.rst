Second full pass: new clock tree, fitted global-route RC, and the ECO trials
==========================================================================

The flow of commit ``d2f95bc`` was run from the clock tree stage on the
placement of the first full pass (synthesis to placement are unchanged
since), on eight threads: the rebuilt clock tree, repair, global route with
the layer RC fitted to extraction, and detailed route with antennas and
fill. The ECO stage was then tried on the routed database in six rounds
(commits ``d2f95bc`` to ``4237989``); none reached GDS, so the
final database is the routed one (``make final ECO=0``, the default from
commit ``9948c25``). Its GDS went through ``make signoff``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold at ff (ns)
     - Parasitics
   * - clock tree (``clk`` 2.981 to 3.490 ns, skew 0.509 ns; ``ring_clk``
       3.018 to 3.545 ns)
     - -
     - -
     - -
     - placement estimate
   * - repair after the tree
     - -0.105
     - -0.306
     - +0.043
     - placement estimate
   * - global route, as routed
     - -0.304
     - -3.580
     - +0.042
     - global-route estimate, fitted RC
   * - global route, after repair
     - -0.166
     - -0.621
     - +0.058
     - global-route estimate, fitted RC
   * - detailed route
     - -0.169
     - -0.827
     - +0.050
     - sign-off's extraction of the routed database

Global route left no overflow (met1 to met4 at 23.8, 21.5, 14.1 and 6.2%).
Detailed route took 3,727 s and left no marker; antenna repair took two
more rounds (38 violations, then 1, then none; 810 and 628 s). The routed
design has 2,747,524 um of wire and 590,527 vias.

The global-route WNS after repair (-0.166 ns) is within 0.003 ns of the
extracted one (-0.169 ns); on the first pass they were -0.674 and
-0.211 ns. On the 500 worst endpoints the correlation check reads a mean
error of 0.087 ns (limit 0.1 ns) but two endpoints over 0.3 ns, both in the
CORDIC: ``g_iteration[4].g_rotate.next_y[18]`` at 0.584 ns and
``g_iteration[8].next_x[14]`` at 0.380 ns, where global route reads the
path's short nets up to twice the extracted capacitance (0.004 against
0.002 pF) and its launch clock 0.17 ns later.

The ``ring_clk`` pin buffer
---------------------------

The tree stage put ``clock_ring_pin`` beside the ``ring_clk`` pin, but in
the routed database it stood 962 um away, and the port net read 1.38 ns
of slew at ss (limit 0.75 ns). Which step moved it was not found: the
stage's own legalization, the tree builder and the repair after the tree
are the candidates, and no stage reports the move. The ECO stage moves it
back (legalized 15 to 17 um from the pin), but the ECO did not finish.

ECO trials
----------

Each round read sign-off's extraction of the routed database (its
parasitics check with ``-D layout=6_route``, 390 s), which gave exactly the
WNS above. Setup repair then reached +0.034 ns with a 0.03 ns margin in
every round that got past it, with 28 to 30 resized cells and no or three
new ones.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Outcome
   * - 1 (``d2f95bc``)
     - repair to 0 ns, no move of the pin buffer
     - stopped by hand when the port-net slew was found; setup 0.000 ns
   * - 2 (``65e9d35``)
     - pin buffer moved back, 0.03 ns margin
     - detailed route stopped: DRT-1231, no access point on
       ``u_sequencer/half_freq[5]`` ``RESET_B``
   * - 3 (``1de7ff1``)
     - nets of the 1,302 cells within 10 um of a change routed again too
     - the same stop on the same pin
   * - 4 (``07307de``)
     - registers kept at their size
     - the same stop on the same pin
   * - 5 (``11011ef``, ``cdd29a3``)
     - no slew repair, then slew repair without margin
     - ``repair_timing`` stopped on RSZ-0074 (no tree from the global
       route of ``net16178``)
   * - 6 (``4237989``)
     - slew repair with its 10% margin again; two sites of padding for
       the legalized cells
     - the same DRT-1231 stop on the same pin

The same pin stopped the router whatever changed around it. Its net,
``net19428``, is a reset distribution net. A likely cause is an antenna
diode placed next to the pin after that net was routed in the routing
stage; the ECO then asks for a fresh access point. This was not confirmed.
The sign-off notes' remedy, to drop the wires of the stopped pin's net and
route again, needs the pin's name, which the router gives only in its log;
that round was not run.

Sign-off
--------

``make signoff`` on this layout (``signoff run`` at commit ``cdd29a3``,
``ECO=0``) gave SIGNOFF FAIL: 26 checks passed; slack was open (setup at ss
-0.169 ns, 11 of 19,771 endpoints, TNS -0.827 ns; hold +0.050 ns at ff);
electrical was open (the ``ring_clk`` port net, 1.381 ns at ss and
0.838 ns at tt); clocks failed only because its pending row for clock-pin
slew no longer matched a failure (worst 135.3 ps at tt). DRC, LVS,
antenna, routing, IR (0.344%) and the function checks passed. Power was
123.2 mW (clock 20.0 mW, 16.6 on the first pass, from the 1,022 gate copies
and 61 tap drivers). The own checks that ran beside it: floorplan, latency
and scan shift passed, and each failure test passed. The correlation
check failed there on a missing input (sign-off's SPEF of the routed
database had not been copied into that working copy); run again with it,
it failed with the figures above. The own clock-tree check passed: insertion
at most 3.296 ns and skew at most 0.526 ns over three corners, two modes
and both clocks, on sign-off's SPEFs. The stage-margin check was still
running when this record was written.

What was not reached or checked
-------------------------------

The ECO stage never reached GDS, so setup and the ``ring_clk`` port net
stay open. The layout of this pass is that of commit ``9948c25`` with
``ECO=0``; the flow stages that made it are those of ``d2f95bc``.
