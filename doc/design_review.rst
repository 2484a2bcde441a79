Bukhara-TRE design review
=========================

Before design work, concrete cases were worked through the plan step by
step. A second reading of the plan against the requirements added the cases
D1 to D6, and the work on the specification added E1 to E3. Every fault below holds for the plan as first
written. The specification carries each fix, and the last column names the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one estimate shared by both banks, alternating sets (A1, B1, A2,
       B2) search each burst around the other's estimate, and neither
       converges once the grid narrows.
     - high
     - One timing, frequency and phase estimate per sample bank, selected
       by the set's bank bit and cleared when a new burst starts in it. The
       estimate word names its bank.
     - bench run ``interleave``
   * - R2
     - The decoder could not tell which bank a burst went to, and a set's
       length came from the bank, so a set for an empty bank or one beat too
       long misframed every later set.
     - high
     - Bursts alternate banks from reset, ``llr_last`` frames a set, and the
       set rules (wait, discard, trim, zero-fill) are counted.
     - bench run ``set_rules``
   * - R3
     - A tree of taps along the band arrives 0.8 to 1.0 ns apart at the
       4.2 mm far end, over the 0.6 ns skew limit, and the far path reaches
       3.3 to 3.7 ns against the 3.5 ns cap.
     - high
     - A placed trunk to the band's middle and a balanced spine, gates at the
       taps, port registers ungated, pins in the middle half of the band.
     - clock-tree trial on the placed design, with the latency script
   * - R4
     - With nothing clearing the window, symbol 0 took a sample of the
       previous pass, and counting edge 0 from the read of beat k put symbol
       k at edge 13.
     - medium-high
     - Pass and in-burst markers, zero taps outside the burst, and edge 0
       at the read of the newest beat that a symbol uses.
     - bench run ``edges``; latency testbench
   * - R5
     - A reset of one domain alone left the core's configuration copy and
       the ring's registers apart, with nothing to send them again.
     - medium
     - Configuration fetched before every iteration, status pushed
       continuously, holding registers not cleared by the sender's reset.
     - bench run ``resets``
   * - R6
     - Counting from its own last posterior beat, an iteration under
       sustained load read 6,800 to 7,200 cycles.
     - medium
     - Each iteration counts from the later of its set's last beat and the
       previous iteration's last soft symbol.
     - bench run ``workload``, ``FIGURE iteration_cycles``
   * - R7
     - A 12-entry FIFO with registered credits let the re-demodulation pass
       issue in bursts, near 4,330 cycles an iteration.
     - medium
     - A 16-entry FIFO covering the 15-cycle credit loop.
     - bench assertion of one symbol per cycle while ``sym_ready`` is high
   * - R8
     - A ``sym_ready`` stall turned bubbles into window samples and phase
       steps.
     - medium
     - A valid bit with every slot qualifies the window, the phase step,
       the correlator and the FIFO write.
     - bench run ``stalls``
   * - R9
     - A lane 12% under its estimate makes five lanes "nearest" the planned
       size, and the fifth lane does no work.
     - medium-low
     - ``LANES`` is 4 or 6.
     - trial synthesis cell count in the specification
   * - D1
     - At a timing offset of +2 samples, symbol 1,023 needs beats up to
       1,025, but a pass supplied only one closing beat, so the last search
       pass never finished its correlation and the block hung. The estimate
       had no bound either.
     - high
     - The estimate is held within plus or minus two samples, search passes
       have a lead of two beats with two zero beats at the end, and the
       re-demodulation lead follows the estimate, which keeps 12 edges.
     - bench run ``whole_symbol_offset``; latency testbench
   * - D2
     - A second set for a bank whose last-iteration set was running could be
       accepted, and after the release it started an iteration on the next
       burst's partial samples.
     - high
     - A later set for a bank with an accepted last-iteration set waits until
       the release, then meets the other rules.
     - bench run ``early_last_set``
   * - D3
     - With ``est_ready`` low for longer than one iteration, the next
       iteration overwrote the unaccepted estimate word.
     - medium
     - The sequencer writes no new word while the last one is unaccepted.
     - bench run ``est_stall``
   * - D4
     - A core reset in mid-burst made the burst's tail a new burst in bank
       0, so every later burst sat in the other bank from the decoder's view.
     - high
     - ``smp_first`` and ``llr_first`` mark first beats; after reset beats
       are discarded until a marked one, and bank numbering restarts at 0.
     - bench run ``resets`` (core reset in mid-burst)
   * - D5
     - A core reset of about five core cycles let the core load a new status
       word while the ring was still capturing the old one, so the ring saw
       a mix.
     - medium
     - Minimum low times of five ``ring_clk`` periods for ``rst_n`` and four
       for ``ring_rst_n``.
     - bench run ``resets``, at the minimum lengths in each handshake phase
   * - D6
     - A ring reset in mid-packet made a payload byte a header, which could
       write a register.
     - medium
     - Packets are continuous in ``ring_in_valid``; after reset the node
       waits for valid to be low; writes commit only after a whole packet.
     - bench run ``ring``
   * - E1
     - Lanes idle in the re-demodulation pass are clock-gated, so a lane
       can miss the first marker of a re-demodulation pass and keep the
       previous search hypothesis; if the correlator used the lane's own
       state, the re-demodulation tail would dump a false correlation.
     - medium
     - The search marker travels with every slot, and the correlator acts
       only on slots that carry it.
     - bench run ``workload`` (every estimate word checked)
   * - E2
     - A clock gate that closes while a unit's output register still holds a
       valid slot replays that slot when the gate opens.
     - medium
     - Enables stay high at least 4 cycles (window) and 18 cycles (lanes)
       after the last slot.
     - every bench run, with random idle cycles between iterations
   * - E3
     - The SRAM macros have typical views only, so every timing figure on a
       macro path rests on a derated typical model.
     - low
     - A 10% derate on the macros at the slow and fast corners; such
       figures are marked as estimates.
     - timing runs

Spare cells and ECO 1
---------------------

The spare plan and the ECO 1 plan (the specification's sections "Spare
cells" and "ECO 1: estimate hold") were read against the requirements
before the patch was written, and concrete cases were worked through the
crossing, the resets, scan, the spares' reach and timing without resizing.
The table keeps each fault found, the fix taken into the plan and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ring flops on the ``ring_clk`` pin buffer's own net arrive about
       1 ns before the ring tree's leaves, which breaks the ring skew and
       hold from ``CONTROL`` to ``reg_rdata[0]``.
     - high
     - Each new flop takes a leaf net of the tree, never the pin buffer's
       own net: the free-running leaf of its clock whose driver is nearest
       the bound spare.
     - ECO 1 clock check (``make check_clock_tree`` on the ECO's layout),
       ECO 1 sign-off hold at ff
   * - C2
     - A core copy bound near its data pins can sit hundreds of um from its
       clock leaf, and the long branch loads a leaf whose skew margin is
       25 ps.
     - high
     - Each new flop takes the free-running leaf of its clock nearest the
       bound spare, which gave clock branches of 13 to 50 um on the trial
       against 223 um at the unit's own leaf; data nets take spare buffers
       where needed.
     - ECO 1 clock check, ECO 1 sign-off clocks and timing
   * - C3
     - Buffers that repair placed by location mix estimate-store enables
       with other loads; gating only the pure branches could leave some
       estimate bits updating while the rest are held.
     - high
     - The update tree is walked through its buffers down to the leaves; a
       mixed buffer is split at its loads, and the script stops unless the
       only ungated leaf is ``est_load``.
     - ECO 1 equivalence; ECO bench runs with the bit set (every word and
       symbol against the model)
   * - C4
     - Re-driving the winner's timing sign with no bound on its loads could
       change the search or the lanes.
     - high
     - The sign is not re-driven at all: a held iteration forces the
       winner's grid to timing index 1, whose timing is the estimate, and
       only the index loads inside ``u_sequencer/u_winner_grid`` move; the
       script stops if there are none.
     - ECO 1 equivalence; ECO bench runs with held and winner signs that
       differ (``hold_toggle``)
   * - C5
     - The register table left the re-demodulation lead and the estimate
       word out, which could hide a register that loads the new estimate.
     - medium
     - Both are shown to be read from the store, not registered, and the
       changed cones are held to the plan (``eco/eco1_cones.txt``); the
       script stops on any other changed register.
     - ``make eco1`` (cone check), ``tests/eco_cones_fails.sh``
   * - C6
     - Without resizing, a select on the winner's sign (the adder's last
       bit, +0.22 ns at sign-off on release 1.2) and the gate on the update
       tree can fail setup at ss, and a weak spare driving a long net breaks
       the slew limit.
     - high
     - The sign's path is left alone (C4), which a select on it lost 0.35
       to 0.58 ns on the trial; the gated update drives the tree from its
       root through a spare ``buf_8`` beside the gate, which keeps the
       tree's buffers.
     - ECO 1 sign-off slack and electrical checks
   * - C7
     - The new flops keep their spare names, so a check that names
       registers by their RTL names cannot find them.
     - medium
     - The crossing entry names the patch's output nets
       (``eco1_hold_word``, ``eco1_hold``); the constraints' bound between
       the clocks covers bit 23 with bits 0 to 22; equivalence matches the
       renamed registers itself.
     - ECO 1 sign-off crossings, equivalence and timing
   * - C8
     - A core copy kept out of the chains drives all 84 estimate enables and
       the grid index uncontrolled in every capture.
     - medium
     - The three new flops join the chains of their clocks, between the
       nearest pair of consecutive chain flops.
     - scan shift simulation on the ECO's netlist
   * - C9
     - The ECO section said that a core reset leaves the estimate as it
       was, while ``rst_n`` clears every estimate.
     - medium
     - The text now says that ``rst_n`` clears the copy with the estimates
       and bank states.
     - ECO bench run with each reset in mid-iteration and the bit set
   * - C10
     - A change of the steps and the hold bit can straddle a fetch, and the
       ports do not show which iteration first held.
     - medium
     - The specification gives the host procedure (write, then wait for
       ``ITERATIONS`` to advance by two) and says that writes are not
       atomic across registers.
     - ECO bench run with a ``CONTROL`` write in each cycle around the
       fetch's load edge
   * - C11
     - The plan left the spares' reach open.
     - medium
     - The specification gives the greatest distance from a register to
       each spare type, from the spare list of the placed design.
     - ``make spare_report``, floorplan check
   * - C12
     - A spare used with fewer inputs than it has, its last input still on
       a tie of the wrong level, would be stuck.
     - low
     - ABC connects every input of the cells it uses, and a constant input
       goes to the tie net of its level in the spare's own group.
     - ECO 1 equivalence
   * - C13
     - A load enable rebuilt by the patch could load bit 23 one edge apart
       from bits 0 to 22.
     - medium
     - The patch taps the base's own enables (the enable pins of
       ``cfg_hold[0]`` and ``timing_step[0]``).
     - ECO 1 equivalence; ECO bench run around the fetch's load edge
   * - C14
     - The detail router adds no diode, and nothing bounded the rerouted
       nets.
     - medium
     - An antenna violation is repaired by binding a spare ``diode_2`` or by
       the router's layer change; the ECO's goal bounds the rerouted nets.
     - ECO 1 sign-off antenna and goals
   * - C15
     - With ``rst_n`` alone at power-up, ``CONTROL`` and the copy are
       unknown.
     - low
     - Both resets are required at power-up, as for the base.
     - four-state check (``make xcheck``) on the patched design
