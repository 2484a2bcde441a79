Runs
====

Every run that decided something has a record in this folder. Figures are at
the slow corner (ss, 1.60 V, 100 C) with placement parasitics unless a record
says otherwise. They rest on the SRAMs' typical view, derated, and are
estimates. A dash means that the run did not reach the stage that gives the
figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - Synthesis mapping trials
     - 7d7fcbc
     - synthesis
     - -9.38 to -1.33 before wires
     - -
     - -
     - -
     - -
     - 503,730 to 687,547 (cells)
   * - First placement of the full RTL
     - 8e51940
     - placement
     - -9.541 (data paths -2.018)
     - -18,825.3
     - -0.396, ideal clocks
     - -
     - -
     - 2,727,151, 50% of the core
   * - Clock trunk stages
     - 0f450c6
     - clock-tree trial, test netlist
     - -
     - -
     - -
     - -
     - -
     - -
   * - Clock tree trial on the first placement
     - 0f450c6
     - clock-tree trial
     - -
     - -
     - -
     - -
     - -
     - -
   * - Clock tree trial with sixteen taps
     - 08692be
     - clock-tree trial
     - -
     - -
     - -
     - -
     - -
     - -
   * - Placement after the RTL timing fixes
     - b740d03
     - placement
     - -0.355
     - -1.446
     - -0.391, ideal clocks
     - -
     - -
     - 2,725,848, 50% of the core
   * - Clock tree trial with sixteen taps, on the placement after the RTL timing fixes
     - 3aedf03
     - clock-tree trial
     - -
     - -
     - -
     - -
     - -
     - -
   * - Clock tree with two inverter levels to every leaf cluster
     - 7636644
     - clock-tree trial
     - -
     - -
     - -
     - -
     - -
     - -
   * - Scan shift simulation
     - 8e87d8b
     - scan chains on the stitched and placed databases
     - -
     - -
     - -
     - -
     - -
     - -
   * - Repair after the clock tree, and global route
     - d2d0152
     - global route
     - -2.994 (clk group -1.397), global-route parasitics
     - -450.6
     - 0.073 at ff
     - 0 on met1 to met4
     - -
     - 2,754,244 before 4,197 diodes, 50% of the core
   * - Clock tree balanced by sizing to load
     - aeba68a
     - clock-tree trial
     - -
     - -
     - -
     - -
     - -
     - -
   * - First full pass to GDS and the whole sign-off run
     - 5a29b48, judged at 83a4c1a
     - GDS and whole sign-off run
     - -0.211, extracted
     - -0.795
     - +0.032 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 766,707 (cells), 50.6% of the core
   * - Layer RC of the global-route estimate fitted to extraction
     - d2f95bc, on the first full pass's layout
     - global route against extraction
     - -0.271 at global route against -0.211 extracted
     - -
     - -
     - -
     - -
     - -
   * - Clock tree rebuilt for clock-pin slew, and a buffer at the ring_clk pin
     - d2f95bc, on the first full pass's placement
     - clock-tree trial
     - -
     - -
     - -
     - -
     - -
     - -
   * - Second full pass: new clock tree, fitted global-route RC, and the ECO trials
     - d2f95bc (stages), 9948c25 (final without ECO)
     - GDS and whole sign-off run; ECO stopped in detailed routing
     - -0.169, extracted
     - -0.827
     - +0.050 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 764,320 (cells), 50.6% of the core
   * - Worst setup paths of the second full pass
     - 9948c25 (layout), read at 4748ef7
     - analysis of the routed database
     - -0.169, extracted
     - -0.827
     - -
     - -
     - -
     - -
   * - RC correlation: the two causes on the second pass
     - 1aed718
     - analysis, correlation re-timed
     - -0.157 at global route, -0.169 extracted
     - -
     - -
     - -
     - -
     - -
   * - ECO stage: the DRT-1231 stop, open tree nets and the full reroute
     - 9180d8f to 100870c, on the second pass's routed database
     - ECO trials with sign-off's parasitics and timing
     - -0.243 to -0.208 (tree nets open)
     - -
     - -0.032 at ff to met
     - -
     - -
     - -
   * - Third full pass, without the ECO
     - 36f5f83 (stages), 100870c (sign-off)
     - GDS and whole sign-off run, OPEN
     - -0.166, extracted
     - -0.203
     - +0.042 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 763,295 (cells), 50.5% of the core
   * - Third full pass, with the ECO
     - 36f5f83 (stages), 100870c (ECO and sign-off)
     - GDS and whole sign-off run, FAIL on a stale pending row
     - -0.132, extracted
     - -0.132
     - +0.041 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 763,363 (cells), 50.5% of the core
   * - ECO stage: sizing alone at a 0.10 ns margin, and the mend step (in "ECO stage: the DRT-1231 stop, open tree nets and the full reroute")
     - 6083044, 5c0816a, 560dc07, on the third pass's routed database
     - ECO and mend trials with sign-off's parasitics, timing and electrical checks
     - -0.026, -0.004, then +0.030 after the mend step
     - -
     - +0.039 at ff
     - -
     - -
     - -
   * - Repair pass trials: the clock-tree and global-route setup repairs
     - 6b0b6ef and 9497ac0 with the trial changes, from the third pass's clock-tree trial
     - global route, 4 threads
     - clock tree -0.222 to -0.228, global route -0.210 to -0.351 (margins applied)
     - -
     - +0.052 at ff
     - 0 on met1 to met4
     - -
     - -
   * - Fourth full pass: the ECO's sizing repair and the mend step
     - 8ffcd1b (stages from an empty build), 560dc07 (ECO, mend), fd25750 (sign-off)
     - GDS, whole sign-off run, PASS; own checks 16 of 16
     - +0.009, extracted
     - 0
     - +0.039 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 763,396 (cells), 50.5% of the core
   * - Rerun of the fourth pass's flow: one make from an empty build at 49356b1
     - 49356b1
     - GDS, whole sign-off run, PASS; own checks 15 of 16 (stage margins: clock tree 15 ps past 0.5 ns)
     - +0.030, extracted
     - 0
     - +0.039 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 763,462 (cells)
   * - Repair pass trials d to f (in "Repair pass trials: the clock-tree and global-route setup repairs")
     - 49356b1 with the trial changes, from the fourth pass's clock-tree trial
     - global route, 4 threads
     - clock tree -0.190 to -0.228, global route -0.118 (margins applied)
     - -0.104
     - +0.052 at ff
     - 0 on met1 to met4
     - -
     - -
   * - Fifth full pass: worst-endpoint repair passes, one make at 59b60fb
     - 59b60fb (one make from an empty build)
     - GDS, whole sign-off run, PASS; own checks 16 of 16
     - +0.019, extracted
     - 0
     - +0.034 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 763,519 (cells), 50.6% of the core
   * - Placement by unit: the lanes as a 2 x 2 group in fences (trial c)
     - c5f9129 (``UNIT_FENCES=1``), from the fifth pass's scan-inserted floorplan
     - placement, 6 threads
     - -1.636 (fifth pass -0.426)
     - -18.076
     - -0.390, ideal clocks
     - -
     - -
     - 2,748,237, 50% of the core
   * - Post-route ECO: incremental rounds on the fifth pass's routed database
     - 8f7e921, on the routed database of the release check of 764f31a
     - post-route ECO, two rounds, 6 threads
     - +0.026, extracted (routed -0.104)
     - 0
     - +0.060 at ff (sign-off +0.039)
     - -
     - 0 router markers
     - -
   * - Sixth full pass: release 1.1, one make at 2d5bcb5
     - 2d5bcb5 (one make from an empty build)
     - GDS, whole sign-off run, PASS; own checks 16 of 16; release run stopped before its end, with the build
     - +0.052, extracted (routed -0.097)
     - 0
     - +0.036 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 763,348 (cells), 50.5% of the core
   * - Release 1.1: one make at c5f9129 and the release run
     - c5f9129 (one make from an empty build)
     - GDS, whole sign-off run, PASS; own checks 16 of 16; release run SIGNOFF PASS, 30 checks
     - +0.052, extracted (routed -0.097)
     - 0
     - +0.036 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 763,348 (cells), 50.5% of the core
   * - Where the area and power go: release 1.1
     - c5f9129 (the release 1.1 build), read by ``scripts/area_power_report.py``
     - analysis of every stage's database and sign-off's power table
     - +0.052, extracted
     - 0
     - +0.036 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 763,348 (cells), 752,673 without diodes
   * - Post-route ECO: hold at ff against sign-off's reading
     - c5f9129 (the release 1.1 databases, measured again)
     - post-route ECO measurement only
     - -0.097, -0.016, +0.052 (routed, rounds 1 and 2)
     - -
     - +0.0383, +0.0355, +0.0355 at ff (sign-off +0.0382, +0.0359, +0.0359)
     - -
     - -
     - -
   * - Arithmetic structure trials
     - 8a075df with trial settings
     - synthesis; placement for four netlists
     - -6.164 to -2.937 at placement (release 1.1 -0.426)
     - -476.4 to -124.6
     - -
     - -
     - -
     - 529,223 to 592,243 (cells, synthesis), 49,067 to 65,900 cells
   * - Cells that the flow adds
     - 8a075df with trial settings
     - global placement, placement, clock-tree repair
     - -0.011 at placement with rebuffer chains removed
     - -
     - -
     - -
     - -
     - 16,468 less after power recovery, not kept
   * - Clock gates in the sequencer
     - 8a075df with the gated RTL
     - clock-tree trial and repair
     - -0.044 at placement
     - -0.080
     - -
     - -
     - -
     - 2,719,128, 50% of the core
   * - Seventh full pass
     - 4d1fedd (one make from an empty build); ECO again at f52bcc7 on a copy
     - GDS, whole sign-off run, FAIL on setup; own checks 15 of 17
     - -0.057, extracted (routed, the ECO's round not taken); +0.057 after the ECO at f52bcc7, SIGNOFF PASS and own checks 17 of 17 on that copy
     - -0.157
     - +0.044 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 762,860 (cells), 50.5% of the core
   * - Release 1.2: one make at 832d2f4 and the release run
     - 832d2f4 (one make from an empty build)
     - GDS, whole sign-off run, PASS; own checks 17 of 17; release run SIGNOFF PASS, 30 checks
     - +0.057, extracted (routed -0.057)
     - 0
     - +0.051 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 762,955 (cells), 50.5% of the core
   * - Base with spare cells, trial 1 (groups at the tile centres)
     - a5f2aa1 (flow from the spare stage, on the release 1.2 build's earlier stages)
     - GDS, whole sign-off run, FAIL on setup alone (28 other checks pass)
     - -0.121, extracted (routed -0.152)
     - -0.171
     - +0.070 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 775,620 (cells)
   * - Base with spare cells, trial 2 (groups at the emptiest place of each tile)
     - cc42bf2 (flow from the spare stage, as trial 1)
     - GDS, whole sign-off run, SIGNOFF PASS (30 checks); own checks not run
     - +0.060, extracted (routed -0.079)
     - 0
     - +0.051 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 775,620 (cells)
   * - ECO 1 trial (A, B, C)
     - 4920b86 (A), 46b9f24 (B, C)
     - A: GDS and whole sign-off run, FAIL (19 spine nets open); B and C: stopped on antenna violations
     - A: -0.157, extracted
     - -
     - -
     - -
     - A: 45 DRC markers on the open spine nets
     - no cell added, removed, moved or resized
   * - Base with spare cells, trial 3 (the 28-cell mix)
     - e4d3d5d (one make from an empty build, stopped before sign-off)
     - GDS; no sign-off run
     - -0.046, the ECO stage's own timing (routed -0.074)
     - -0.046
     - +0.052 at ff, the ECO stage's own timing
     - 0 on met1 to met4
     - -
     - -
   * - ECO 1 trial (D, E)
     - e4d3d5d to 250747f, on base trials 2 and 3
     - D: routed, sign-off ``--only``; E: routed, sign-off stopped after 696 s
     - D: +0.060; E: -0.046 (the bases' own)
     - -
     - D: +0.051 at ff
     - -
     - -
     - no cell added, removed, moved or resized
   * - "Release 1.3: the base with spares, ECO 1, and the release runs"
     - 11f8b80 (base stages, empty build), 250747f (make signoff in that build)
     - GDS; base SIGNOFF PASS (29), release run PASS (30); ECO 1 SIGNOFF PASS (30), release run PASS (31)
     - base +0.013, ECO 1 +0.011, extracted
     - 0
     - base +0.054, ECO 1 +0.055 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 775,631 (cells)
   * - "Release 1.3 rebuild: one make from an empty build at 70e18cf, and ECO 1 at b0a6fc4"
     - 70e18cf (one make, empty build); b0a6fc4 (ECO 1 on a copy of that base)
     - GDS; base SIGNOFF PASS (29), release run PASS (30); ECO 1 at 70e18cf SIGNOFF FAIL (slew 0.788 ns); ECO 1 at b0a6fc4 SIGNOFF PASS (30), release run PASS (31)
     - base +0.005; ECO 1 +0.004 at 70e18cf, +0.015 at b0a6fc4, extracted
     - 0
     - base +0.049, ECO 1 +0.049 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 775,680 (cells)
   * - "Release 1.4: one make from an empty build at 23648f6, reset checks from the second edge"
     - 23648f6 (one make, empty build)
     - GDS; base SIGNOFF PASS (29), release run PASS (30); ECO 1 SIGNOFF PASS (30), release run PASS (31); own checks 29 of 29
     - base +0.013, ECO 1 +0.011, extracted
     - 0
     - base +0.054, ECO 1 +0.054 at ff, extracted
     - 0 on met1 to met4
     - 0
     - 775,631 (cells)
