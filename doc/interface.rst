Bukhara-TRE interface
=====================

This document specifies what you see at the ports and registers of
``bukhara_tre``. The algorithm and the pipeline are in the specification.

Ports
-----

Every link is a valid and ready handshake. A beat transfers on a rising edge
of its clock at which both valid and ready are high. Every port has a register
next to its pin, and no ready output depends combinationally on a valid
input. While valid is high and the beat has not transferred, the sender must
hold the beat unchanged, and the block does the same on its outputs. A beat
that must wait is held in its link's two-entry skid buffer, so up to two beats
are taken before ready falls.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south, at the southwest corner
     - core clock, 85 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - sample link handshake
   * - ``smp_first``, ``smp_last``
     - in
     - 1, 1
     - ``clk``
     - west
     - first and last beat of a burst
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - west
     - two samples: bits 7:0 I and 15:8 Q of sample ``2a``, bits 23:16 I and
       31:24 Q of sample ``2a+1``
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - east
     - posterior link handshake
   * - ``llr_first``, ``llr_last``
     - in
     - 1, 1
     - ``clk``
     - east
     - first and last beat of a posterior set
   * - ``llr_data``
     - in
     - 16
     - ``clk``
     - east
     - see the posterior beat table
   * - ``sym_valid``, ``sym_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - soft-symbol link handshake
   * - ``sym_last``
     - out
     - 1
     - ``clk``
     - east
     - the burst's last soft symbol
   * - ``sym_data``
     - out
     - 24
     - ``clk``
     - east
     - bits 11:0 soft I, bits 23:12 soft Q
   * - ``est_valid``, ``est_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - estimate word handshake
   * - ``est_data``
     - out
     - 48
     - ``clk``
     - east
     - see the estimate word table
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - south
     - ring bytes from the previous slice or the host
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - south
     - ring bytes to the next slice or the host
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - south
     - test controls; both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift clock
     - south
     - scan chains 0 to 7

Port timing budgets count from the mean clock arrival at the registers:
5.9 ns for the sample link, 4.7 ns for the posterior and soft-symbol links,
5.3 ns for the estimate word and 20 ns for the ring. Each port is driven by
or loads a ``sky130_fd_sc_hd__buf_2`` with 20 fF.

Posterior beat
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Read from
   * - 5:0
     - LLR of the I bit, signed
     - every beat
   * - 11:6
     - LLR of the Q bit, signed
     - every beat
   * - 12
     - sample bank of the burst
     - the first beat
   * - 13
     - last iteration of the burst; the sample bank is released after it
     - the first beat
   * - 15:14
     - grid step shift: the steps are halved this many times
     - the first beat

Estimate word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - timing estimate, 1/128 sample, signed
   * - 25:10
     - frequency estimate, 2^-20 turn per symbol, signed
   * - 41:26
     - phase estimate, 2^-16 turn
   * - 42
     - sample bank
   * - 43
     - last-iteration flag of the set
   * - 47:44
     - index of the winning hypothesis, 0 to 11

Ordering on the output links
----------------------------

Each iteration presents exactly one estimate word, then its N soft symbols in
symbol order, with ``sym_last`` on symbol N-1. An estimate word stays on
``est_data`` until it is accepted. The sequencer does not write the next
iteration's word while the previous one is unaccepted, so the next iteration
stops before its re-demodulation pass until then. ``sym_ready`` low stops issue
once 16 soft symbols are unaccepted. An iteration ends when its
re-demodulation pass has issued its last slot, so the next iteration can start
and present its word while up to 16 earlier soft symbols are unaccepted.
``sym_ready`` and ``est_ready`` may be low together for any time, and neither word is lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two sets naming one sample bank
     - both run, in arrival order, unless the first is a last-iteration set;
       then the second waits until the bank is released and is then handled
       as a set for an empty bank or for a bank being written
   * - A set waiting for a release, and the next burst's first beat for that bank
     - the order is free: the set is discarded as naming an empty bank, or
       it waits for the new burst and runs on it
   * - A set's first beat and the first or last beat of a burst for its bank,
       taken in the same cycle or one cycle apart
     - the order is free
   * - A first beat that arrives while a burst or set is open
     - the open burst or set is closed at once at the previous beat, even if
       the new one must then wait
   * - A set for a bank that is being written
     - waits with ``llr_ready`` low until the burst is complete, then runs
   * - A set for an empty bank
     - accepted up to ``llr_last`` and discarded
   * - A burst arriving while both sample banks are full
     - waits with ``smp_ready`` low until the bank it alternates to is released
   * - A set arriving while both posterior banks are busy
     - waits with ``llr_ready`` low until the running iteration ends
   * - ``sym_ready`` and ``est_ready`` low together
     - the block stops as described above; the order of acceptance is free
   * - A ring write during a configuration fetch
     - the fetch takes the register value at the ``ring_clk`` edge where the
       ring side loads its holding register; a write committed at or before
       that edge is used by the iteration, a later one by the next iteration
   * - A ring write of ``CONTROL`` during a configuration fetch (ECO 1)
     - as for the step registers: ``HOLD_ESTIMATES`` is taken at the same
       edge and by the same rule, together with ``TIMING_STEP`` and
       ``FREQ_STEP``
   * - A set for a bank, with ``HOLD_ESTIMATES`` set (ECO 1)
     - the iteration runs in full and leaves the bank's estimate unchanged;
       a new burst in the bank still zeroes it
   * - A ring read of a status register during a status push
     - returns the whole old snapshot or the whole new one, never a mix
   * - Core reset during any transfer on a core link
     - the transfer is lost; the link restarts at the next marked first beat
   * - Ring reset during a packet
     - the packet is lost in this slice and is not forwarded whole

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. A packet is six bytes,
with ``ring_in_valid`` high for all six consecutive cycles and low for at
least one cycle between packets.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 3:0 hop count, bit 6 done, bit 7 write; bits 5:4 zero
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

Every byte leaves on ``ring_out_*`` two cycles after it arrives (an input
register and an output register). A header with done clear and a nonzero hop
count leaves with the hop count decreased by one. A header with done clear and
a hop count of zero addresses this slice: it leaves with done set, a read
packet leaves with the register's value in place of its data bytes, and a
write packet leaves unchanged and commits its write after its sixth byte. A
packet with done set passes unchanged. A packet whose valid falls before its
sixth byte is forwarded byte by byte with the same changes, since its header
leaves before the truncation is known, and its write is discarded. Bytes after
the sixth of a packet pass unchanged and are ignored. After ``ring_rst_n`` the
node ignores its input until ``ring_in_valid`` has been low for one cycle.

Registers
~~~~~~~~~

All registers are 32 bits and live in the ring domain. Unused bits and
unmapped addresses read zero, and writes to them are ignored. ``CONTROL``
comes with ECO 1. The base of release 1.3 has no such register, so that
address 0x04 reads zero there and ignores writes. The specification's
section "ECO 1: estimate hold" gives the bit's behaviour and resets. The status
registers hold the last snapshot that the core pushed; each counter
saturates at 65,535 and is cleared by ``rst_n``, and the ring's copy is
cleared by ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - R
     - 0x54524531
     - block identifier
   * - 0x01
     - ``TIMING_STEP``
     - RW
     - 64
     - bits 6:0, base timing step in 1/128 sample
   * - 0x02
     - ``FREQ_STEP``
     - RW
     - 512
     - bits 15:0, unsigned, base frequency step in 2^-20 turn per symbol
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0
     - bits 31:0, no function
   * - 0x04
     - ``CONTROL`` (ECO 1)
     - RW
     - 0
     - bit 0 ``HOLD_ESTIMATES``: iterations that fetch it set leave their
       bank's estimate unchanged; bits 31:1 read zero
   * - 0x10
     - ``BURSTS``
     - R
     - 0
     - bursts completed
   * - 0x11
     - ``SAMPLE_DROPS``
     - R
     - 0
     - sample beats discarded outside a burst
   * - 0x12
     - ``SETS_EMPTY``
     - R
     - 0
     - sets that named an empty bank
   * - 0x13
     - ``SETS_WAITED``
     - R
     - 0
     - sets that waited for their bank to be written
   * - 0x14
     - ``SETS_SHORT``
     - R
     - 0
     - sets shorter than their burst
   * - 0x15
     - ``SETS_LONG``
     - R
     - 0
     - sets longer than their burst
   * - 0x16
     - ``POSTERIOR_DROPS``
     - R
     - 0
     - posterior beats discarded outside a set
   * - 0x17
     - ``ITERATIONS``
     - R
     - 0
     - iterations ended

Test ports
----------

In functional mode ``test_mode`` and ``scan_en`` are low. With ``test_mode``
high the reset synchronizers pass the reset ports straight through, and with
``scan_en`` high every clock gate is open and the flops shift from
``scan_in`` to ``scan_out``. The chains are stitched in the layout flow.
