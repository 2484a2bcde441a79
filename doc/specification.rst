Bukhara-TRE specification
=========================

Bukhara-TRE is one slice of the gateway demodulator's code-aided timing and
frequency re-estimator. It holds two bursts of channelizer samples and two sets
of turbo-decoder posteriors, searches twelve timing and frequency hypotheses
around the current estimate of a burst, updates that estimate, and
re-demodulates the burst into soft symbols for the next decoder iteration. The
block is one flat level, ``bukhara_tre``, in sky130hd at 85 MHz, with eight
SRAM macros. The ports and registers are specified in the interface
specification; this document gives the algorithm, the number formats, the
pipeline, the clocks and resets, and the physical plan.

Normal operation
----------------

A burst of up to 1,024 QPSK symbols arrives on the sample link at two samples
per symbol. One beat carries one symbol period, that is two complex samples.
``smp_first`` marks the first beat of a burst and ``smp_last`` its last beat.
Bursts alternate between the two sample banks, starting with bank 0 after a
core reset. The next burst waits while the bank that it will go to is not
empty, so the decoder always knows which bank holds a burst. Every
sample bank has its own timing, frequency and phase estimate, which is cleared
when a new burst starts in that bank.

A posterior set for a burst then arrives on the posterior link, one symbol
(two 6-bit LLRs) per beat, with ``llr_first`` and ``llr_last`` framing it. The
first beat names the sample bank, marks whether this is the burst's last
iteration, and gives the grid step shift. The posterior writer stores the set
in a free posterior bank. A complete set starts an iteration on its sample
bank's burst and estimate.

An iteration consists of a configuration fetch, ``12 / LANES`` search passes,
a search gap in which the correlations are compared, and one
re-demodulation pass. Each pass reads the burst once, one beat per cycle. In a
search pass every lane evaluates one hypothesis and accumulates the complex
correlation of its interpolated, derotated samples with the expected symbols
from the posteriors. The pass sequencer then takes the magnitude and angle of
the twelve correlations with a CORDIC, picks the largest, and updates the
bank's estimate. In the re-demodulation pass lane 0 runs at the new estimate,
and its soft symbols leave on the soft-symbol link. One 48-bit estimate word
leaves per iteration, before the iteration's soft symbols.

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` is the number of hypothesis lanes. It must divide twelve, and only
4 and 6 are supported: three lanes need five passes and miss the cycle bound,
and five lanes need as many passes as four. The build uses ``LANES = 4``
(three search passes). The cell count of the trial synthesis is recorded in
`Size`_ below.

Number formats
--------------

All arithmetic is two's complement and exact unless a rounding is stated. A
right shift written ``>>>`` is an arithmetic shift, that is a floor division by
a power of two. ``sat(x, lo, hi)`` clamps x to the range.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit and range
   * - Sample I or Q
     - 8 signed
     - raw channelizer value
   * - LLR
     - 6 signed
     - -32 to 31; positive means the bit maps to +1
   * - Expected symbol component
     - 8 signed
     - -127 to 127, from the soft-symbol table
   * - Timing estimate ``tau``
     - 10 signed
     - 1/128 sample; held in -256 to 255 (-2.0 to +2.0 samples)
   * - Timing hypothesis ``tau_h``
     - 10 signed
     - 1/128 sample; -383 to 382
   * - Frequency estimate and hypothesis ``freq``
     - 16 signed
     - 2^-20 turn per symbol
   * - Phase estimate ``phase``
     - 16 unsigned
     - 2^-16 turn, wraps
   * - Phase accumulator
     - 20 unsigned
     - 2^-20 turn, wraps
   * - Soft symbol I or Q
     - 12 signed
     - -2048 to 2047
   * - Correlation I or Q
     - 32 signed
     - never overflows for 1,024 symbols

Sample and beat numbering
~~~~~~~~~~~~~~~~~~~~~~~~~

Beat ``a`` of a burst (0 to N-1) carries samples ``2a`` (bits 15:0) and
``2a+1`` (bits 31:16). Within a sample, I is the low byte and Q the high
byte. Samples outside the burst, that is below 0 or at ``2N`` and above, are
zero.

Search grid
-----------

The twelve hypotheses form three timing offsets by four frequency offsets.
Hypothesis ``h`` (0 to 11) has timing index ``jt = h / 4`` and frequency index
``jf = h % 4``. With the set's step shift ``s`` (``llr_data[15:14]`` of its
first beat) and the configuration registers ``TIMING_STEP`` and ``FREQ_STEP``:

.. code-block:: text

   step_t  = TIMING_STEP >> s                  (TIMING_STEP is 0 to 127)
   half_f  = FREQ_STEP >> (s + 1)
   tau_h   = tau + (jt - 1) * step_t
   freq_h  = sat(freq + (2 * jf - 3) * half_f, -32768, 32767)
   phase_h = phase

Hypothesis ``h`` runs in search pass ``h / LANES`` on lane ``h % LANES``. The
grid is centred on the estimate in timing and straddles it in frequency, so
each iteration moves the frequency by at least half a step.

Interpolation, derotation and soft symbols
------------------------------------------

For symbol ``k`` and a timing hypothesis ``tau_h``, the interpolation point
is sample ``2k + tau_h / 128``. Its integer part is ``m = 2k + q`` with
``q = tau_h >>> 7``, and its fraction is ``mu = tau_h & 127``. The four taps
are samples ``m-1``, ``m``, ``m+1`` and ``m+2`` (``x_m1``, ``x_0``,
``x_1``, ``x_2``). I and Q are interpolated separately with a cubic
Catmull-Rom kernel in Farrow form. Its coefficients are multiples of one
half, so they are kept at twice their value and need no rounding:

.. code-block:: text

   c1 = x_1 - x_m1
   c2 = 2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2
   c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
   h1 = ((c3 * mu) >>> 7) + c2
   h2 = ((h1 * mu) >>> 7) + c1
   y  = ((h2 * mu) >>> 7) + 2 * x_0            (10 bits signed; |y| <= 323)

The phase of symbol ``k`` in the accumulator is

.. code-block:: text

   acc_k = (phase_h * 16 + k * freq_h) mod 2^20
   index = acc_k >> 12                          (0 to 255)
   cos_k = round(511 * cos(2 * pi * index / 256))
   sin_k = round(511 * sin(2 * pi * index / 256))

and the derotated soft symbol is

.. code-block:: text

   z_i = y_i * cos_k + y_q * sin_k
   z_q = y_q * cos_k - y_i * sin_k
   soft_i = sat(z_i >>> 7, -2048, 2047)
   soft_q = sat(z_q >>> 7, -2048, 2047)

The Catmull-Rom weights add up to at most 1.25 in magnitude, so ``|y|`` stays
within 323 and ``|z >>> 7|`` within 1,826. The saturation therefore never acts,
and the datapath is sized to these bounds without it.

The sine and cosine table has 256 entries. A quarter-wave table may implement
it, since the entries are exactly symmetric.

Expected symbols and correlation
--------------------------------

An LLR ``L`` becomes an expected symbol component through a 64-entry table,
``T[L] = round(127 * tanh(L / 8))``, rounded half away from zero. The
expected symbol of symbol ``k`` is ``(T[Li_k], T[Lq_k])``, and it is zero for
a symbol beyond the set's length. In search passes every lane accumulates

.. code-block:: text

   corr_i += soft_i * exp_i + soft_q * exp_q
   corr_q += soft_q * exp_i - soft_i * exp_q

over the N symbols of the burst, starting from zero at every pass.

Argmax and estimate update
~~~~~~~~~~~~~~~~~~~~~~~~~~

The twelve correlations go through a vectoring CORDIC in hypothesis order,
one per cycle:

.. code-block:: text

   x = corr_i >>> 10, y = corr_q >>> 10                  (24 bits signed)
   if x < 0:  x, y, z = -x, -y, 32768   else  z = 0
   for i in 0..11:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   magnitude = x, angle = z mod 2^16
   A[i] = round(65536 * atan(2^-i) / (2 * pi))
        = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5

The winner is the hypothesis with the largest magnitude, and on a tie the
lowest index. The bank's estimate is then replaced:

.. code-block:: text

   tau   = sat(tau_h*, -256, 255)
   freq  = freq_h*
   phase = (phase + angle*) mod 2^16

The timing estimate is held within plus or minus two samples. This bound and
the 127-step limit on ``TIMING_STEP`` keep every hypothesis within -383 to
382, which the window covers. An estimate is zero after reset and when a new
burst starts in its bank.

Passes and the window
---------------------

The sequencer issues slots ``a = 0, 1, ... N - 1 + lead`` for each pass.
Slot ``a`` reads beat ``a`` when ``a < N``; a slot at ``a >= N`` is a zero beat
with no macro access. Slot ``a`` produces symbol ``k = a - lead`` when
``a >= lead``. The lead is the distance from a symbol to the newest beat that
it uses:

.. list-table::
   :header-rows: 1

   * - Pass
     - Lead
     - Reason
   * - Search
     - 2
     - taps reach sample ``2k + 4`` when ``tau_h`` is up to 382
   * - Re-demodulation
     - ``(q + 2) >> 1`` with ``q = tau >>> 7``, so 0 or 1
     - the newest beat that symbol ``k`` uses is ``k + lead``, which keeps the
       12-edge latency

A search pass on a full burst therefore takes 1,026 slots and the
re-demodulation pass 1,024 or 1,025.

The window holds the five newest beats of the current pass as ten samples,
``S[0]`` to ``S[9]``. ``S[0]`` is the odd sample of the newest beat, ``S[1]``
its even sample, ``S[2]`` the odd sample of the beat before, and so on. A beat
that carries the first-slot marker clears the four older beats, so no sample of
an earlier pass, bank or burst is ever used. A lane's taps are

.. code-block:: text

   tap_base = 2 * lead + 2 - q        (3 to 9)
   x_m1 = S[tap_base], x_0 = S[tap_base - 1], x_1 = S[tap_base - 2], x_2 = S[tap_base - 3]

Every slot carries, down the whole pipeline, a valid bit, the first-slot and
last-slot markers, a symbol bit and a search bit. The window shifts, the
phase accumulator steps, the correlator accumulates and the soft-symbol FIFO
is written only on a valid slot, so a bubble never becomes a sample or a
phase step. The markers travel with the data, and a lane loads its pass's
hypothesis when the first-slot marker reaches it, so passes follow each other
without a gap while the previous pass is still in the pipeline.

Pipeline and latency
--------------------

Edge 0 is the rising edge at which the sample macro takes the read address of
the newest beat that a symbol uses. After edge 12 at the latest,
``sym_data`` carries that soft symbol.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - -1
     - sequencer's read address and slot markers registered
   * - 0
     - sample macro takes the address; data follows the falling edge
   * - 1
     - read data registered beside each macro
   * - 2
     - window shift register (bank and half selected, zero beats entered)
   * - 3
     - tap select and Farrow coefficients
   * - 4, 5
     - first multiply-add: product, then sum
   * - 6, 7
     - second multiply-add
   * - 8, 9
     - third multiply-add; phase accumulator at 8, sine and cosine at 9
   * - 10, 11
     - derotator products, then sums
   * - 12
     - soft symbol in the output register (``sym_data``)

Search passes add four correlator stages after edge 11, and the correlation
is dumped at edge 16 of the last slot. At edge 12 each lane registers its
soft symbol and the expected symbol again, because the expected symbols reach
every lane from across the band. Products follow at 13, their pair sums at
14 and the accumulation at 15. The expected symbol for a slot is read from
the posterior macro at edge 9, registered beside the macro at 10 and mapped
at 11.

The soft-symbol FIFO passes a symbol straight to the output register when it
is empty, so the bound holds whenever ``sym_ready`` is high. In the
re-demodulation pass the sequencer issues a slot only while the FIFO has room
for every symbol in flight. The credit loop is 15 cycles (issue, the 12 edges,
acceptance, and the registered acceptance that returns the credit), and the
FIFO has 16 entries, so a pass with ``sym_ready`` high issues a slot every
cycle. ``sym_ready`` low stops issue, never a pipeline stage.

Iteration and throughput
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, full burst, ``LANES = 4``
   * - Configuration fetch across the clocks
     - about 17
   * - Three search passes of 1,026 slots
     - 3,078
   * - Drain to the last correlation dump
     - 17
   * - CORDIC and argmax over twelve correlations
     - about 26
   * - Re-demodulation pass and the last symbol's latency
     - about 1,038
   * - Total
     - about 4,177, against the bound of 4,300

``FIGURE iteration_cycles`` counts each iteration from the cycle after the
later of two events (its set's last posterior beat is accepted, or the
previous iteration's last soft symbol is accepted) to the cycle in which its
own last soft symbol is accepted. The figure is the largest over a sustained
run of full bursts with the next set always waiting and both ready inputs
held high.

Sample and posterior banks
--------------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit cell
     - Count
     - Use
   * - Sample bank 0 and 1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4
     - two per bank; beats 0 to 511 and 512 to 1,023
   * - Posterior bank 0 and 1
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 4
     - two per bank; the I-bit LLR and the Q-bit LLR, in bits 5:0

A bank is written or read, never both, so only port 0 is used. Port 1 is
tied off (``csb1`` high, ``clk1`` and ``addr1`` low). Each macro sits behind
a wrapper.

A sample bank is empty, being written or full. A burst starts in the bank
that it alternates to only when that bank is empty. It ends at the beat with
``smp_last``, at its 1,024th beat, or when a beat with ``smp_first`` arrives
while it is open (that beat then starts the next burst). Beats that arrive
with no burst open and without ``smp_first`` are discarded and counted. A
full bank is released, and becomes empty, when its last-iteration set's
re-demodulation pass has issued its last read.

A posterior set is handled by the rules below, applied at its first beat, in
this order:

.. list-table::
   :header-rows: 1

   * - Sample bank named by the set
     - Outcome
   * - A last-iteration set for it has been accepted and the bank is not yet released
     - the set waits, ``llr_ready`` low, and the rules are applied again after the release
   * - Being written
     - the set waits until the burst is complete; counted once in ``SETS_WAITED``
   * - Empty
     - the set is accepted up to ``llr_last`` and discarded; counted in ``SETS_EMPTY`` only
   * - Full, with no free posterior bank
     - the set waits
   * - Full, with a free posterior bank
     - the set is stored and, once complete, starts an iteration in arrival order

A set longer than its burst has the extra symbols ignored (``SETS_LONG``),
and a shorter one has the missing LLRs taken as zero (``SETS_SHORT``). Beats
after the 1,024th are discarded, without counting as posterior drops, and the
set counts as longer than its burst. A beat with ``llr_first`` that arrives
while a set is open closes that set at the previous beat. Beats with no set open and
without ``llr_first`` are discarded and counted. A posterior bank is free again
when its iteration ends.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - Core clock
     - ``clk``
     - 11.764 ns (85 MHz)
     - everything but the ring node and register file
   * - Ring clock
     - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - ring node and register file

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. In test mode the synchronizers are bypassed
from the reset ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time, both clocks running
     - What it clears
   * - ``rst_n``
     - 5 ``ring_clk`` periods (250 ns, 22 core cycles)
     - every core register, bank states, estimates, counters, the FIFO and the
       outputs; not the status holding register
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (200 ns)
     - ring node, register file (to defaults), status copy; not the
       configuration holding register

While a domain is in reset, none of its ports accepts a transfer: the ready
and valid outputs are low. After ``rst_n`` the sample and posterior writers
discard beats until one with ``smp_first`` or ``llr_first`` arrives, and bank
numbering restarts at bank 0. After ``ring_rst_n`` the ring node ignores its
input until ``ring_in_valid`` has been low for one cycle.

Crossings
~~~~~~~~~

Two four-phase request and acknowledge handshakes cross between the clocks.
Each request and acknowledge passes a two-stage synchronizer, and each data
word is held in a register that the sending side does not change while its
request is up, and that its own reset does not clear.

* Configuration fetch, before every iteration. The core raises its request;
  the ring side loads ``TIMING_STEP`` and ``FREQ_STEP`` into its holding
  register and raises its acknowledge; the core captures the word and lowers
  the request. A ring write therefore takes effect at the next iteration, and a
  write and a fetch that meet are ordered by the ``ring_clk`` edge at which the
  holding register is loaded.
* Status push, continuous. The core loads its counters into its holding
  register and raises its request; the ring side copies the word into its
  status registers and acknowledges. The core loads the next snapshot once the
  acknowledge has fallen.

The minimum reset lengths follow from these handshakes. A request seen by the
first synchronizer stage is acted on at most three ``ring_clk`` edges later,
so a core reset of five ``ring_clk`` periods lets every capture in flight
finish and the acknowledge fall before the core loads a new word. A ring
reset of four periods covers its two-stage reset synchronizer and the ring
node's input and output registers.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 11.764 ns, ``ring_clk`` 50 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)

Full scan uses eight chains. Chain 0 holds the ``ring_clk`` flops, and chains
1 to 7 hold the core flops, balanced within 10%. The clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper, with the test enable
driven by ``scan_en``. They gate each lane, the window and the soft-symbol
FIFO while idle. The port registers and the estimate register are never gated.

Size
----

The first synthesis of the full RTL with ``LANES = 4`` (run record
"Synthesis mapping trials") gave 67,492 cells with the flow's delay mapping,
of which about 12,500 are in each lane and 7,400 in the CORDIC. After the
timing fixes of the first placement the count is 65,597 (run record
"Placement after the RTL timing fixes"), and the planned size is corrected
to this figure. Six lanes would add about 25,000 cells and
take the block further from the planned 38,000, so ``LANES`` stays at 4 and
an iteration has three search passes. The kit's ripple adder map gave 43,572
cells but missed the clock by more than 9 ns at the slow corner, which is why
the delay mapping is used. Compressor trees of the kit's full and half
adders in the multipliers gave 49,067 to 57,786 cells but missed the clock by
2.9 to 6.2 ns at placement (run record "Arithmetic structure trials"), and
other prefix adders or Booth encoding under the delay mapping moved the count
by 1% at most, so the planned size stays at 65,597 cells.

Release 1.2 keeps that netlist (run record "Release 1.2: one make at
832d2f4 and the release run"): 65,597 cells in the synthesis report, of
which 8 are the SRAMs, and 65,589 standard cells in sign-off's count. The
flow brings the block to 79,209 placed cells (fill, taps and SRAMs aside)
and 762,955 um2 of cell area after routing. The largest additions are the
timing-driven placement's 9,699 buffers and the global route stage's
4,091 antenna diodes (run record "Where the area and power go: release
1.1"; ``make area_power_report`` on the release 1.2 build gives each
stage within 64 cells of release 1.1's).

Floorplan
---------

The die is a 1.5:1 rectangle whose core holds the synthesized cells and the
macros at 46% utilization. Utilization here is the standard-cell area plus
the macro area over the core area.

The macros stand in two rows along the north and south core edges, with their
port-0 pins facing a central band that holds all the logic. The sample macros
are on the west half, near the channelizer pins, and the posterior macros on
the east half, near the decoder pins. Each pair is mirrored so that both
port-0 control edges face a 60 um channel between them. In the north row the
west macro of a pair is placed MY and the east one R0; in the south row the
west macro is R180 and the east one MX. At least 20 um of rows are kept
between each macro row and the core edge, and between the macros and the west
and east core edges. The south row starts at least 250 um from the west core
edge, which leaves a pocket at the southwest corner for the clock entry, the
ring node and the test pins.

The main sizes follow from the cell area and the macros. The figures are
from the placement after the RTL timing fixes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 1,951,144 um2
     - four 683.1 x 416.5 um and four 455.3 x 446.46 um macros
   * - Standard-cell area after synthesis
     - about 571,000 um2
     - flow synthesis, before scan and repair
   * - Core
     - 2,868.10 x 1,912.16 um
     - (macros + cells) / 0.46 at 1.5:1, rounded to rows and sites
   * - Die
     - 2,900.88 x 1,933.92 um
     - core plus a margin for the pins and the met5 feeds
   * - Band between the macro rows
     - about 976 um high
     - core height less two macro rows and their 20 um strips
   * - Southwest pocket
     - 250 um wide
     - clock entry, ring node and test pins
   * - Clock path to the farthest sink
     - about 4.2 mm
     - pin to band centre, then to the east port registers
   * - Static IR budget
     - 48 mV on each rail
     - 3% of 1.60 V at the slow corner

In the band, data flows west to east. The sample writer sits at the west
pins and the window's registers between the sample macros and the lanes.
The four lanes fill the middle of the band, and the pass sequencer, the
mapper, the posterior read registers and the output stage lie to the east.
The placer is not fenced, so the lanes interleave, and a lane can reach
from the window to the sequencer (lane 0 spans about 1.7 mm on the fifth
pass). Unit fences that hold the lanes as a 2 x 2 group cost 1.2 ns of
setup at placement, because the placer cannot keep its buffers inside
them (run record "Placement by unit"). On the release 1.2 build the cells
take 762,955 um2, 50.5% of the core after routing with fill aside, and the
global route uses 23.7%, 21.2%, 14.0% and 6.3% of met1 to met4 with no
overflow. The west and east pins stay within
the middle half of the band's height. Signals use met1 to met4, so nothing
crosses a macro.

Spare cells
-----------

The base layers carry spare cells, so that a change found after the base is
made can be made in the metal layers alone. The spares stand in groups of 28
cells on a regular lattice. A late change in this block is most likely a new
control bit, a new register address, a gated enable or a changed select, and
the group's mix follows from what such a change needs.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sdfrtp_1``
     - 2
     - a register with an asynchronous reset, the design's own type for
       control and state bits (a new control bit, its core copy)
   * - ``sedfxtp_1``
     - 1
     - a loaded register without reset, the design's own type for held
       words, so that a captured bit needs no mux; with its enable tied
       high it serves as a plain register without reset
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - glue, and AND or OR of two enables with either polarity
   * - ``nor4_1``
     - 2
     - a register address decode, whose eight bits take two of them
   * - ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``o22ai_1``
     - 1 each
     - an enable term added to a next-state or read-back term, and a
       two-way select in one cell
   * - ``mux2_1``
     - 2
     - a next-state hold, a read-back or a sign select
   * - ``xor2_1``, ``xnor2_1``
     - 1 each
     - a compare or a polarity change
   * - ``inv_2``
     - 3
     - polarity, which a mapping onto these few types needs most often
       (ECO 1's patch takes seven inverters among 18 gates)
   * - ``inv_4``
     - 1
     - an inverted select for a wide load
   * - ``buf_2``, ``buf_4``, ``buf_8``
     - 1 each
     - splitting a load, and driving a long patch net, in three drives
   * - ``dlygate4sd3_1``
     - 2
     - hold repair on a new short path, the design's own hold cell
   * - ``diode_2``
     - 2
     - antenna repair of a patch net, since a metal-only change can add no
       diode; with one a group, the ECO 1 trial found no free diode within
       40 um of a long net's gate pin, whose group's diode another net had
       taken

Each group also has three ``conb_1`` tie cells. The spare flops' clock,
reset, scan enable, scan data and data pins are tied low, so each flop
holds a constant and draws no clock power. The gates' inputs are tied to
any tie output, spread so that no tie output has more than 11 inputs,
and every output is left open. The tie cells carry the same placement padding as the
design's own, a site on each side. The gates and ties are dont_touch, so
that no repair sizes, moves or removes them. The flops are left free of
dont_touch, because the tree builder stops on a dont_touch flop (ODB-0370),
and no repair changes them, since their outputs are open and their inputs
constant. Each spare is named ``spare_gNN_TYPE_K`` (group, cell type
without the library prefix, index in the group), its ties
``spare_gNN_tie_K`` and the tie nets ``spare_gNN_lo_K`` and
``spare_gNN_hi_K``, so that an ECO finds a spare of a type by a name query.

The groups stand on a lattice of 180 um tiles from the core's lower left
corner, one group at most in each tile. Every third tile in both directions
(a 540 um pitch) takes a group, so that no part of the core is far from
one. Any other tile takes one where it holds at least 80 registers after
global placement, which is where the lanes, the sequencer, the output
stage, the window and the ring sit, so that the pitch there is 180 um.
Within its tile a group takes the clear place, on a 10 um grid, whose box
(44 x 18 um, with 10 um around it) covers the least cell area at global
placement, and the one nearest the tile's centre among equals. On the first
trial the groups stood at the tile centres, where they sat on the lanes'
adder chains, and the block closed at -0.121 ns (run record "Base with
spare cells"). One tile is the exception: the tile that holds most of the
register file's 32 read-data registers (``u_register_file/reg_rdata``)
takes its group at the clear place nearest their centroid. A register that
a change adds to the map is decoded and read back there, through the
read-back mux whose small gates cannot drive a long wire: on a trial of
ECO 1 on a base with the group at its tile's emptiest place, about 110 um away,
the read-back of bit 0 broke the slew limit at ss (0.94 ns against
0.75 ns). That tile is one of the 80-register tiles, so the count of
groups is unchanged. A place is clear when the box stays 10 um clear of each
macro's 5 um halo, off every placement blockage (which keeps the channels
between the macros of a pair), 5 um inside the core, and 100 um from the
``clk`` and ``ring_clk`` pins, whose pin buffers take the nearest sites. A
tile with no clear place gets no group. The stage that inserts the spares
(``flow/spares.tcl``) runs after global placement and scan stitching, so no
spare flop joins a chain, and the place stage's legalization puts the cells
on sites. It writes the lattice, each tile's register count and each choice
to ``reports/spare_plan.txt``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Groups on the 540 um lattice
     - 15
   * - Further groups at 180 um, in tiles of 80 registers or more
     - 33
   * - Groups
     - 48
   * - Spare cells, ties aside
     - 1,344 (1.7% of the 79,209 placed cells of release 1.2)
   * - Tie cells
     - 144
   * - Greatest distance from a register to the nearest spare of each type
     - 468 to 503 um, Manhattan, centre to centre (every type is in every
       group); the farthest registers are the ring node's output registers
       in the 22 um strip under the south macro row, where no group fits

The floorplan check (``make check_floorplan``, and in CI on the database
after the spares) holds the placed design to this plan. Each type's count
must equal its count in a group times the groups, no cell of a group may
lie more than 20 um outside its tile, no tile may hold two groups, every
tile of the 540 um lattice with a clear place must hold a group, and no
spare may stand in a keep-out. The spare
list (``make spare_report``) gives every spare by type and place, and marks
the ones that an ECO has used.

Clock tree and power
--------------------

The clock enters at the southwest corner. The farthest sinks, the east port
registers and the northeast posterior macro, are about 4.2 mm of wire from the
pin, so a chain of taps along the band would arrive up to 1 ns apart. The
tree is therefore balanced by design: a placed trunk of large clock
inverters runs from the pin to the middle of the band, and a balanced spine
from there gives sixteen taps the same delay. Below each tap, the flow's
script builds two inverter levels (a tap driver for every four leaf
inverters, a leaf inverter for every eight leaves) to leaf clusters within
100 um: at most 16 free registers behind a buffer, or at most 8 gated
registers behind their own copy of the clock gate, so gated and free
registers see the same number of stages. The script then sizes the
register leaves, and after them the tap drivers and leaf inverters, to
their loads, so that lightly loaded branches arrive with the rest, while
the slew at every clock pin stays under a bound that stands for the 150 ps
that sign-off allows at tt. The ``ring_clk`` tree hangs below a large
clock buffer and is built by the tree builder. The buffer is locked on the
free sites nearest the ``ring_clk`` pin, which must be within 50 um of it
(a floorplan target), because the port's weak driver cannot drive a long
net within the slew limit.

The insertion delay must be at most 3.5 ns and the skew at most 0.6 ns. Both
limits apply to each clock on its own, at the ss, tt and ff corners and in
both modes, on sign-off's extraction of the final layout. They cover every
sink of the tree at each edge at which the sink launches or captures data.

.. list-table::
   :header-rows: 1

   * - Sink
     - Clock pin
     - Edges counted
   * - Flip-flops, scan flops included
     - ``CLK``
     - rising
   * - Lockup latches
     - ``GATE_N``
     - falling (the latch opens and launches) and rising (it closes)
   * - SRAMs
     - ``clk0``
     - rising (address, data and controls are captured) and falling (read
       data is launched)

A sink's latency is its arrival less the time of the clock edge at the port
that causes it, taken midway between the early and the late arrival. The 5%
early and late derates of the constraints therefore cancel, because they
belong to the path checks and not to the tree. Clock gates and the SRAMs'
tied-off ``clk1`` are not sinks. The insertion delay is the largest latency
over one clock's sinks and edges, and the skew is the largest less the
smallest. You measure both with ``make check_clock_tree``, which names the
sinks at both ends for each corner and mode.

Sign-off's ``clock_skew_ns`` uses the same latency, but counts registers
alone, each at the edge at which it launches data, and leaves the SRAMs out.
Its ``clock_latency_ns`` is the largest of the clocks' mean register
latencies, not the largest latency. Sign-off sets no limit on either. On the
second full pass sign-off's skew read 0.601 ns at ss, from the earliest
flip-flop to a lockup latch's falling edge. The own check's 0.526 ns on that
pass took the late, derated arrival of every pin's rising edge, so it missed
that falling edge. Measured as defined here, the same layout reads 0.656 ns
at ss, because one sample SRAM launches its read data 0.055 ns before the
earliest flip-flop is clocked.

On the release 1.2 build, measured so, the insertion delay is 3.190 ns
and the skew 0.575 ns (``clk`` at ss), and ``ring_clk`` reads 2.100 ns and
0.384 ns; at tt and ff the ``clk`` skew is 0.311 and 0.208 ns. The
clock-pin slew at tt is at most 140.1 ps. The tree draws 19.48 mW of the
block's 122.58 mW in the workload at tt, the flip-flops and latches
29.04 mW, the other logic 26.14 mW and the SRAMs 47.92 mW, an estimate
(``make area_power_report``).

After detailed routing, a post-route ECO closes the last picoseconds in
rounds. Each round times its input on sign-off's own extraction at ss and
ff and repairs it in one session: the clock edge step (lockup latches
whose opening edge lands after the latest flip-flop move to a nearby leaf,
and SRAM feed buffers whose edge lands before the earliest flip-flop are
stepped down), slew and capacitance with a 10% margin, setup at ss by
sizing and pin swaps, and hold at ff. Buffers are added for setup only
where sizing leaves a negative slack, since a new net has no extracted
parasitics. The round then drops the wires of the changed nets and of the
tree's double-width nets and routes them again incrementally (an
incremental route that kept the tree nets' wires left some of them open).
Sign-off extracts the result, which is the next round's input. Each round
reads the SPEFs before and after the SDC, as sign-off does, so that the
port budgets count from the same register, and it takes hold at ff from
sign-off's own timing of its input. Read the other way round, the ECO's
hold at ff came 28 to 30 ps above sign-off's on the release 1.1 build (run
record "Post-route ECO: hold at ff against sign-off's reading"). The rounds
end when a result meets setup at ss, hold at ff and the electrical limits,
or after three rounds, and the stage then takes the best database that a
round measured: fewest electrical violators, then the smallest setup and
hold miss, then the best setup slack. A round that loses setup on one
endpoint does not end the stage, since the next round repairs that endpoint
on its new parasitics (run record "Seventh full pass"). Each round writes
its before-and-after table to
``build/flow/reports/eco_round_N``. When the router stops on a pin
without an access point (DRT-1231), the round reports what lies around the
pin and routes the whole block again from the kept guides.

The setup repair closes to a margin of 0.05 ns, which stands for what a
round's route moves. On the fifth full pass's routed database, the 500
worst endpoints at ss moved by -0.047 to +0.105 ns in the first round
(standard deviation 0.012 ns) and by -0.005 to +0.114 ns in the second
(``scripts/slack_shift.py``, run record "Post-route ECO: incremental
rounds on the fifth pass's routed database"). The largest loss fell behind
a flip-flop that the round had sized up while timing it on its old
parasitics. The whole-block route that the ECO stage used before moved the
same endpoints by -0.086 to +0.155 ns, and needed a further round after
it.

The grid is met1 rails, met4 vertical straps over the logic and met5
horizontal straps over the whole core, joined to the macros' met4 rings. The
chip feeds the block at the west and east ends of the met5 straps, so those
points are the block's power pins. The static drop must stay within 3% of
the supply on each rail, with 4 mW for every SRAM. On the release 1.2
build it is 0.340% (6.13 mV) at the clock spine in the middle of the
block.

Stage margins
-------------

Placement, the clock-tree repair and global routing each repair setup at ss
to a margin of their own, and report their WNS less that margin. The
margins are set in ``flow/margins.tcl``. A stage's reported WNS, with its
margin applied, must be no more optimistic than the final extracted WNS and
at most 0.5 ns more pessimistic. The same holds once the final WNS is
positive: each stage must then still report at or below it.

Each margin covers the largest gap seen between that stage's own timing and
the final extracted WNS, where a positive gap means the stage read
optimistic.

.. list-table::
   :header-rows: 1

   * - Stage
     - Gap, first pass (ns)
     - Gap, second pass (ns)
     - Margin (ns)
     - Reason
   * - Placement (ideal clocks)
     - -0.145
     - -0.186
     - 0.00
     - ideal clocks and the placement estimate read pessimistic
   * - Clock tree (placement estimate)
     - +0.069
     - +0.064
     - 0.10
     - the placement estimate misses the routed clock and signal wires
   * - Global route (fitted layer RC)
     - -0.464
     - +0.003
     - 0.05
     - the first pass predates the fitted RC, the second sets the need

The first pass's global-route gap was measured with the platform's layer
values, before the fit, so only the second pass bears on that margin. On
the third pass, with nets within two gcells estimated from placement, the
global-route stage read 0.094 ns optimistic against the routed database
and 0.010 ns against the final one after that pass's ECO (-0.132 ns). On
the fourth full pass, whose final WNS is +0.009 ns after the ECO stage and
its incremental follow-up round, every stage reads below the final and within 0.5 ns of it:

.. list-table:: Stage margins on the fourth full pass (``make stage_margins``)
   :header-rows: 1

   * - Stage
     - Timed WNS (ns)
     - Margin (ns)
     - WNS with margin (ns)
     - Against the final +0.009 ns
   * - Placement
     - -0.426
     - 0.00
     - -0.426
     - -0.435
   * - Clock tree
     - -0.386
     - 0.10
     - -0.486
     - -0.495
   * - Global route
     - -0.072
     - 0.05
     - -0.122
     - -0.131

The clock tree held its 0.5 ns bound by 5 ps there. Its last setup repair
pass, over every violating endpoint, lost 0.2 ns of WNS on both the third
and the fourth pass (run record "Repair pass trials: the clock-tree and
global-route setup repairs"), so any gain in the final WNS without a gain
at the clock tree would have broken the bound.

From commit 59b60fb, the clock-tree stage and global route each follow
their pass over every violating endpoint (``-repair_tns 100``) with a pass
on the worst endpoint alone (``-repair_tns 0``). At the clock tree that
pass runs inside an odb journal and is undone if the worst slack at ss
falls (``flow/repair_guard.tcl``); global route runs it without the undo,
which a trial found to upset its incremental route. In the trials on the
fourth pass's placement, the clock-tree stage then read -0.190 ns with its
margin, against -0.486 ns, and global route -0.118 ns, against -0.122 ns.
The fifth full pass, one ``make signoff`` at that commit, repeated those
figures and ended at +0.019 ns:

.. list-table:: Stage margins on the fifth full pass (``make stage_margins``)
   :header-rows: 1

   * - Stage
     - Timed WNS (ns)
     - Margin (ns)
     - WNS with margin (ns)
     - Against the final +0.019 ns
   * - Placement
     - -0.426
     - 0.00
     - -0.426
     - -0.445
   * - Clock tree
     - -0.090
     - 0.10
     - -0.190
     - -0.209
   * - Global route
     - -0.068
     - 0.05
     - -0.118
     - -0.137

The sixth full pass (run record "Sixth full pass: release 1.1, one make
at 2d5bcb5") and the release 1.1 build (run record "Release 1.1: one make
at c5f9129 and the release run") repeat those stage figures and end at
+0.052 ns after the post-route ECO, so the stages sit -0.478 ns
(placement), -0.242 ns (clock tree) and -0.170 ns (global route) from
the final, the placement 22 ps inside its bound.

From commit 913c9be the placement stage removes chains of new rebuffer
cells after its setup repair and repairs again without buffers, and reads
-0.011 ns on the same netlist. On the seventh full pass, with the ECO fix
of f52bcc7 applied to its routed database, the stages sit -0.068 ns
(placement), -0.278 ns (clock tree) and -0.175 ns (global route) below the
final +0.057 ns (run record "Seventh full pass"). The release 1.2 build,
one make from an empty build at 832d2f4, repeats those figures (run record
"Release 1.2: one make at 832d2f4 and the release run"), so the placement
stage now sits 0.432 ns inside its bound and the clock tree's 0.222 ns.

RTL freeze and outline
----------------------

The RTL is frozen at commit b740d03 (the last change to ``rtl/``), with line
coverage at 98.0% and branch coverage at 96.1% on the bench's twelve runs.
From here on, an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

The outline is fixed with the freeze. It follows from the 46% starting
utilization: the macros' 1,951,144 um2 and the synthesized cells' 571,000 um2
over 0.46 give a core of about 5,483,000 um2 at 1.5:1, rounded to whole rows
and sites.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 2,900.88
     - 1,933.92
     - 5,610,070
   * - Core, from (16.10, 10.88) to (2,884.20, 1,923.04)
     - 2,868.10
     - 1,912.16
     - 5,484,266

ECO 1: estimate hold
--------------------

ECO 1 is the block's first functional change after release 1.2. It adds one
ring register, ``CONTROL`` at address 0x04, whose bit 0
(``HOLD_ESTIMATES``) stops iterations from updating their bank's estimate.
A burst can then be re-demodulated again and again at a fixed estimate
while the decoder alone is measured. The change is made on the base of
release 1.3 (the release 1.2 design with spare cells) as a metal-only ECO.
The base has no ``CONTROL`` register: address 0x04 reads zero there and
ignores writes, as every unmapped address does.

Behaviour
~~~~~~~~~

``CONTROL`` is read and written through the ring like the other
configuration registers. Bits 31:1 read zero and writes to them are
ignored. The configuration fetch loads ``HOLD_ESTIMATES`` into the holding
register together with ``TIMING_STEP`` and ``FREQ_STEP``, at the same
``ring_clk`` edge and by the same rule: a write that commits at that edge is
taken. The core captures it with the rest of the word, so every iteration
runs with the value that its own fetch returned, and a write takes effect at
the next iteration.

An iteration that fetched the bit set runs its search passes, CORDIC and
argmax as usual, and then leaves its bank's estimate unchanged. Its
re-demodulation pass therefore uses the estimate from before the iteration,
and so does its estimate word. The re-demodulation lead and the pass's last
slot both follow the sign of that estimate's timing, as they follow the new
estimate's sign when the bit is clear. The word's winner index is the
iteration's own winner, and its timing, frequency and phase fields are the
held estimate's.

.. list-table::
   :header-rows: 1

   * - Item
     - Bit clear
     - Bit set
   * - Search passes, CORDIC, argmax, winner index
     - as in the base
     - as in the base
   * - Bank estimate after the iteration
     - replaced by the update
     - unchanged
   * - Re-demodulation pass and estimate word fields
     - use the updated estimate
     - use the estimate from before the iteration
   * - A new burst in the bank
     - zeroes its estimate
     - zeroes its estimate
   * - Counters, iteration cycle count, latency
     - as in the base
     - as in the base, for the estimate in use

With the bit clear, every port and register behaves exactly as in the base.

Resets
~~~~~~

``ring_rst_n`` clears ``CONTROL`` to 0, like the other configuration
registers. Neither reset clears the holding register's new bit, which keeps
the whole word intact through a ring reset as before. ``rst_n`` clears the
core's copy of the bit to 0, together with the estimates, the bank states
and the iteration in flight, and the next iteration fetches the bit again
before it can update an estimate. A ring reset in the middle of an
iteration with the bit set does not change that iteration, whose copy was
fetched, and the next fetch returns 0. Both resets must be asserted at
power-up, as for the base, since ``CONTROL`` is unknown until
``ring_rst_n``.

The fetch takes ``CONTROL`` and the step registers at one edge, but each
register is written by its own ring packet, so a change of both can straddle
a fetch. To make an iteration run with new steps and a new hold bit
together, write all of them and then wait until ``ITERATIONS`` has advanced
by two, or write them while no set is waiting.

Metal-only implementation
~~~~~~~~~~~~~~~~~~~~~~~~~

The base is frozen once released: its RTL, testbench, constraints and flow
scripts stay as they are, so that ``make`` rebuilds the base's database.
The RTL, reference model, testbench and constraint changes of ECO 1 are one
patch, ``eco/eco1.patch``, which ``make`` applies to a copy under
``build/eco1/src``. The ECO itself is a script on the base's final database
(``make eco1``), and it has its own sign-off configuration,
``signoff/bukhara_tre_eco1.toml``, with the block's limits.

The script synthesizes the patched RTL with the base's synthesis settings,
and that netlist is what equivalence compares with. It then compares the
base's and the patched synthesized netlists register by register and lists
the changed cones. The change touches these registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain and reset
     - Change
   * - ``CONTROL`` bit 0 (new)
     - ``ring_clk``, ``ring_rst_n``
     - loads ``reg_wdata[0]`` on a write to 0x04
   * - holding register bit 23 (new)
     - ``ring_clk``, none
     - loads ``CONTROL``'s next value when the holding register loads
   * - core copy of the bit (new)
     - ``clk``, ``rst_n``
     - loads holding bit 23 at the fetch's capture
   * - ``reg_rdata[0]``
     - ``ring_clk``, ``ring_rst_n``
     - also reads ``CONTROL`` on a read of 0x04
   * - 84 estimate bits
     - ``clk``, ``rst_n``
     - written on an update only with the core copy clear
   * - 11 bits of the pass's last slot
     - ``clk``, ``rst_n``
     - take the sign of the held estimate's timing with the core copy set,
       through the winner's grid

The script stops unless the changed cones are exactly these: 3 new
registers, ``reg_rdata[0]``, the 84 estimate bits and the 11 last-slot bits.
The re-demodulation lead is not a register, since it is read from the
estimate store, and neither is the estimate word, whose fields are read
from the store in the ``est_load`` cycle, so both follow the held estimate
with no change of their own. The list compares each register's support
(the registers and ports that its next state reads) in the two synthesized
netlists. A change of function over the same support would not show there,
and sign-off's equivalence check covers that.

The patch is the smallest logic that turns the base's cones into the
patched ones. It reads these points of the base, each found by a query on
the base's database, and where the base has the enable or the select that
the patch needs, the patch taps it rather than building its own.

.. list-table::
   :header-rows: 1

   * - Point
     - How it is found
     - Use
   * - ``reg_addr[7:0]``, ``reg_write``, ``reg_read``
     - the ring node's output nets, by name
     - address decode of 0x04, write and read enables
   * - ``reg_wdata[0]``
     - output of the ring node's ``write_data[0]`` register
     - data for ``CONTROL``
   * - holding register load enable
     - the net on the enable pin of ``u_register_file/cfg_hold[0]``
     - loads bit 23 at the same edge as bits 0 to 22
   * - capture
     - the net on the enable pin of ``u_config_fetch/timing_step[0]``
     - loads the core copy at the same edge as the steps
   * - update
     - the net into ``u_sequencer/est_load``'s D pin, followed up through
       buffers to its driver
     - gated by the core copy for every branch of its buffer tree whose
       loads all lie in ``u_sequencer/u_estimates``, found through the
       buffers; the script stops unless the only load left ungated is
       ``est_load``
   * - winner's timing index
     - outputs of ``u_sequencer/u_argmax/best_index[3:2]``
     - re-driven for the loads that lie in the winner's hypothesis grid
       (``u_sequencer/u_winner_grid``), forced to 1 by the core copy
   * - ``reg_rdata[0]``'s next value
     - the net into that register's D pin
     - re-driven with the ``CONTROL`` read term added
   * - clocks and resets
     - the clock and reset nets of ``u_register_file/cfg_ack`` (ring side)
       and of ``u_config_fetch/fetch_done`` (core side), which name each
       side's clock and reset
     - the new flops' reset pins, and the clock whose nearest free-running
       leaf each new flop takes

The last slot takes its sign from the winner's grid, which adds the
timing offset of the winning hypothesis to the bank's estimate. A held
iteration gives that grid the timing index 1 in place of the winner's, and
hypothesis timing index 1 has no timing offset, so the grid's timing is
the held estimate and its sign is the held sign. The index comes from the
argmax registers and is early, while the sign leaves the grid's adder late
(the last-slot paths had 0.22 ns at ss on release 1.2). A select on the
sign itself lost 0.35 to 0.58 ns on the trial, and forcing the index loses
nothing there. The grid's other outputs feed only the estimate update,
which a held iteration does not write.

The patch's logic is written once in ``eco/eco1_patch.v`` over these
points. A small synthesis maps it onto the spare types alone (the spare
flops are named in it, and ABC maps the rest with a Liberty view that holds
only the spare gate types), which gives 3 flops and 18 gates. The gate on
the update is written as two cells by hand, so that the script can bind it
beside the root of the update's buffer tree, and so is the core copy's
select, a ``mux2_1``: mapped freely, the copy's next state shared the
inverse of hold with the winner's grid, and one ``o21ai_1`` took three
inputs from far away (run record "ECO 1 trial", trial E). ABC connects every input of a
cell it uses, and a constant input goes to a tie net of the spare's own
group. The script binds the update's gate first, beside the tree's root,
then ``CONTROL`` by the read-back of bit 0, the holding bit by the holding
register's load enable, the core copy and its select by the fetch's load
enable, and then each other cell to the nearest free spare of its type,
measured from the base pins that the cell connects to and from the spares
already bound. The gated update drives the whole tree from its root
through a spare ``buf_8`` bound beside the gate, and ``est_load``'s D pin
moves to the ungated root net, so that the tree keeps its buffers. A
patch net that spans more than 250 um from a gate or flop takes a spare
repeater within 50 um of its driver (``buf_4``, else ``buf_8`` or
``buf_2``). A base net that the patch reads, with a spare load more than
100 um from its driver and base loads of its own, is re-driven by the
strongest free spare buffer within 200 um of the driver and nearer it than
that load, so that the base's driver keeps a short wire. Where that driver
is itself a base buffer, the spare reads the buffer's input net (the same
value, one stage earlier) and drives the far spare loads alone, and the
base buffer keeps its own loads; else the spare takes the driver's place
and drives the whole net. A gate pin more
than 200 um from its driver on a new wire gets the free spare ``diode_2``
within 40 um of it. The script rewires the points and writes a
report of every spare used, with its distance from its anchor. It then
drops the wires of every touched net and routes them in the detail router.
Where a gate pin then breaks an antenna rule, the nearest free spare
``diode_2`` within 150 um joins its net (where none is free, the net is
routed again as it is) and the net is routed again, in at most three
rounds, and the script writes the GDS. No cell is added, removed, moved or
resized, so only metal and vias change.

A new flop takes the reset net of the registers of its unit (those of
``cfg_ack`` for the two ring flops and of ``fetch_done`` for the core
copy), and, of the free-running leaf nets of its own clock whose driver
lies within 120 um of the spare, the one with the lightest load (its sinks,
and its wire at one sink per 20 um). The nearest leaf, taken on the first
trials, rose to 152.8 ps of clock-pin slew at tt with the core copy on it
(limit 150 ps); on the release build the three flops hang on leaves of
7.2 to 10.9 sinks' load, 91 to 103 um from their drivers. Gated leaves are left out, since a
flop that must run in every cycle cannot hang below a clock gate. The new flops join the scan chains. Each goes between the
consecutive pair of chain flops of its own clock nearest to it: the earlier
flop's output feeds its scan input, it feeds the later flop's scan input,
and its scan enable joins the later flop's enable net. Kept out of the
chains, the core copy would be an uncontrolled input to all 84 estimate
enables and the grid index in every capture, and the faults seen only
through them would be lost. Chain 0 grows by two flops and one core chain
by one, which keeps chains 1 to 7 within 10%. Setup, hold and antenna
repairs use only spares and the router: a spare buffer or delay cell is
bound like a patch cell, and an antenna violation is repaired by binding a
spare ``diode_2`` to the net, or by routing it again. The router's change
of layer is not used: the detail router here has no antenna mode, and the
global router's jumpers (``repair_antennas -jumper_only``) broke the
double-width clock nets' routes on a trial (DRT-0206).

The new bit crosses from ``ring_clk`` to ``clk`` in the holding register
like bits 0 to 22, and the constraints' bound between the two clocks
covers its path with theirs. The crossings check names the new flops by
their spare types (``spare_g*_sedfxtp_1_*`` for the holding bit, the one
``sedfxtp_1`` spare that the patch uses, and ``spare_g*_sdfrtp_1_*`` for the
core copy, the one ``sdfrtp_1`` spare on ``clk``), since a bound spare
keeps its name and the check takes no net names.

The ECO's configuration starts its ``[frozen]`` table from the base's final
database of the same make and keeps ports, pins, pin order, outline,
placement and base layers. It keeps the clock tree too, except for the
added sinks, the new flops on their clock leaf nets. Its own goals are no
cell added, removed, resized or moved, and at most 200 rerouted nets: the
patch touches about 60 nets, the 28 clock nets under the double-width rule
are routed afresh with them, and the detail router rips up and reroutes
neighbours of the new wires (147 nets in all on the first ECO trial, which
touched 52 and left the clock nets alone). The bench, gate simulation, coverage and mutants run on
the patched RTL and testbench. The crossings check takes the holding
register's new bit as part of the configuration word, loaded by the core
on its synchronized acknowledge. Timing covers both modes at every corner,
with the base's layout rules and decks.
