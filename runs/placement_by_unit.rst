Placement by unit: the lanes as a 2 x 2 group in fences
=======================================================

The plan puts the four lanes as a 2 x 2 group in the middle of the band,
the sample writer and window to the west by the sample macros, and the
sequencer, mapper, posterior read registers and output stage to the east.
The fifth full pass placed otherwise: the lanes interleave, lane 0 lies in
two clusters about 1 mm apart (x from 896 to 2,602 um between its 5th and
95th percentile cells), and after the tree its worst paths inside one lane
carry -0.18 to -0.59 ns of skew, because a spread lane hangs from taps all
along the band.

Three global placements with unit fences were tried from the fifth pass's
scan-inserted floorplan (``2_scan.odb`` of the release check of 764f31a),
at 6 to 8 threads beside other runs. The fences come from
``flow/unit_regions.tcl``, which collects each unit's cells by the unit
instance that leads their hierarchical names: a fence per lane, each a
quarter of a group of 994 x 926 um centred 50 um west of the core's
middle, and one fence east of the group for the sequencer, the mapper's
read registers, the posterior writer and the output stage. The writer and
window have no fence, because the read registers belong at the sample
macros' data pins, which lie along both band edges under the group for
two of the four macros; the lane fences stop 25 um short of each band
edge for them. ``make place UNIT_FENCES=1`` builds the third trial
(``flow/global_place_fenced.tcl``).

Trials
------

Two faults of the placer showed first. With the fences in place, it
charged every macro and channel blockage of the core to each fence
(GPL-0017 gave a 0.23 mm2 lane fence 2.13 mm2 of fixed area, a utilization
of -6% and a target density of -0.06). The trials therefore lift the
blockages while the fences stand and restore them after; the rows are cut
around the macros, so the halos stay clear. Second, the buffers that the
timing-driven placer keeps belong to no fence, so the placer puts them
outside every fence, away from the nets that they serve. The trials
therefore keep the placer's repairs virtual while the fences stand. (The
first trial's logs were overwritten by a second run writing the same
file, so no figure of a fenced placement with kept buffers is quoted.)

a. Fences throughout, with the placer's repairs virtual. The lanes formed
   the 2 x 2 group, but the placement kept no buffers, and the place
   stage's ``repair_design`` had not finished after 25 minutes, against 8
   minutes for the whole stage on the fifth pass. The run was stopped.
b. Fences to the end, then each unit drawn together to 35% of its size
   about its fence's centre and the fences dropped, so that an unfenced
   timing-driven placement could keep its buffers. The placer spread the
   units back into the fifth pass's pattern: lanes interleaved and lane 0
   split in two. The run was stopped after global placement.
c. Fences to 65% overflow, then ``repair_design`` while the units were
   still drawn together, each new buffer put in the fence that holds most
   of its loads (2,203 of 3,447), then the fenced placement finished with
   the placer's repairs virtual. The plan held through placement
   (``placement_by_unit_global.png`` after global placement,
   ``placement_by_unit.png`` after the place stage).

.. image:: placement_by_unit.png

Trial c against the fifth pass at placement
-------------------------------------------

.. list-table:: Place stage (``3_place.odb``), setup at ss with ideal clocks and the placement estimate
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Trial c
   * - Setup WNS, TNS (ns)
     - -0.426, -1.070
     - -1.636, -18.076
   * - Endpoints failing before the setup repair
     - 112
     - 392
   * - Slew and capacitance violations before ``repair_design``
     - 655, 122
     - 4,013, 275
   * - Buffers that ``repair_design`` added
     - 1,109 in 355 nets
     - 2,939 in 1,862 nets
   * - 20 worst paths: cell delay, wire delay (ns)
     - 10.38 to 11.48, 0.005 to 0.026
     - 11.09 to 12.69, 0.017 to 0.033
   * - 20 worst paths: stages, start-to-end span (um)
     - 18 to 33, 224 to 1,016
     - 25 to 37, 475 to 1,106
   * - Lane 0, 5th to 95th percentile x and y (um)
     - 896 to 2,602, 627 to 1,076
     - 927 to 1,368, 997 to 1,408
   * - Legalized wire length (m)
     - 2.18
     - 2.27
   * - Place stage time
     - 8 minutes
     - 37 minutes

The figures come from ``scripts/worst_paths.tcl`` with ``PATHS_SPEF=placement``
and ``PATHS_TREE=0`` on each ``3_place.odb``. Trial c loses 1.2 ns of WNS
at placement. Its worst paths stay inside one lane, from the tap-select
register ``tap_held[0]`` through the tap multiplexers to the Farrow
coefficient registers ``c3``, and each crosses up to 1.1 mm of its own lane
through up to 37 stages. The cause is the repair, not the arrangement: the
fenced placement cannot keep the placer's buffers near its end, so it
leaves six times as many slew violations to the place stage, whose
``repair_design`` then adds 2.7 times as many buffers and resizes 3,363
cells, and the setup repair starts 1.2 ns further down. The 0.5 ns bound
on the placement stage margin and a routed WNS near -0.1 ns cannot absorb
that, so the trial stopped at placement and did not reach the clock tree
or global route. Its congestion map and tree skew were not measured.

Outcome
-------

The flow keeps the fifth pass's unfenced placement, and the specification
describes that placement. The fences stay in the repository behind
``UNIT_FENCES=1`` for the next attempt, which needs the placer to keep its
timing-driven buffers inside fences (on this OpenROAD they land outside
them), or a repair at the end of the fenced
placement that is as cheap as the placer's own.
