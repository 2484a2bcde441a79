Release 1.2: one make at 832d2f4 and the release run
====================================================

This is the release 1.2 build. It ran ``make signoff`` once, from an empty
``build/`` in a fresh clone at commit 832d2f4, at 8 threads throughout
(``FLOW_THREADS=8``, sign-off with ``-j 8``), and then ``signoff run
signoff/bukhara_tre.toml --release -j 8`` on that same build. The make
began at 05:04 UTC and took 150 minutes (``real 149m54.683s``), ending
with status 0. Beside it ran only a one-minute trial of the scan settle
check's failure test and a 90-second run of
``scripts/area_power_report.py`` (4 threads), both on another build; the
machine was otherwise quiet.

Against release 1.1 (c5f9129), commit 832d2f4 changes the flow, not the
design. The RTL, the constraints, the floorplan and the synthesis are
release 1.1's.

* The placement stage removes chains of new rebuffer cells after its setup
  repair and repairs again without buffers (run record "Cells that the
  flow adds").
* The post-route ECO reads sign-off's SPEFs before the SDC, takes hold at
  ff from sign-off's own timing of its input (run record "Post-route ECO:
  hold at ff against sign-off's reading"), runs its rounds until a result
  meets setup, hold and the electrical limits or three rounds are used,
  and then takes the best database measured (run record "Seventh full
  pass").
* ``make signoff`` runs the scan settle measurement as an own check, so
  that every figure of the integration notes comes from the make (17 own
  checks, against 16).

Stages
------

Every stage repeated the seventh full pass (one make at 4d1fedd) to the
picosecond through the routed database, and the ECO repeated that pass's
copy with the ECO fix: placement -0.011 ns, clock-tree repair -0.221 ns,
global route -0.118 ns (no overflow), detailed route with antenna rounds
of 29, 1 and 0 violations and -0.057 ns on sign-off's extraction, ECO
round 1 to -0.075 ns (23 cells changed, 98 nets routed again, slack shift
-0.024 to +0.118 ns) and round 2 to +0.057 ns (3 cells, 39 nets, -0.010
to +0.146 ns). The ECO's hold readings agreed with sign-off's::

    eco: hold ff 0.0443 ns here, 0.0443 ns in sign-off's timing, +0.0000 ns apart
    eco: hold ff 0.0506 ns here, 0.0503 ns in sign-off's timing, +0.0003 ns apart
    eco: ECO round 1, setup ss -0.057 -> -0.075 ns, tns ss -0.157 -> -0.075 ns, hold ff +0.044 -> +0.050 ns,
         slew/cap violators 0/0 -> 0/0, 23 cells changed, 98 nets rerouted, 1094 s, slack shift -0.024 to +0.118 ns
    eco: hold ff 0.0509 ns here, 0.0506 ns in sign-off's timing, +0.0002 ns apart
    eco: ECO round 2, setup ss -0.075 -> +0.057 ns, tns ss -0.075 -> 0.000 ns, hold ff +0.050 -> +0.051 ns,
         slew/cap violators 0/0 -> 0/0, 3 cells changed, 39 nets rerouted, 642 s, slack shift -0.010 to +0.146 ns
    eco: 7_eco_round_2 meets setup at ss, hold at ff and the electrical limits
    eco: 7_eco.odb is 7_eco_round_2

Round 1 lost 0.018 ns on one endpoint to its route, as on the seventh
pass, and the stage went on to round 2 instead of taking the routed
database. The choice of the best measured database after the cap was not
reached. ``runs/signoff.csv``, ``runs/stage_margins.csv`` and
``runs/rc_correlation.csv`` of this build equal those of the seventh
pass's copy with the ECO fix, and ``scripts/area_power_report.py`` and
``scripts/integration_figures.py`` give the same output on both builds
but for the build folder's name and two check times.

.. list-table:: Stage times of this build (from the logs' times)
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 67 s
   * - Floorplan, grid and scan flops
     - 16 s
   * - Global placement, scan stitch, placement with repair
     - 12 minutes
   * - Clock tree and its repair
     - 7 minutes
   * - Global route with antenna repair
     - 6 minutes
   * - Detailed route, then two antenna rounds
     - 1,886 s, 409 s and 345 s
   * - Routed database's extraction
     - 3 minutes
   * - Post-route ECO, two rounds with their extractions and the last check
     - 30 minutes for the stage
   * - Fill and GDS merge
     - under a minute
   * - Sign-off run (33 minutes), own checks and hand-off views
     - 45 minutes

Sign-off
--------

``signoff run`` with ``--record``, inside the make: **SIGNOFF PASS**,
29 checks passed, none failed; frozen, rebuilt, levels, faults and record
not applicable (a record run writes ``runs/signoff.csv`` rather than
comparing it). All 17 own checks passed.

.. list-table:: Sign-off figures of the final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at ss (func)
     - +0.057 ns (``setup_slack_ns`` 0.057047)
   * - Hold at ff (func and shift)
     - +0.051 ns (``hold_slack_ns`` 0.050625)
   * - Clock tree (own check, 3 corners x 2 modes x 2 clocks)
     - insertion 3.190 ns, skew 0.575 ns (``clk`` at ss)
   * - RC correlation, 500 worst endpoints
     - largest 0.228 ns, mean 0.058 ns
   * - Stage margins against the final +0.057 ns
     - placement -0.068, clock tree -0.278, global route -0.175 ns
   * - Power, workload run
     - 122.584 mW
   * - Cells after synthesis, placed cells, cell area, wire length
     - 65,589, 79,209, 762,955 um2, 2,739,340 um
   * - Scan settle at ss (own check)
     - ``scan_en`` 18.523 ns to its flops, 7.637 ns to its clock gates;
       ``test_mode`` 5.561 ns

The make's last lines::

    signoff: own checks failed: none
    signoff: own checks 17 passed, 0 failed
    signoff: SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    real	149m54.683s

Release run
-----------

``signoff run signoff/bukhara_tre.toml --release -j 8 --out
build/signoff_release`` on the same build began at 07:37 UTC and took
32 minutes (``real 31m36.221s``), ending with status 0: **SIGNOFF PASS**,
30 checks passed, none failed; frozen, rebuilt, levels and faults not
applicable. The record check compared the build's 16 figures with
``runs/signoff.csv`` as the make wrote it and passed, and the lock check
passed (3 of 3). Excerpt of its log (its notes left out)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  slack        48 of 48 items passed, 294 s
    PASS  corners      12 of 12 items passed, 295 s
    PASS  clocks       16 of 16 items passed, 468 s
    PASS  power        4 of 4 items passed, 513 s
    PASS  gatesim      24 of 24 items passed, 758 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  mutants      2 of 2 items passed, 788 s
    PASS  lvs          11 of 11 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1891 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=122.58 period_ns=11.764 setup_slack_ns=0.057047 hold_slack_ns=0.050625 ...
    SIGNOFF PASS bukhara_tre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc check notes that density was not checked and that the SRAMs are
black boxes there and in lvs; the mutants check lists the five surviving
mutants of "Surviving mutants"; the clock-pin slew at tt is 140.08 ps
against 150 ps (release 1.1: 138.7 ps).

Against release 1.1
-------------------

Each figure is measured on this build and on the release 1.1 build
(run records "Release 1.1: one make at c5f9129 and the release run" and
"Where the area and power go: release 1.1"); the power classes come from
``scripts/area_power_report.py`` on each build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (c5f9129)
     - Release 1.2 (832d2f4)
     - Aim of release 1.2
   * - Cells after synthesis
     - 65,589
     - 65,589
     - 55,750 or fewer: not met
   * - Placed cells (fill, taps and SRAMs aside)
     - 79,296
     - 79,209
     - -
   * - Cell area after routing (um2)
     - 763,348
     - 762,955
     - 687,000 or less: not met
   * - Workload power, total (mW)
     - 122.62
     - 122.58
     - 110.3 or less: not met
   * - of which SRAMs: Liberty, and 8 x 4 mW assumed (mW)
     - 15.92 + 32.00
     - 15.92 + 32.00
     - given apart
   * - of which clock tree, flip-flops and latches, combinational (mW)
     - 19.47, 29.05, 26.18
     - 19.48, 29.04, 26.14
     - -
   * - Setup at ss, final (ns)
     - +0.052
     - +0.057
     - +0.05 or better: met
   * - Setup at ss, routed database before the ECO (ns)
     - -0.097
     - -0.057
     - -
   * - Hold at ff (ns)
     - +0.036
     - +0.051
     - 0 or better: met
   * - Clock skew at ss (ns)
     - 0.583
     - 0.575
     - 0.6 or less: met (0.55: not met)
   * - Stage margins: placement, clock tree, global route (ns)
     - -0.478, -0.242, -0.170
     - -0.068, -0.278, -0.175
     - inside 0 to -0.5: met
   * - RC correlation, largest and mean (ns)
     - 0.228, 0.053
     - 0.228, 0.058
     - within 0.3 and 0.1: met
   * - Iteration (cycles) and latency (edges)
     - 4,174, 12
     - 4,174, 12
     - 4,300 and 12: met
   * - Own checks
     - 16 of 16
     - 17 of 17
     - all: met
   * - ECO rounds, cells changed, nets routed again
     - 2; 21 + 2; 121 + 42
     - 2; 23 + 3; 98 + 39
     - -
   * - ``make signoff``
     - 129 minutes
     - 150 minutes
     - -

No sign-off figure is lost. The three recovery aims are not met: the
design is release 1.1's, since no trial that recovered cells, area or power
kept the clock (run records "Arithmetic structure trials", "Cells that the
flow adds" and "Clock gates in the sequencer"). The area falls by 393 um2
and the placed count by 87 cells: the placement stage adds 1,329 cells
against 1,393 (the removed rebuffer chains), the later repairs and the
antenna rounds add a few fewer, and the ECO's first round adds four hold
buffers, a repair buffer and three diodes, where release 1.1's ECO added
none. The
power moves by 0.04 mW. The placement stage now sits 0.068 ns below the
final instead of 0.478 ns, so that bound no longer binds, and hold at ff
gains 15 ps. The make took 21 minutes longer than release 1.1's, spread
over the stages: the detailed route 215 s and its antenna rounds 91 s
more, placement, tree and global route about 4 minutes more, and the
sign-off run with the own checks and views 45 minutes against 36 (this
make's own checks include the scan settle step). Both makes ran at
8 threads on a quiet machine; no stage was timed twice here, so how much
of that is the machine's own spread is not known.

What stays open
---------------

* Cells after synthesis 65,589 against the aim of 55,750: compressor trees
  of the kit's adder cells reach 49,067 cells but miss the clock by 2.9 to
  6.2 ns at placement; prefix maps and Booth encoding move the count by
  1% at most.
* Cell area 762,955 um2 against 687,000: the placer's timing-driven
  buffers (9,699 cells, about 74,000 um2) are needed for the clock, and
  power recovery after the tree broke 19,360 slew limits.
* Workload power 122.58 mW against 110.3 mW; 47.92 mW of it are the SRAMs'
  estimate (15.92 mW from their typical Liberty view and 32.0 mW that
  sign-off assumes). Gating the sequencer's CORDIC and queue reached
  117.07 mW but widened the skew to 0.725 ns.
* The clock skew at ss, 0.575 ns, misses release 1.1's aim of 0.55 ns.
* The choice of the best measured database after three ECO rounds has not
  been reached in a make.

After the release run, ``tests/integration_figures_fails.sh`` and
``tests/area_power_report_fails.sh`` (from commit 434e4df; both need a
finished build and do not run in CI) passed on this build: the first
refused a missing report section, an unreadable line and a missing file,
the second five damaged sign-off tables, and each gave its output on the
build's own files.

Layout by unit: ``runs/release_1_2_units.png`` (``make unit_image`` on
this build, after the release run).

.. figure:: release_1_2_units.png

   Release 1.2's final layout (the ECO's result) by unit: SRAMs grey,
   lanes and other units in colour, clock tree black.
