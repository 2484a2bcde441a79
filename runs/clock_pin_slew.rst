Clock tree rebuilt for clock-pin slew, and a buffer at the ring_clk pin
=====================================================================

The first full pass missed two limits in the clock tree: clock-pin slew at
tt reached 314.8 ps on 2,927 of 7,974 pins (limit 150 ps), and the
``ring_clk`` port net reached 1.322 ns of slew at ss (limit 0.75 ns). This
record finds where the slow pins were on that pass's routed layout, and
tries six versions of ``flow/cts_trial.tcl`` on that pass's placement (the
database the tree stage starts from). Each trial took six to nine minutes on
four threads. Trial figures are at ss on the placement estimate, which read
the first pass's tree about 0.25 ns later than its extraction and its skew
0.01 ns smaller.

Where the slow pins were
------------------------

Clock-pin slew at tt on the first pass's extraction, by the cell that
drives the pin:

.. list-table::
   :header-rows: 1

   * - Driver
     - Pins
     - Over 150 ps
     - Worst (ps)
   * - register leaf (``clkbuf_1`` to ``clkbuf_4``)
     - 2,510
     - 2,252
     - 314.8
   * - gate copy (``sdlclkp_4``)
     - 5,134
     - 671
     - 173.7
   * - ``ring_clk`` tree (tree builder)
     - 302
     - 0
     - 87.6

The leaves had been sized down to ``clkbuf_1`` and ``clkbuf_2`` to delay
early branches, under a 0.5 ns slew bound at ss. Gate copies with 14 to 16
registers passed 150 ps, and those with 10 or fewer stayed at or under
131 ps. The extracted tt slew at clock pins was 0.63 of the ss slew.

The ``ring_clk`` tree builder's root buffer stood far from the pin, so the
port net, driven by the port's weak driver, carried a long wire.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``clk`` insertion (ns)
     - Pins over 0.22 ns
     - Worst pin slew (ns)
   * - first pass
     - leaves ``clkbuf_1`` to ``clkbuf_4`` sized last, 0.5 ns bound
     - 2.842 to 3.469 (with ``ring_clk``)
     - 4,182
     - 0.495
   * - a
     - gate copies at most 10 registers; leaves up to ``clkbuf_16`` sized
       last under 0.20 ns; ``clkbuf_16`` at the ``ring_clk`` pin
     - 2.970 to 3.584, skew 0.614
     - 49
     - 0.226
   * - b
     - leaves sized first and again last
     - up to 3.721
     - 49
     - 0.226
   * - c
     - b with the last target capped and leaves up to ``clkbuf_8``
     - up to 3.721
     - 49
     - 0.226
   * - d
     - leaves sized once, first; 0.22 ns bound on the clock pins below
       every level; gate copies at most 8 registers
     - 2.944 to 3.659, skew 0.715
     - 49
     - 0.226
   * - e
     - d, then every cell whose latest pin passes the target stepped up
     - 2.960 to 3.560, skew 0.600
     - 4
     - 0.220
   * - f (kept)
     - e with a tap driver for every four leaf inverters, not six
     - 2.981 to 3.490, skew 0.509
     - 0
     - 0.220

In trial a the latest pins were gate copies behind leaf inverters that the
strong leaves, sized after them, had loaded. In b and c, every size was
timed with the whole level at that size, which loads each leaf inverter
with its largest leaves at once; the second leaf pass then found leaves
that no size brought under 3.66 ns. In d, a small leaf inverter behind a
tap driver whose other loads had grown came out 0.2 ns later than the
level's prediction (3.66 against 3.45 ns), and in e the latest pins were
gate copies behind a tap driver feeding six ``clkinv_16`` leaf inverters
with 0.42 ns of slew. Trial f meets 3.5 ns and 0.6 ns on ``clk`` on the
estimate; ``ring_clk`` reads 3.018 to 3.545 ns, 0.18 ns later than before
from the new buffer at the pin.

The tool's lines from trial f::

    cts: 61 tap drivers, 230 leaf inverters
    cts: sized 294 register leaves toward 3.409 ns, latest clock pins expected 2.683 to 3.409 ns
    cts: sized 61 tap drivers toward 3.523 ns, latest clock pins expected 3.067 to 3.523 ns
    cts: sized 230 leaf inverters toward 3.471 ns, latest clock pins expected 3.067 to 3.481 ns
    cts: stepped up leaf inverters 52 times toward 3.471 ns
    cts: stepped up tap drivers 18 times toward 3.471 ns
    latency: clk       7680 pins, insertion 2.981 to 3.490 ns, mean 3.331, skew 0.509 ns
    latency: ring_clk   302 pins, insertion 3.018 to 3.545 ns, mean 3.307, skew 0.527 ns

What was not reached or checked
-------------------------------

The 0.22 ns bound on the placement estimate stands for 150 ps at tt after
extraction only through the first pass's ratios; the second full pass is
the first that judges it. The trials were not routed, and hold, the fast
corner and the scan shift simulation were not run on them. The gate copies
grow from 727 to 1,022 and the tap drivers from 32 to 61.
