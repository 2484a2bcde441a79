Release 1.1: one make at c5f9129 and the release run
====================================================

This is the release 1.1 build. It ran ``make signoff`` once, from an empty
``build/`` in a fresh clone at commit c5f9129, at 8 threads throughout
(``FLOW_THREADS=8``, sign-off with ``-j 8``), and then ``signoff run
signoff/bukhara_tre.toml --release -j 8`` on that same build. The make
began at 20:02 UTC and took 129 minutes (``real 128m54.307s``), ending
with status 0. Beside it ran only a CI rehearsal, for its first ten
minutes at low priority; the machine was otherwise quiet.

Commit c5f9129 holds the sixth full pass's design and flow (run record
"Sixth full pass: release 1.1, one make at 2d5bcb5"), and adds the
unit-fence trial behind ``UNIT_FENCES=1``, which is off by default, with
its records. The sixth full pass's own release run was stopped before it
ended, with its build, so this build was made again for the release.

Stages
------

Every stage repeated the sixth full pass's figures to the picosecond, the
detailed route included: placement -0.426 ns, clock-tree repair
-0.190 ns, global route -0.118 ns (no overflow), detailed route with
antenna rounds of 32, 1 and 0 violations and -0.097 ns on sign-off's
extraction, post-route ECO round 1 to -0.016 ns (21 cells changed,
121 nets routed again, slack shift -0.059 to +0.085 ns) and round 2 to
+0.052 ns (2 cells, 42 nets, -0.004 to +0.110 ns). ``runs/signoff.csv``,
``runs/stage_margins.csv`` and ``runs/rc_correlation.csv`` came out equal,
byte for byte, to the sixth pass's.

.. list-table:: Stage times of this build
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 63 s
   * - Global placement, scan stitch, placement with repair
     - 10 minutes
   * - Clock tree and its repair
     - 6 minutes
   * - Global route with antenna repair
     - 5 minutes
   * - Detailed route, then two antenna rounds
     - 1,671 s, 341 s and 322 s
   * - Post-route ECO, two rounds with their extractions
     - 718 s and 725 s; 29 minutes for the stage with its last check
   * - Fill and GDS merge
     - under a minute
   * - Sign-off run, own checks and hand-off views
     - 36 minutes

So two makes of this flow at 8 threads, the sixth pass's and this one,
gave the same routed database's figures, where the fifth pass and the
release check of 764f31a had both read -0.104 ns after the detailed
route. The global route stage's antenna repair is where the sixth pass
parted from those two (run record "Sixth full pass"), and this build did
not part from the sixth pass.

Sign-off
--------

``signoff run`` with ``--record``, inside the make: **SIGNOFF PASS**,
29 checks passed, none failed; frozen, rebuilt, levels, faults and record
not applicable (a record run writes ``runs/signoff.csv`` rather than
comparing it). All 16 own checks passed.

.. list-table:: Sign-off figures of the final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at ss (func)
     - +0.052 ns (``setup_slack_ns`` 0.052032)
   * - Hold at ff (func and shift)
     - +0.036 ns (``hold_slack_ns`` 0.035924)
   * - Clock tree (own check, 3 corners x 2 modes x 2 clocks)
     - insertion 3.192 ns, skew 0.583 ns (``clk`` at ss)
   * - RC correlation, 500 worst endpoints
     - largest 0.228 ns, mean 0.053 ns
   * - Stage margins against the final +0.052 ns
     - placement -0.478, clock tree -0.242, global route -0.170 ns
   * - Power, workload run
     - 122.6 mW
   * - Cells after synthesis, cell area, wire length
     - 65,589, 763,348 um2, 2,739,300 um

The make's last lines::

    signoff: own checks failed: none
    signoff: own checks 16 passed, 0 failed
    signoff: SIGNOFF PASS bukhara_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    real	128m54.307s

Release run
-----------

``signoff run signoff/bukhara_tre.toml --release -j 8 --out
build/signoff_release`` on the same build began at 22:20 UTC and took
30 minutes (``real 30m29.507s``), ending with status 0: **SIGNOFF PASS**,
30 checks passed, none failed; frozen, rebuilt, levels and faults not
applicable. The record check compared the build's 16 figures with
``runs/signoff.csv`` and passed, and the lock check passed (3 of 3).
Excerpt of its log (its notes left out)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 18 s
    PASS  slack        48 of 48 items passed, 324 s
    PASS  corners      12 of 12 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  gatesim      24 of 24 items passed, 894 s
    PASS  lvs          11 of 11 items passed, 1167 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.052032 hold_slack_ns=0.035924 ...
    SIGNOFF PASS bukhara_tre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc check notes that density was not checked and that the SRAMs are
black boxes there and in lvs; the mutants check lists the five surviving
mutants of "Surviving mutants".

Against the fifth pass
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (59b60fb)
     - Release 1.1 (c5f9129)
   * - Setup at ss before the ECO (aim -0.05 ns)
     - -0.104 ns
     - -0.097 ns
   * - Final setup at ss (aim +0.05 ns)
     - +0.019 ns
     - +0.052 ns
   * - Clock skew at ss, own check (aim 0.55 ns)
     - 0.574 ns
     - 0.583 ns
   * - Stage margins (bound 0.5 ns)
     - -0.445, -0.209, -0.137 ns
     - -0.478, -0.242, -0.170 ns
   * - Hold at ff
     - +0.034 ns
     - +0.036 ns
   * - RC correlation, largest and mean
     - 0.236, 0.056 ns
     - 0.228, 0.053 ns
   * - ECO and the steps after it
     - about two hours, every net routed again
     - 29 minutes, 121 and 42 nets routed again
   * - ``make signoff``
     - 320 minutes beside another flow run
     - 129 minutes on a quiet machine

Two of the four margin aims are met (final setup and the stage margins)
and two are not (setup before the ECO and the clock skew), for the
reasons in the run record "Sixth full pass": a lane hangs from several
clock taps, and unit fences that would gather each lane lost 1.2 ns at
placement (run record "Placement by unit").

What stays open
---------------

* Setup at ss before the ECO (-0.097 ns) and the clock skew at ss
  (0.583 ns) miss their aims, held by the lanes' spread across the
  clock taps.
* The placement stage reads 0.478 ns below the final WNS, 22 ps inside
  its 0.5 ns bound.
* Round 1's largest route loss, 0.059 ns, is 9 ps more than the 0.05 ns
  setup margin; the second round covers it.
* The global route stage's antenna repair does not always repeat between
  makes: four makes of the same stages gave two routed results, each
  twice.

Layout by unit: ``runs/sixth_pass_units.png``. ``make unit_image`` on this
build, after the release run, wrote a picture equal to it byte for byte.
