Release 1.3 rebuild: one make from an empty build at 70e18cf, and ECO 1 at b0a6fc4
==================================================================================

This record is a ``make signoff`` from an empty ``build/`` of the kind
that release 1.3 still lacked (run record "Release 1.3: the base with spares,
ECO 1, and the release runs" describes the release build, whose base
stages and sign-off ran under two commits). It ran in a fresh clone at
``70e18cf``, whose design, flow, ECO and sign-off files equal those of
``250747f`` (the commits between change documents and run records only),
with ``build/`` linked to an empty cache folder, at 8 threads
(``FLOW_THREADS=8``, sign-off with ``-j 8``). The base passed; ECO 1's
sign-off run failed on slew. The binding's fault was fixed in ``b0a6fc4``,
and ECO 1 was built and signed off again at ``b0a6fc4`` on this make's
base, in a copy of the build (steps below). That second part is not one
make from an empty ``build/``: it is ECO 1 rebuilt on a base built by a
make at an earlier commit with the same base inputs.

How it was built
----------------

1. ``make signoff`` at ``70e18cf`` from an empty ``build/``, from 20:49
   UTC (2026-12-27). It built the base through ``build/flow/final.gds``,
   ran the base's sign-off run (22:24 to 22:58), its own checks and
   hand-off views, ECO 1's build beside them, ECO 1's sign-off run (23:28
   to 00:04) and ECO 1's own checks, and ended at 00:55 (246 minutes)
   with status 2: own checks 28 passed, 0 failed; base SIGNOFF PASS (29
   checks); ECO 1 SIGNOFF FAIL (see below).
2. ``signoff run signoff/bukhara_tre.toml --release --out
   build/signoff_release/bukhara_tre -j 6`` on that build (22:58 to 23:32,
   started once the base's sign-off run had written its row).
3. ``b0a6fc4`` (the re-drive fix below). A fresh clone at ``b0a6fc4`` had
   ``build/`` linked to a new cache folder holding a copy (``cp -a``) of the
   first build's ``platform/`` and ``flow/``; every base stage found its
   inputs unchanged by content, and ``make eco1`` (00:18 to 00:28) mapped,
   bound, routed and wrote ECO 1's GDS on that base's final database. Then
   ECO 1's sign-off run with ``--record`` and its 11 own checks, by the
   same commands as ``scripts/signoff.sh`` gives them (00:30 to 01:57), and
   ``signoff run signoff/bukhara_tre_eco1.toml --release --out
   build/signoff_release/bukhara_tre_eco1 -j 6`` (00:42 to 01:20).

The make and the release build
------------------------------

Up to global routing the make repeated the release build exactly: the
synthesis, spare plan, macro, placement, clock-tree and global-route
reports (``build/flow/reports``) are equal byte for byte. Detailed routing then differed (31
antenna violations after the first route against 24; 1,888 s against
1,997 s), so the post-route ECO took another path (one round of 30
cells against two rounds of 22 and 2), and the final figures differ a
little:

.. list-table:: Base sign-off, this make against the release build
   :header-rows: 1

   * - Figure
     - Release build (``11f8b80`` / ``250747f``)
     - This make (``70e18cf``)
   * - Verdict; ``--release``
     - SIGNOFF PASS, 29 checks; PASS, 30
     - SIGNOFF PASS, 29 checks; PASS, 30
   * - Setup at ss
     - +0.013 ns (lane 0 derotator ``i_cosine[18]``)
     - +0.005 ns (the same endpoint)
   * - Hold at ff
     - +0.054 ns
     - +0.049 ns (posterior writer's skid buffer ``entry0[2]``, from
       ``llr_data[2]``)
   * - Post-route ECO
     - round 1 -0.073 to -0.014 ns, round 2 to +0.013 ns
     - round 1 -0.081 to +0.005 ns (30 cells, 155 nets), met every limit
   * - Cell area; workload power
     - 775,631 um2; 122.60 mW
     - 775,680 um2; 122.61 mW
   * - Clock skew, insertion (own check)
     - 0.598, 3.204 ns
     - 0.583, 3.189 ns (limits 0.6, 3.5 ns)
   * - Stage margins: placement, clock tree, global route
     - -0.023, -0.235, -0.130 ns
     - -0.015, -0.227, -0.122 ns
   * - RC correlation, largest and mean
     - 0.196, 0.057 ns
     - 0.206, 0.056 ns (limits 0.300, 0.100 ns)
   * - Scan settle, ``scan_en`` and ``test_mode``
     - 18.523, 5.561 ns
     - 18.489, 5.515 ns
   * - Own checks
     - 17 of 17
     - 17 of 17

The base's release run::

    figures: bench_iteration_cycles=4174 synth_cells=65589 die_area_um2=5.6101e+06 core_area_um2=5.4843e+06
             cell_area_um2=7.7568e+05 wire_length_um=2.7601e+06 power_mw=122.61 period_ns=11.764
             setup_slack_ns=0.004534 hold_slack_ns=0.049058 ...
    SIGNOFF PASS bukhara_tre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup keeps 5 ps. Two makes of one flow at 8 threads from the same
inputs thus gave +0.013 and +0.005 ns: the detailed router does not
repeat itself here, and the base's setup margin is smaller than that
spread's reach over a few makes.

ECO 1 at ``70e18cf``: the slew miss
-----------------------------------

ECO 1's build bound the same 22 spares, 6 repeaters and 2 re-drive
buffers as on the release build (every binding report equal), and routed
clean at its first antenna check. Its sign-off run failed one check::

    FAIL  electrical   17 of 19 items passed, 390 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst spare_g04_buf_8_0/A 0.788 ns (at most 0.75), place19730/X 0.788 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 2 pins over; ...
    SIGNOFF FAIL bukhara_tre_eco1 (not signed off): 29 passed; failed: electrical; ...

Every other check passed, with setup +0.004 ns and hold +0.049 ns, and
frozen and goals as on the release build. The cone is the hold word's
load enable (``hold_word_load``), whose base net ``net19730`` is driven
by a placer ``buf_1`` (``place19730``, 1,259 x 615 um) with five holding
flops beside it. The binding re-drove that net with ``spare_g04_buf_8_0``
in the read-data anchor group, 160 um away (no spare buffer lies within
138 um of the driver), so the ``buf_1`` drove a 160 um wire to the spare's
input. On the release build the same wire stayed under the limit (it is
not among that run's violators); here its route came out a little longer.
The rule "the strongest spare buffer within 200 um, nearer the driver than
the farthest spare load" never looked at the strength of the base's
driver.

The fix (``b0a6fc4``, ``scripts/eco_bind.py`` and
``REDRIVE_FROM_BUFFER_INPUT`` in ``eco/eco1_points.py``; specification,
"Metal-only implementation"): where the base net's driver is itself a base
buffer, the re-driving spare reads that buffer's input net (the same value,
one stage earlier) and drives only the far spare loads on a new net, and
the base buffer keeps its own loads. ``net19730``'s buffer reads
``net1821``, driven by a ``nor2b_4`` 35 um from it; the fetch's load
enable (``net19854``, driven by a placer ``buf_2``) now comes the same way
from ``net1898``, driven by an ``and2_4``. No cell is added, and the spares
bound are the same.

ECO 1 at ``b0a6fc4`` on this make's base
----------------------------------------

``make eco1`` at ``b0a6fc4`` on the copy of this make's base synthesized
the patched RTL (65,734 cells in sign-off's count), passed the
changed-cone check, mapped the same 21 patch cells, and bound the same
spares as before: 22 bound to the patch (12 in the read-data anchor group
4, 2 by the fetch in group 8, 8 in groups 17, 18, 20 and 21), 6 repeaters
(``buf_4`` and ``buf_8``, 11 to 25 um from their drivers, spans 269 to
614 um), 2 re-driving buffers and 6 diodes (7 to 16 um from their gate
pins), 36 spares in all. The two re-drives now read the base buffers'
input nets::

    spare_g08_buf_2_0 re-drives net19854 (capture, spares up to 150 um away) for place19854/X, 131.6 um from it from place19854's input net1898
    spare_g04_buf_8_0 re-drives net19730 (hold_word_load, spares up to 162 um away) for place19730/X, 160.3 um from it from place19730's input net1821

70 nets were touched (68 before; the two input nets join), and the route
of them and of the 28 double-width clock nets took 419 s and ended with 0
router markers and 0 antenna violations at its first check.

.. list-table:: ECO 1 sign-off at ``b0a6fc4`` on this make's base
   :header-rows: 1

   * - Check or figure
     - Result
   * - Verdict
     - SIGNOFF PASS, 30 checks (record not applicable in a ``--record``
       run)
   * - Electrical
     - 19 of 19; the hold word's load enable within the slew limit
   * - Setup at ss, hold at ff
     - +0.015 ns (lane 0 derotator ``i_cosine[18]``, the base's own path;
       base +0.005 ns), +0.049 ns (base +0.049 ns)
   * - Frozen, against the base's final database
     - 8 of 8: ports, pins, pin order, outline, placement, base layers;
       clock tree with the 3 listed spare flops
   * - Goals
     - cells added, removed, resized, moved: 0, 0, 0, 0; nets rerouted
       138 (at most 200)
   * - Equivalence with the resynthesized patched RTL; RTL
     - PASS; PASS
   * - Bench, gate simulation, coverage, mutants on the patched RTL and
       testbench
     - 16 of 16, 24 of 24, 3 of 3, 2 of 2
   * - Crossings (the holding bit in the fetch's qualified scheme)
     - 5 of 5
   * - DRC, LVS, antenna, routing, IR, power
     - PASS; 0.340% drop; 122.63 mW
   * - Clock skew at the ECO's sinks (sign-off's figure)
     - 0.575 ns; clock-pin slew 139.2 ps

ECO 1's 11 own checks, run after that sign-off run by the commands of
``scripts/signoff.sh``, all passed (01:06 to 01:57): floorplan and spare
targets on the ECO's database, scan shift on its netlist (8 chains), clock
tree (insertion 3.186 ns, skew 0.575 ns, limits 3.5 and 0.6 ns), the spare
list, the base's locked testbench by gate simulation on the ECO's netlist
(461 s), the changed-cone failure test, the mutants of the new logic
(326 s), the patched model's checks, the four-state check, and the
hand-off views with their Liberty check (every arc within 0.010 ns of flat
timing at ss, ff and tt)::

    eco-only: own checks 11 passed, 0 failed
    eco-only: bukhara_tre_eco1 SIGNOFF PASS bukhara_tre_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/bukhara_tre_eco1.toml --release`` (00:42 to 01:20,
started 13 minutes after the sign-off run with ``--record``; its record
check ran after that run had written its row) gave SIGNOFF PASS with 31
checks::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7.7568e+05 wire_length_um=2.7657e+06 power_mw=122.63 period_ns=11.764
             setup_slack_ns=0.014712 hold_slack_ns=0.048567 ...
    SIGNOFF PASS bukhara_tre_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO's setup is 10 ps better than its base's at the same endpoint.
The ECO routes 138 nets again, among them the 28 double-width clock
nets; which of these moved that endpoint was not traced.

Pictures
--------

``runs/release_1_3_rebuild_units.png`` is this make's base by unit, with
the spare groups; its placement up to the post-route ECO equals the
release build's.
``runs/release_1_3_rebuild_eco1_nets.png`` shows ECO 1's routed nets at
``b0a6fc4`` on that base. Both were drawn by ``make unit_image`` from
copies of the final databases.

What this leaves open
---------------------

- One ``make signoff`` from an empty ``build/`` at ``b0a6fc4`` or later,
  with both release runs: the one build at one commit that release 1.3
  asks for. At this make's pace it takes about 250 minutes, and the ECO's
  release run 35 more.
- The base's setup (+0.005 ns here) and ECO 1's binding each depend on
  the detailed route, which differs between makes of the same inputs; a
  further make may land on either side of a limit.

``runs/signoff.csv`` holds the base's row from this make (the row that
the base's release run compared) and ECO 1's row from its sign-off run at
``b0a6fc4`` (the row that ECO 1's release run compared).
``runs/stage_margins.csv`` and ``runs/rc_correlation.*`` come from this
make's base.
