First full pass to GDS and the whole sign-off run
=================================================

This run took the full-size design from a clean checkout through every
stage of the flow to GDS with ``make final`` (eight threads), and then ran
``make signoff``: the whole ``signoff run`` with ``--record``, and the
project's own checks on the final layout. Figures are at the slow corner
(ss, 1.60 V, 100 C) for setup and the fast corner (ff, 1.95 V, -40 C) for
hold unless a row says otherwise. Paths through the SRAMs rest on their
typical view, derated by 15%, and are estimates.

How the run went
----------------

The checkout was made at commit c6b508a. Four stage scripts were mended
while the run went on, each before its stage ran, and the run took each
mend by ``git pull`` and went on from the stage that it changed:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - What stopped the run
   * - 89dcf82
     - clock tree
     - the latency report's limit miss stopped ``make``
   * - 7f78e75
     - global route
     - ``repair_design`` after antenna repair stopped with EST-0104
   * - 5a29b48
     - detailed route
     - ``detailed_route`` refused its own layer flags (DRT-0509)
   * - 114b16b
     - sign-off
     - the committed feed points came from an older floorplan

The pull of 7f78e75 also brought the tree balanced by sizing to load
(record "Clock tree balanced by sizing to load"), so the clock tree stage
and every stage after it ran again from the placed database. Synthesis, floorplan, grid, scan and placement ran once, at
c6b508a, and their inputs are unchanged since. The layout of this run is
therefore the one that commit 5a29b48 builds.

The first whole ``signoff run`` (at 114b16b) could not find the power
workload, whose run is named ``test=workload,case=workload``, and listed
the three crossings between ``clk`` and ``ring_clk`` as unlisted. Commit
83a4c1a names the workload in full and lists the crossings, and the whole
``signoff run`` was repeated at that commit on the same layout. Its verdict
and ``runs/signoff.csv`` are the ones that count. The own checks ran in the
first ``make signoff`` and read the same layout and parasitics.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold at ff (ns)
     - Notes
   * - placement, ideal clocks
     - -0.355
     - -1.446
     - -0.391
     - 65,597 cells from synthesis, 50% utilization
   * - clock tree and repair, placement parasitics
     - -0.142
     - -0.146
     - 0.048
     - ``clk`` 2.914 to 3.473 ns, skew 0.559 ns; ``ring_clk`` 2.844 to 3.364 ns
   * - global route, as routed
     - -1.427
     - -158.303
     - 0.043
     - no overflow on any layer; 4,331 diodes
   * - global route, after repair
     - -0.674
     - -14.804
     - 0.055
     - 30 pins over the slew limit
   * - detailed route
     - -0.211 (extracted, sign-off)
     - -0.795
     - met
     - 0 router markers, 0 antenna violations

Global routing used 23.8% of met1, 21.3% of met2, 13.9% of met3 and 6.1% of
met4, with no overflow. Detailed routing took 3,332 s for six passes, from
37,436 markers after the first to 0, and three rounds of antenna repair
took 825, 618 and 676 s. The last round left 0 violations; two SRAM data
inputs in the southeast bank had kept theirs through the first two rounds.
The routed design has 2,738,342 um of wire and 587,562 vias, and 2,775,492
um2 of cells (51% of the core). The GDS is 148 MB.

.. image:: final_layout.png
   :width: 100%

Sign-off
--------

The whole run at 83a4c1a gave **SIGNOFF FAIL**: 26 checks passed, three
failed (slack, clocks, electrical), and frozen, rebuilt, levels, faults and
record had nothing to judge. The run started before ``signoff/pending`` was
committed, so it read no pending list; the list now holds each of the three
misses with its figure. It took about an hour on eight cores, most of it
in drc (3,544 s) and lvs (1,977 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, bench, coverage, mutants
     - pass
     - 4,174 cycles an iteration; 98.0% lines, 96.1% branches; 65,589 cells
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - 24 of 24 runs on both netlists; final netlist proved against synthesis and RTL
   * - placement, macros, grid, routing, antenna
     - pass
     - 79,105 cells, 766,707 um2, 50.6%; 0 router markers; 0 antenna violations
   * - drc, lvs
     - pass
     - 0 markers (density not checked); SRAMs are black boxes
   * - power, ir
     - pass
     - 120.6 mW on the workload; drop 0.334% (6.02 mV) on VDD, 0.333% on VSS
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 41,532 timed endpoints, 8 exceptions
   * - slack
     - **fail**
     - setup at ss in func -0.211 ns, 8 of 19,476 endpoints, TNS -0.795 ns; hold +0.032 ns at ff
   * - clocks
     - **fail**
     - clock-pin slew at tt 314.8 ps against 150 ps on 2,927 of 7,974 pins
   * - electrical
     - **fail**
     - 1.322 ns at ss on the ``ring_clk`` port net and its diode; 0.83 and 0.76 ns on two lane nets

The first whole run at 114b16b gave the same figures for every check that
both runs judged, and failed crossings, power and ir on the configuration
faults named above.

Own checks
----------

``make signoff`` ran each own check on the final layout, with sign-off's
extracted parasitics where a check reads them, and then each check's
failure test on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - floorplan (``make check_floorplan``)
     - pass, at 5c1357b
     - outline 1.5000, 50.6% utilization without fill, grid on met1, met4 and met5, eight chains balanced
   * - clock tree (``make check_clock_tree``)
     - pass
     - ``clk`` 2.679 to 3.219 ns, skew 0.540 ns at ss; 1.534 to 1.865 ns, 0.330 ns at tt; 1.055 to 1.292 ns, 0.237 ns at ff; ``ring_clk`` 3.044 ns, 0.436 ns at ss; the same in both modes
   * - RC correlation (``make rc_correlation``)
     - **fail**
     - 500 worst endpoints: worst error 1.153 ns, mean 0.622 ns, 476 over 0.3 ns; global route is pessimistic on every one
   * - stage margins (``make stage_margins``)
     - **fail**
     - placement -0.355 ns (0.145 below the final), clock tree -0.142 ns (**0.069 above**), global route -0.674 ns (0.464 below), final -0.211 ns
   * - latency (``make latency``)
     - pass
     - 12 edges for every symbol
   * - scan shift (``make scan_sim`` on the final netlist)
     - pass
     - every chain shifts its pattern in and out
   * - failure tests
     - pass
     - each check failed on its bad input: a mutated floorplan, a 2.0 ns insertion limit, doubled parasitics, a bound of 11 edges, an open scan enable

The floorplan check stopped at its first run in ``make signoff``: its walk
over routed wires called a command that OpenROAD lacks, and it had only
met unrouted databases before. Commit 5c1357b leaves routed wires above
met4 to sign-off's routing check, and the check then passed on the same
final database.

The correlation table is ``runs/rc_correlation.csv`` with its summary in
``runs/rc_correlation.txt``, and the margin table is
``runs/stage_margins.csv``; ``make rc_correlation`` and ``make
stage_margins`` write them. The global-route estimate reads 0.3 to 1.2 ns
worse than extraction on the worst endpoints, while the placement estimate
after the tree reads 0.069 ns better. Both point at the layer RC that the
flow gives the estimates, which has not yet been fitted to extraction.

What was not checked
--------------------

Nothing was tuned between the two whole sign-off runs, and no ECO was made.
The power and IR figures rest on the SRAMs' typical view and the 4 mW that
the specification gives each, and on activity from a run without cell
delays, as sign-off notes.
