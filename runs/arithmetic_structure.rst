Arithmetic structure trials
===========================

The release 1.1 netlist maps every adder and multiplier with ABC's delay
script and the flow's Kogge-Stone prefix map, which gives 65,597 cells after
synthesis, 590,920 um2 of standard cells and -0.426 ns at the placement
stage. These trials looked for fewer cells at the same timing: other prefix
structures, Booth multipliers, and compressor trees built of the kit's full
and half adders (``fa``, ``ha``). Each trial synthesized the release RTL
from a clone of the release commit with its own build folder. Trials that
looked worth it were taken through global placement and the placement
stage (4 threads each, two or three side by side). Cell area is the
standard-cell area that Yosys reports, with the eight SRAMs (1,951,307 um2)
taken out. Placement WNS is the placement stage's figure at ss.

.. list-table::
   :header-rows: 1

   * - Trial
     - Adders
     - Multipliers
     - Cells
     - Cell area (um2)
     - Placement WNS (ns)
   * - release 1.1
     - Kogge-Stone map, ABC
     - ABC
     - 65,597
     - 590,920
     - -0.426
   * - Han-Carlson
     - Han-Carlson map, ABC
     - ABC
     - 65,641
     - 583,959
     - not run
   * - Brent-Kung
     - Yosys's Brent-Kung, ABC
     - ABC
     - 65,590
     - 585,903
     - not run
   * - Sklansky
     - Sklansky map, ABC
     - ABC
     - 64,899
     - 587,113
     - not run
   * - Booth
     - Kogge-Stone map, ABC
     - Booth, ABC
     - 65,900
     - 592,243
     - not run
   * - adder-cell trees
     - Kogge-Stone map, ABC
     - trees of ``fa_1`` and ``ha_1``
     - 50,066
     - 577,684
     - -3.167
   * - Booth and adder-cell trees
     - Kogge-Stone map, ABC
     - Booth, trees of ``fa_1`` and ``ha_1``
     - 57,786
     - 573,753
     - -2.937
   * - adder-cell trees, ``ABC_AREA = 1``
     - Kogge-Stone map, ABC area script
     - trees of ``fa_1`` and ``ha_1``
     - 65,323
     - 574,845
     - not run
   * - adder-cell trees, tree units mapped with a 3 ns target
     - Kogge-Stone map, ABC
     - trees of ``fa_1`` and ``ha_1``
     - 49,178
     - 568,275
     - stopped
   * - Booth and adder-cell trees, tree units mapped with a 3 ns target
     - Kogge-Stone map, ABC
     - Booth, trees of ``fa_1`` and ``ha_1``
     - 49,102
     - 529,465
     - -6.164
   * - the same, with rebuffer chains removed at placement
     - Kogge-Stone map, ABC
     - Booth, trees of ``fa_1`` and ``ha_1``
     - 49,067
     - 529,223
     - -4.975

The prefix maps and Booth encoding alone move the count by 1% at most.
The ORFS script runs Yosys's generic ABC pass inside ``synth`` before the
Liberty mapping, and the delay script then balances the logic again with its
``&syn2`` and ``&if`` passes, so both passes restructure whatever the map
chose. This was not taken further: with the generic pass left out
(``SYNTH_ARGS = -noabc``) the first synthesis trials gave 119,005 cells (run
record "Synthesis mapping trials").

The trees of adder cells take a quarter of the cells out, and with Booth
encoding a tenth of the area, but lose 2.5 to 6 ns of setup at placement.
The trees were built with ``maccmap`` in the Farrow interpolators, the
derotator and the correlator, the full adders mapped to ``fa_1`` by the
platform's adder map, and the carry-propagate adders left to the prefix
map and ABC. Two things slow them down:

* A full adder takes 1.0 to 1.3 ns at ss, so the three to five levels of a
  tree cost 3.2 to 5.5 ns, where ABC's mapping of the same product took
  about 2 ns less on the correlator alone (12.3 against 14.5 ns before
  wires and buffering).
* ABC sees no delay in the adder cells, whose outputs it takes as inputs
  at time zero, and it mapped the carry-propagate adder behind each tree as
  a ripple chain of ``maj3`` cells (0.7 ns a bit). With the flow's script
  and the full period, or with Yosys's script and a 1 or 3 ns target, the
  chain stayed. The worst path of the last trial::

    g_lane[1].u_lane/u_correlator/expected_q[3]$_DFF_P_/Q   0.782
    ... three fa_2 SUM stages                                3.244
    g_lane[1].u_lane/u_correlator/_4168_/SUM (ha_4)          0.515
    thirteen maj3_2 / maj3_4 carries                        ~9.1
    g_lane[1].u_lane/u_correlator/i_q[19]$_DFF_P_/D         16.043   slack -5.113

The placement's ``repair_timing`` also strung dozens of ``buf_1`` rebuffer
cells in series on these paths (25 on one correlator product, 4.3 ns). The
placement stage now removes such chains and repairs again without new
buffers, as the clock-tree stage already did. That recovered 1.2 ns here,
not the 5 ns that the trees lose.

Every multiplier ends within 0.05 to 0.9 ns of the clock on the release
build (``u_correlator/i_i`` +0.053, ``u_derotator/i_cosine`` +0.054,
``u_farrow_i/c3`` +0.052 ns at ss after the ECO), so no unit has the 2 ns
or more that the trees need. The flow keeps ABC's mapping of every
adder, and the cell count after synthesis stays at 65,597. Trees of adder
cells would need a third pipeline stage in each multiply, which the
12-edge latency does not leave, or a mapper that sees the adder cells'
delay.

Not run or not checked: the placement of the prefix-map and Booth-only
trials, whose cell counts showed no gain; equivalence and the testbench on
the trial netlists, since none was kept; ABC's ``abc9`` flow with timed
boxes for the adder cells.
