Release 1.3: the base with spares, ECO 1, and the release runs
===============================================================

This is the release 1.3 build: the base layout with the spare cells of the
specification's section "Spare cells", and ECO 1 (specification, "ECO 1:
estimate hold") made on it in the metal layers alone. Every figure below
comes from this build (a fresh clone of ``11f8b80`` moved to ``250747f``,
with ``build/`` linked to an empty cache folder), at 8 threads (``FLOW_THREADS=8``,
sign-off with ``-j 8``).

How it was built
----------------

1. ``make signoff`` from an empty ``build/`` in a fresh clone at
   ``11f8b80``, from 16:00 UTC. It built the base through
   ``build/flow/final.gds`` in 117 minutes (synthesis to the post-route
   ECO and the GDS merge) and was stopped by hand at 18:04, six minutes
   into its sign-off step, with status 2. Beside it, ECO 1 was tried on
   other bases (run record "ECO 1 trial", trials D and E), and those trials
   found faults of the ECO's binding that the make at ``11f8b80`` would
   have met.
2. The clone was moved to ``250747f`` (``git pull``), which changes only
   ``eco/eco1_patch.v``, ``eco/eco1_points.py``,
   ``scripts/eco_bind.py``, ``signoff/bukhara_tre_eco1.toml`` and
   documents against ``11f8b80``. The killed sign-off step's folders
   (``build/eco1``, ``build/own_checks``, ``build/signoff``) were
   removed, and ``make signoff`` ran again from 18:05 UTC. Every base
   stage found its inputs unchanged by content (``scripts/stamp.sh``) and
   was kept; the make ran the base's sign-off run, its own checks and
   hand-off views, ECO 1's build on the base's final database, ECO 1's
   sign-off run and ECO 1's own checks.
3. ``signoff run --release`` on both configurations, on that same build,
   each with its own ``--out`` (``build/signoff_release/NAME``) so that
   the make's sign-off folders stayed whole.

This is not the one make from an empty ``build/`` at one commit that a
release build is meant to be: the base's layout stages ran under ``11f8b80`` and the
rest under ``250747f``, with the same base inputs. A make from an empty
``build/`` at ``250747f`` has not run.

Base
----

.. list-table:: Base stages (make at ``11f8b80``)
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 65,597 cells (sign-off's count 65,589)
   * - Spares
     - 48 groups of 28 (15 on the 540 um lattice, 32 dense, 1 at the
       read-data anchor), 1,344 spares and 144 ties; the anchor group at
       1,206 x 521 um, on the centroid (1,209 x 522 um) of the 32
       read-data registers
   * - Placement with repair
     - setup -0.011 ns at ss
   * - Clock tree and its repair
     - setup -0.222 ns (stage margin 0.100 ns applied), hold +0.059 ns
   * - Global route
     - no overflow; setup -0.118 ns (margin 0.050 ns applied)
   * - Detailed route
     - 1,997 s; antenna rounds of 24, 2 and 0 violations; 0 markers
   * - Post-route ECO
     - round 1 -0.073 to -0.014 ns (22 cells, 126 nets, hold ff -0.036 to
       +0.054 ns); round 2 -0.014 to +0.013 ns (2 cells, 44 nets), which
       met every limit and was taken

.. list-table:: Base sign-off (make at ``250747f``), against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (``832d2f4``)
     - Release 1.3 base
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at ss
     - +0.057 ns
     - +0.013 ns (lane 0 derotator ``i_cosine[18]``)
   * - Hold at ff
     - +0.051 ns
     - +0.054 ns
   * - Cell area
     - 762,955 um2
     - 775,631 um2 (+1.7%, the spares and ties)
   * - Workload power
     - 122.58 mW
     - 122.60 mW
   * - Clock skew, insertion (own check)
     - 0.575, 3.190 ns
     - 0.598, 3.204 ns (limits 0.6, 3.5 ns)
   * - Stage margins: placement, clock tree, global route
     - -0.068, -0.278, -0.175 ns
     - -0.023, -0.235, -0.130 ns
   * - RC correlation, largest and mean
     - 0.228, 0.058 ns
     - 0.196, 0.057 ns
   * - Own checks
     - 17 of 17
     - 17 of 17

Setup keeps 0.013 ns, short of release 1.2's +0.057 ns that release 1.3
aimed to keep, and the skew keeps 2 ps of its 0.6 ns bound. Both are sign-off passes
with the thinnest margins the block has had.

The base's own checks (17) all passed in the make: floorplan and spare
targets on the final database, RC correlation, latency (12 edges), scan
shift (8 chains), scan settle, clock tree, stage margins, the hand-off
views with their Liberty check at ss, tt and ff, and the failure test of
each judged check. ``signoff run signoff/bukhara_tre.toml --release``
(18:45 to 19:17) gave SIGNOFF PASS with 30 checks, its record check
against this make's row of ``runs/signoff.csv`` among them::

    figures: bench_iteration_cycles=4174 synth_cells=65589 die_area_um2=5.6101e+06 core_area_um2=5.4843e+06
             cell_area_um2=7.7563e+05 wire_length_um=2.76e+06 power_mw=122.6 period_ns=11.764
             setup_slack_ns=0.012606 hold_slack_ns=0.053754 ...
    SIGNOFF PASS bukhara_tre: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO 1
-----

ECO 1's build (``make eco1`` inside ``make signoff`` at ``250747f``, beside
the base's sign-off run) synthesized the patched RTL (65,734 cells in
sign-off's count against the base's 65,589), passed the changed-cone check
(3 new, 0 gone, 96 changed registers, the planned ones), mapped the patch
onto the spare types (21 cells: 7 ``inv_2``, 2 ``mux2_1``, 3 ``nand2_1``,
3 ``nor2_1``, 2 ``nor4_1``, 1 ``o21ai_1``, 2 ``sdfrtp_1``, 1
``sedfxtp_1``), and bound it on the base's final database:

.. list-table:: Spares bound (``build/eco1/reports/spares_used.txt``)
   :header-rows: 1

   * - Group
     - Spares
     - What
   * - 4 (read-data anchor, 1,196 to 1,216 x 510 to 524 um)
     - ``sdfrtp_1`` (``CONTROL``), ``sedfxtp_1`` (holding bit 23), 2
       ``nor4_1``, 2 ``nand2_1``, 3 ``inv_2``, ``o21ai_1``, ``mux2_1``,
       ``nor2_1``; ``buf_8`` re-driving the holding register's load
       enable (160 um from its driver); ``buf_4`` repeating the holding
       bit (293 um span)
     - address decode of 0x04, write enable, ``CONTROL``, read-back of
       bit 0, holding bit; each within 1 to 62 um of its anchor but the
       holding bit (162 um from the load enable's driver)
   * - 8 (by the fetch)
     - ``sdfrtp_1`` (core copy), ``mux2_1`` (its select); ``buf_2``
       re-driving the fetch's load enable (132 um); ``buf_4`` repeating the
       copy's output (614 um span); a diode
     - the core copy, 137 and 150 um from the fetch's load-enable driver
   * - 17, 18, 20, 21 (sequencer and winner's grid)
     - the update's ``inv_2``, ``nor2_1`` and ``buf_8`` (93, 94 and 21 um
       from the update's root); the grid's index gates (3 ``inv_2``,
       a ``nand2_1`` and a ``nor2_1``); 4 repeaters; 5 diodes
     - the gated estimate write and the held iteration's grid index

The three new flops took the lightest free-running leaves within 120 um
(10.7, 10.9 and 7.2 sinks' load, drivers 91 to 103 um away) and joined the
scan chains (chain 0: 304 flops; chain 2: 1,093). The first route of the
68 touched nets and the 28 double-width clock nets ended with 0 router
markers and 0 antenna violations, so no antenna round bound a diode.

.. list-table:: ECO 1 sign-off (make at ``250747f``)
   :header-rows: 1

   * - Check or figure
     - Result
   * - Verdict
     - SIGNOFF PASS, 30 checks (record not applicable in a ``--record``
       run)
   * - Setup at ss, hold at ff
     - +0.011 ns (lane 0 derotator ``i_cosine[18]``, the base's own path;
       base +0.013 ns), +0.055 ns (base +0.054 ns)
   * - Frozen, against the base's final database
     - ports, pins, pin order, outline, placement, base layers: 0 changes;
       clock tree: 0 changes beyond the 3 listed spare flops
   * - Goals
     - cells added, removed, resized, moved: 0, 0, 0, 0; nets rerouted
       123 (at most 200)
   * - Equivalence with the resynthesized patched RTL; RTL
     - PASS; PASS
   * - Bench, gate simulation, coverage, mutants on the patched RTL and
       testbench
     - 16 of 16, 24 of 24, 3 of 3, 2 of 2
   * - Crossings (the holding bit in the fetch's qualified scheme)
     - 5 of 5
   * - DRC, LVS, antenna, routing, IR, power
     - PASS; 122.62 mW

ECO 1's own checks (11) all passed in the make: floorplan and spare
targets on the ECO's database, scan shift on its netlist (8 chains; chain
0 304 flops, chain 2 1,093), clock tree (insertion 3.203 ns, skew 0.591
ns), the spare list (36 of 1,344 used), the base's locked testbench by
gate simulation on the ECO's netlist (``--only gatesim -D
layout=../eco1/final``, 446 s), the changed-cone failure test, the
mutants of the new logic (``tests/eco1_mutants.sh``: every mutant caught
but ``core_copy_not_reset``, listed as invisible at every port in
``tb/mutants.rst``), the patched model's checks (18 of 18), the four-state
check with ``CONTROL`` set and a held iteration, and the hand-off views
with their Liberty check. The make ended with status 0 at 20:32 (147
minutes from 18:05), printing::

    signoff: own checks 28 passed, 0 failed
    signoff: bukhara_tre SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: bukhara_tre_eco1 SIGNOFF PASS bukhara_tre_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/bukhara_tre_eco1.toml --release`` (19:33 to 20:06,
started 17 minutes before the make's ECO sign-off run ended; its record
check, which compares with the row that run wrote to ``runs/signoff.csv``,
ran last, after the row was written)
gave SIGNOFF PASS with 31 checks::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bukhara_tre_eco1: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff.csv``, ``runs/stage_margins.csv`` and
``runs/rc_correlation.*`` were copied from this build's clone (as
committed from ``dc70329`` on); they now hold the figures of run record
"Release 1.3 rebuild: one make from an empty build at 70e18cf, and ECO 1
at b0a6fc4", which also gives the result of a make from an empty
``build/`` of this record's files: its ECO 1 failed sign-off on slew.
