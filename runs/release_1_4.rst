Release 1.4: one make from an empty build at 23648f6, reset checks from the second edge
=======================================================================================

Release 1.4 keeps release 1.3's design, flow and ECO 1 (with the
re-drive binding of ``b0a6fc4``), and changes the testbench and the
documents. The top-level testbench judges the ready and valid outputs of
a domain in reset from the second clock edge at reset level (core:
``!rst_n && !rst_n_prev``; ring: ``!ring_rst_n && !ring_rst_prev``), where
it judged them only from the fourth edge before; ECO 1's patched testbench
(``eco/eco1.patch``, regenerated against the new base testbench, applies
without fuzz) carries the same checks. The documents now state an
iteration's end, waiting beats in the skid buffers, and six rules as the
design holds them.

How it was built
----------------

1. A fresh clone at ``23648f6`` with ``build/`` linked to an empty cache
   folder, and ``make signoff`` (8 threads, ``FLOW_THREADS=8``, sign-off
   with ``-j 8``) from 07:27 UTC (2026-12-28). The base was built through
   ``build/flow/final.gds`` by 09:10; the base's sign-off run with
   ``--record`` ran 09:10 to 09:56, beside ECO 1's build, the base's own
   checks and the hand-off views; ECO 1's sign-off run with ``--record``
   ran from 10:36 to 11:25, then ECO 1's own checks. The make ended at
   12:21 with status 0.
2. ``signoff run signoff/bukhara_tre.toml --release --out
   build/signoff_release/bukhara_tre -j 6`` on that build, 09:56 to 10:42,
   started once the base's sign-off run had written its row.
3. ``signoff run signoff/bukhara_tre_eco1.toml --release --out
   build/signoff_release/bukhara_tre_eco1 -j 6`` on that build, 11:25 to 12:11,
   started once ECO 1's sign-off run had written its row.

The make against the release 1.3 build
--------------------------------------

This make repeated the release 1.3 build (run record "Release 1.3: the
base with spares, ECO 1, and the release runs") at every base stage that
gives a figure: synthesis 65,597 cells; global route with no overflow and
setup -0.118 ns (stage margin applied); the first detailed route with 24
antenna violations, then 2, then 0; the post-route ECO's round 1 (-0.073
to -0.014 ns, 22 cells, 126 nets) and round 2 (to +0.013 ns, 2 cells, 44
nets); and every sign-off and own-check figure of the base below. The make
from an empty build at ``70e18cf`` (run record "Release 1.3 rebuild: one
make from an empty build at 70e18cf, and ECO 1 at b0a6fc4") parted from
both at the detailed route (31 antenna violations after the first route);
the router's spread between makes is as that record gives it.

.. list-table:: Base ``bukhara_tre``
   :header-rows: 1

   * - Check or figure
     - Result
   * - ``make signoff``; ``--release``
     - SIGNOFF PASS, 29 checks; SIGNOFF PASS, 30 checks (record compared)
   * - Bench on RTL; gate simulation on the synthesized and final netlists
     - 16 of 16 items; 24 of 24 items (12 runs on each netlist), with the
       reset checks from the second edge
   * - Coverage; mutants
     - 3 of 3; 2 of 2 (the same 5 survivors as before, listed in
       ``tb/mutants.rst``)
   * - Setup at ss; hold at ff
     - +0.013 ns (+0.012606); +0.054 ns (+0.053754)
   * - Cell area; workload power
     - 775,631 um2; 122.6 mW
   * - Clock tree (own check)
     - insertion 3.204 ns, skew 0.598 ns (limits 3.5, 0.6 ns)
   * - Stage margins: placement, clock tree, global route
     - -0.023, -0.235, -0.130 ns
   * - RC correlation, largest and mean
     - 0.196, 0.057 ns (limits 0.300, 0.100 ns)
   * - Scan settle at ss, ``scan_en`` and ``test_mode``
     - 18.532, 5.530 ns
   * - Own checks
     - 18 of 18 (floorplan, RC correlation, latency, scan shift, clock
       tree, stage margins, scan settle, hand-off views and their Liberty
       check, and the failure tests, now with ``tests/reset_check_fails.sh``)

ECO 1 ``bukhara_tre_eco1``
--------------------------

ECO 1's build on the base's final database bound 36 spares, as in the
release 1.3 build and the rebuild at ``b0a6fc4``: 22 to the patch's
cells (3 flops, 18 gates and the update's drive buffer), 6 repeaters
(11 to 25 um from their drivers), 2 buffers that re-drive base nets from
the input nets of the base buffers that drove them (``net19854`` from
``net1898``, ``net19730`` from ``net1821``), and 6 diodes; 70 nets were
touched, and their route with the 28 double-width clock nets ended with
0 router markers and 0 antenna violations at its first check.

.. list-table:: ECO 1 ``bukhara_tre_eco1``
   :header-rows: 1

   * - Check or figure
     - Result
   * - ``make signoff``; ``--release``
     - SIGNOFF PASS, 30 checks; SIGNOFF PASS, 31 checks (record compared)
   * - Bench on the patched RTL and testbench; gate simulation
     - 16 of 16 items (with the reset checks from the second edge); 24 of 24
   * - Setup at ss; hold at ff
     - +0.011 ns (+0.010863); +0.054 ns (+0.054155)
   * - Electrical
     - 0 pins over at every corner and mode
   * - Frozen, against the base's final database
     - 8 of 8: ports, pins, pin order, outline, placement, base layers,
       clock tree (the 3 listed sinks allowed)
   * - Goals
     - cells added, removed, resized, moved: 0, 0, 0, 0; nets rerouted 116
       (at most 200)
   * - Crossings
     - 5 of 5 (156 crossings)
   * - Clock tree (own check)
     - insertion 3.202 ns, skew 0.591 ns
   * - Workload power
     - 122.62 mW
   * - Own checks
     - 11 of 11 (floorplan, scan shift, clock tree, spare list, the base's
       locked testbench by gate simulation on ECO 1's netlist, the
       changed-cone failure test, mutants of the new logic, model,
       four-state check, hand-off views and their Liberty check)

The make's last lines::

    signoff: own checks 29 passed, 0 failed
    signoff: bukhara_tre SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: bukhara_tre_eco1 SIGNOFF PASS bukhara_tre_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The reset checks from the second edge
-------------------------------------

The testbench's check of a domain in reset is shown failing on a bad
input by ``tests/reset_check_fails.sh`` (in CI and among the make's own
checks). It builds the bench on a copy of ``rtl/`` whose reset
synchronizer takes the reset through its two flops as data, as if they
had lost their asynchronous clear, so that each domain enters reset two
edges after its reset input falls, and runs ``resets``,
``core_reset_midburst`` and ``ring`` from ``tb/runs.txt``. In this make::

    test: resets failed on the mutant as it must: BENCH FAIL at 18.6 ns: core in reset but smp_ready 1 llr_ready 1 sym_valid 0 est_valid 0
    test: core_reset_midburst failed on the mutant as it must: BENCH FAIL at 18.6 ns: core in reset but smp_ready 1 llr_ready 1 sym_valid 0 est_valid 0
    test: ring failed on the mutant as it must: BENCH FAIL at 410730.7 ns: ring in reset but ring_out_valid high
    test: PASS, the reset checks failed on the late-reset mutant

The same script run on the files of ``0a98896`` (the testbench with the
checks from the fourth edge) fails as a test, because all three runs end
in ``BENCH PASS`` on the mutant::

    test: FAIL, resets on the mutant ended with 'BENCH PASS' and no 'core in reset but' line
    test: FAIL, core_reset_midburst on the mutant ended with 'BENCH PASS' and no 'core in reset but' line
    test: FAIL, ring on the mutant ended with 'BENCH PASS' and no 'ring in reset but ring_out_valid high' line

No netlist failed the restored checks, so no RTL, constraint or flow
change was made.

Files
-----

``runs/signoff.csv`` holds the two rows that this build's ``--release``
runs compared (the base's from the make's sign-off run, ECO 1's from the
make's ECO 1 sign-off run); ``runs/stage_margins.csv`` and
``runs/rc_correlation.*`` are this make's. The pictures are
``runs/release_1_4_units.png`` (the base by unit, spare groups magenta)
and ``runs/release_1_4_eco1_nets.png`` (ECO 1's routed nets red), made by
``make unit_image`` from this build's final databases.
