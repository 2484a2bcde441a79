RC correlation: the two causes on the second pass
=================================================

On the second full pass the own correlation check read a mean error of
0.087 ns over the 500 worst setup endpoints at ss, within its 0.1 ns
limit, but two CORDIC endpoints read 0.584 and 0.380 ns (limit 0.3 ns).
Global route read their launch clock 0.17 ns late and their short nets at
about twice the extracted capacitance. Both were measured on the second
pass's global-routed database against its routed database on sign-off's
ss SPEF; the check's baseline reproduced exactly (0.584 / 0.087 ns,
signed mean -0.051 ns).

Late launch clock
-----------------

The lateness is real but hardly moves slack, because the capture clock is
late by almost the same amount and the reconvergence credit cancels most
of the rest. Figures are global route less extracted, in ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch
     - Capture
     - Net clock effect
     - Data path
     - Slack error
   * - ``next_y[1]`` to ``next_y[18]``
     - +0.193
     - +0.168
     - -0.009
     - -0.739
     - -0.586
   * - ``next_y[9]`` to ``next_x[14]``
     - +0.174
     - +0.149
     - -0.009
     - -0.398
     - -0.414

The lateness sits in the shared trunk (+0.149 ns already at
``clock_trunk_4``). The double-width trunk nets estimate 1.05 to 1.43 times
their extracted capacitance, since the estimate halves R for the double
width but keeps the signal nets' capacitance per micron, while the double
spacing removes most coupling. Over all 630 tree nets the capacitance is
within 3.6%. No change was made for this cause.

Short nets
----------

Global route prices a net from gcell centres, and the gcells are 6.9 um.
The estimate over extracted capacitance, by the span of the net's pins:

.. list-table::
   :header-rows: 1

   * - Pin span
     - Nets
     - Estimate / extracted C
   * - under 3.45 um
     - 13,729
     - 2.10
   * - 3.45 to 6.9 um
     - 20,590
     - 1.38
   * - 6.9 to 13.8 um
     - 19,309
     - 1.13
   * - longer
     -
     - 0.90 to 0.92

The first fit hid this in its total (within 0.07%), because it averaged
the high short nets with the low long ones. On the CORDIC paths, net
``_03673_`` has pins 4 um apart and was estimated as 16.5 um of met1 and
6.9 um of met2 (2.9 fF against 0.5 fF extracted).

Fix
---

After each global-route estimate, every signal net whose pins lie within
two gcells each way is estimated again from placement
(``flow/local_nets.tcl``), in the flow's global-route stage and in the own
checks alike. The layer RC is fitted again on the second pass on the
other nets only (``make fit_layer_rc``); met1 rises from 0.1212 to
0.1432 fF/um at ss, and met2 to met4 change by under 1%.

.. list-table:: Correlation on the second pass, 500 endpoints at ss
   :header-rows: 1

   * - Estimate
     - Largest error (ns)
     - Mean (ns)
     - Over 0.3 ns
     - Global-route WNS (ns)
   * - First fit
     - 0.584
     - 0.087
     - 2
     - -0.166
   * - Local nets, first fit
     - 0.344
     - 0.076
     - 3
     -
   * - Local nets, fitted again
     - 0.219
     - 0.060
     - 0
     - -0.157

The last row is a fit, judged on the layout it was fitted on; the third
pass is its first correlation. Global route now reads 0.012 ns optimistic
against the extracted -0.169 ns, which the global-route stage margin of
0.05 ns covers.

Left open: the setup time of the sdfxtp_2 at ``next_y[18]`` reads
-0.328 ns at global route against -0.490 ns extracted with equal D and CLK
slews, which is most of that endpoint's remaining -0.195 ns; the endpoint
``next_y[23]`` reads +0.227 ns optimistic before and after the fix; the
Farrow endpoints read up to 0.23 ns optimistic, as their longer nets in
the dense Farrow area extract 10 to 45% above the estimate. The per-net
estimate uses ``est::estimate_parasitic_net``, which OpenROAD's source
marks as a debugging command, and nets that ``repair_timing`` changes go
back to the global-route estimate until the next report step.
