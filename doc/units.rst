Bukhara-TRE units
=================

This document gives the contract between the units of ``bukhara_tre``: what
each unit drives, in which cycle, and what it may assume. The top level,
``rtl/bukhara_tre.v``, wires them together. Edge numbers are those of the
pipeline table in the specification.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``reset_sync``
     - each domain
     - asynchronous assertion, two-stage release, bypass in test mode
   * - ``synchronizer``
     - receiving domain
     - two-stage synchronizer, one bit
   * - ``clock_gate``
     - core
     - wrapper around ``sky130_fd_sc_hd__sdlclkp_4``
   * - ``sample_ram``, ``posterior_ram``
     - core
     - wrappers around the two SRAM macros, port 1 tied off
   * - ``sample_writer``
     - core
     - sample link, skid buffer, bank states, sample macro writes
   * - ``posterior_writer``
     - core
     - posterior link, skid buffer, set rules, posterior macro writes, set queue
   * - ``sample_window``
     - core and gated
     - four sample macros, their port-0 multiplexers, read registers, window
   * - ``soft_symbol_mapper``
     - core
     - four posterior macros, read registers, two ``soft_symbol_table`` lookups
   * - ``hypothesis_lane``
     - gated, one gate per lane
     - tap select, Farrow interpolator, phase accumulator, sine and cosine
       table, derotator, correlator
   * - ``pass_sequencer``
     - core
     - iteration control, slot issue, hypothesis grid, CORDIC, argmax,
       estimates, credits, clock enables
   * - ``output_stage``
     - core, FIFO gated
     - 16-entry soft-symbol FIFO, port registers, estimate register
   * - ``config_fetch``, ``status_push``
     - core
     - core side of the two handshakes
   * - ``ring_node``, ``register_file``
     - ring
     - ring packets, registers, ring side of the two handshakes

Skid buffers
------------

Each input link enters a two-entry skid buffer whose registers sit next to
the pins. Its ready output is a register: high when the buffer will have room
for a beat at the next edge whatever the valid input does. The unit behind
the buffer pops the head beat when it can act on it, so a waiting beat fills
the buffer and ready falls. In reset the buffer is empty and ready is low.

Sample writer and bank states
-----------------------------

``wr_en``, ``wr_bank``, ``wr_addr`` and ``wr_data`` are registers. With
``wr_en`` high the sample window writes ``wr_data`` to beat ``wr_addr`` of
bank ``wr_bank`` at the next edge (macro ``wr_addr[9]`` of the bank, word
``wr_addr[8:0]``).

``bank_writing[b]`` is high from the cycle after the first beat of a burst
is popped for bank ``b`` until the cycle after its last beat is written, and
``bank_full[b]`` from then until ``bank_release[b]``. ``bank_length0`` and
``bank_length1`` hold each full bank's beat count (1 to 1,024).
``bank_clear[b]`` is a one-cycle pulse when a burst starts in bank ``b``.
``bank_release[b]`` is a one-cycle pulse from the sequencer; the bank is
empty in the next cycle.

Posterior writer and the set queue
----------------------------------

``pw_*`` are registers, written like the sample bank: LLRs of symbol
``pw_addr`` into posterior bank ``pw_bank`` at the next edge.

``set_valid`` is high while the oldest complete, not yet taken set exists.
``set_pbank``, ``set_sbank``, ``set_last_iter``, ``set_shift`` and
``set_length`` (symbols stored, 0 to 1,024) describe it. The sequencer pulses
``set_take`` for one cycle to start an iteration with it; ``set_valid`` is
low in the next cycle unless another complete set waits. ``set_done`` is a
one-cycle pulse when the running iteration ends, which frees its posterior
bank. The posterior writer clears its own record of a pending last-iteration
set for bank ``b`` on ``bank_release[b]``.

Slot issue and the sample window
--------------------------------

The sequencer's ``rd_*`` outputs are registers (edge -1). In a cycle with
``rd_valid`` high, one slot is issued: ``rd_read`` says that beat
``rd_addr`` of bank ``rd_bank`` is read (otherwise the slot is a zero beat);
``rd_first``, ``rd_last``, ``rd_symbol`` and ``rd_search`` are the slot's
markers. ``rd_read`` is never high for a bank that is being written.

The window passes the markers through two registers (edges 0 and 1) and
presents the slot in its ``win_*`` registers after edge 2. ``win_load`` is a
register that is high after edge 1 of a valid slot with the first-slot
marker, the cycle before that slot reaches ``win_*``. ``win_i[8*i +: 8]``
and ``win_q[8*i +: 8]`` are window sample ``S[i]``. On a valid slot with
``win_first`` the four older beats are zero; on a slot without ``rd_read``
the newest beat is zero. Without ``win_valid`` the window holds its samples.
The window's registers after the macros run on ``window_clk``; the
multiplexers into the macros run on ``clk``, so writes go on while the window
is gated.

Hypotheses
----------

``hyp_tap`` (tap base, 3 to 9), ``hyp_mu`` (7 bits), ``hyp_freq`` and
``hyp_phase`` of each lane are valid in the cycle in which ``win_load`` is
high, and describe the pass of the first slot that follows on ``win_*``. At
other times they are free. A lane loads them in that cycle, so its tap select
uses registered values from the first slot on, and carries each field beside
the stage that uses it in a copy that follows every slot. Passes can be one
slot long, so ``win_load`` can be high in consecutive cycles. The sequencer
loads ``hyp_*`` when a first slot is on ``rd_*`` and holds them until the
next first slot is there, which is never sooner than three cycles later.

Expected symbols
----------------

The sequencer's ``post_*`` outputs are registers at edge 8 of a symbol slot
of a search pass: ``post_valid``, the posterior bank, the symbol index, and
``post_zero`` when the symbol is at or beyond the set's length. The mapper
reads both macros of the bank at edge 9, registers the LLRs beside the
macros at edge 10, and drives ``exp_i`` and ``exp_q`` from registers at
edge 11 (zero when ``post_zero`` was set or ``post_valid`` was low). At
edge 11 they belong to the slot whose derotator sums the lanes register at
the same edge.

Lane outputs
------------

``sym_valid``, ``sym_last``, ``sym_i`` and ``sym_q`` are combinational from
the lane's stage-11 registers: the saturated soft symbol, with ``sym_valid``
high for a valid symbol slot of a re-demodulation pass. Only lane 0's reach
the output stage, which registers them at edge 12.

In search passes the correlator registers both symbols again at edge 12, its
products at edge 13 and their pair sums at edge 14, and accumulates at edge
15, on valid symbol slots with the search marker. On the slot with
``win_last`` (always a symbol slot) it loads ``corr_i`` and
``corr_q`` with the finished sums, pulses ``corr_valid`` for one cycle, and
starts the next pass from zero. ``corr_i`` and ``corr_q`` hold until the next
dump. Slots without the search marker never touch the correlator.

Clock enables
-------------

``window_clock_en`` and ``lane_clock_en`` are registers in the sequencer.
The window's enable is high from the cycle a slot is issued until at least
four cycles after the last issued slot, and each lane's until at least 18
cycles after the last slot of a pass that uses it, so every valid marker has
left a unit before its clock stops. Lane 0 is used by every pass, the other
lanes by search passes only. Both enables are high while the core is in
reset, so every gated register sees clock edges with its reset asserted. The
soft-symbol FIFO's gate in the output stage is open while the FIFO holds a
symbol or a symbol arrives.

Output stage
------------

``est_load`` is a one-cycle pulse with ``est_word``; the sequencer raises it
only while ``est_busy`` is low. ``est_busy`` is high from the cycle after
``est_load`` until the cycle after the word is accepted. ``sym_credit`` is a
register that pulses for one cycle after each accepted soft symbol. The
sequencer starts with 16 credits, takes one for every symbol slot it issues
in a re-demodulation pass, and gets one back with every ``sym_credit``.

Crossings
---------

``config_fetch`` raises ``req`` on ``fetch_start``, waits for the synchronized
acknowledge, captures ``hold_async`` (bits 6:0 ``TIMING_STEP``, bits 22:7
``FREQ_STEP``), pulses ``fetch_done`` with the values, lowers ``req`` and
waits for the acknowledge to fall before it takes the next ``fetch_start``.
``status_push`` loads its holding register from ``status`` and raises ``req``
whenever the synchronized acknowledge is low and ``req`` is low, and lowers
``req`` when the acknowledge rises. Its holding register has no reset, so a
flop cleared by the core reset holds off its load until the second cycle
after the reset, because the ring side may still be copying the word. On the
ring side, ``register_file`` synchronizes each request, loads the
configuration holding register (no reset) or copies the status word on a
rising request, and follows the request with its acknowledge.

Ring node and register file
---------------------------

The ring node pulses ``reg_read`` with ``reg_addr`` when the address byte of
a read packet for this slice is in its input register, and takes
``reg_rdata`` in the next cycle. It pulses ``reg_write`` with ``reg_addr``
and ``reg_wdata`` after the sixth byte of a complete write packet. The
register file's read data is a register loaded on ``reg_read``.
