Half-band interpolator (``hb_interp``)
======================================

The half-band interpolator doubles the rate of the complex baseband from 48 kHz
to 96 kHz between the IFFT unload and the upconverter. It pushes the first image
of the signal out to 33.4 kHz and beyond, where the upconverter's CIC attenuates
it further, and its own images of the CIC then fall near multiples of 96 kHz.

The filter has 19 taps at 96 kHz. The centre tap is 1/2 and every other
even-offset tap is zero, so one output in two is a delayed input sample and the
other is a 10-tap symmetric FIR of the inputs. One multiplier is shared by the
five symmetric pairs of both channels.

Ports
-----

============== ====== ===========================================================
port           dir    meaning
============== ====== ===========================================================
clk, rst_n     in     clock and reset
bb_strobe      in     baseband sample strobe
hb_strobe      in     half-period strobe, one of each pair with ``bb_strobe``
realign        in     one-cycle clear
tx_active      in     low clears the unit in every cycle
ul_valid       in     input sample in this cycle (4 cycles after ``bb_strobe``)
ul_re, ul_im   in     input sample, two's complement
hb_valid       out    output sample, the cycle after each ``hb_strobe``
hb_re, hb_im   out    output sample, two's complement, from a register
============== ====== ===========================================================

Arithmetic
----------

The odd-phase output for the newest input x(n) is

   F(n) = clamp(floor((sum over i = 0 to 9 of c_i x(n-i) + 2^14) / 2^15), -32768, 32767)

with c_i = c_(9-i) and the coefficients below, which sum to 2^15, so the DC gain
is exactly 1. The even-phase output is x(n-4), unchanged. The output sequence is
..., x(n-5), F(n), x(n-4), F(n+1), ..., so F(n) lies midway between x(n-5) and
x(n-4). Samples before the first one after a clear count as 0.

===== ========= ==========
i     c_i       c_i / 2^15
===== ========= ==========
0, 9  150       0.00458
1, 8  -692      -0.02112
2, 7  2,070     0.06317
3, 6  -5,456    -0.16650
4, 5  20,312    0.61987
===== ========= ==========

========================================= ===========
property                                  value
========================================= ===========
pass band ripple, 0 to 14.6 kHz           0.007 dB
stop band, 33.4 to 48 kHz (at 96 kHz)     67.4 dB
largest gain for a full-scale input       1.75
========================================= ===========

The pre-adder is 17 bits, the products 33 bits, and the two accumulators 33 bits.
F can saturate only when the input exceeds 1/1.75 of full scale with the
worst-case sign pattern across the taps.

Timing
------

On ``ul_valid`` the sample enters the delay line, and the sequencer runs ten
steps in the next ten cycles. Step 2k + j reads taps k and 9-k of channel j (0
real, 1 imaginary), adds them, and multiplies by c_k in two stages. The
accumulator of that channel holds the sum from the fourth cycle after the step.
The last product is in the accumulator 14 cycles after ``ul_valid``, well before
the next ``bb_strobe`` at every ``BB_PERIOD`` of 32 or more.

On the ``hb_strobe`` that comes with ``bb_strobe`` the output register takes
F of the sample received in the previous baseband period. On the other
``hb_strobe`` it takes tap 5, which is x(n-4) once sample n+1 has arrived.
``hb_valid`` follows each ``hb_strobe`` by one cycle. A sample x(n) with
``ul_valid`` in cycle u (4 cycles after ``bb_strobe``) therefore leaves as part of
F(n) in cycle u + ``BB_PERIOD`` - 3 and as the centre tap in cycle
u + 5.5 ``BB_PERIOD`` - 3. This delay is part of the constant C of the frame
timing.

Clear
-----

A cycle with ``realign`` high or ``tx_active`` low empties the delay line (a fill
count masks the taps not yet written), stops the sequencer, clears both
accumulators and the products in flight, and clears ``hb_valid``, ``hb_re`` and
``hb_im``. A sample offered in that cycle is dropped. After the clear the unit
outputs zeros on each ``hb_strobe`` until the new samples reach the outputs.
``rst_n`` has the same effect.

A sample is taken only if a ``bb_strobe`` came exactly four cycles before it
and no clear came after that strobe (a strobe in the last cycle of a clear
counts). A realign starts a new strobe schedule, and the IFFT still delivers
the sample of an old-schedule strobe up to three cycles before the realign,
up to three cycles after it. That sample belongs to the abandoned frame and is
dropped, so the output after a realign is that of a fresh start.

Size
----

Yosys with ABC mapping to the slow-corner SG13G2 library (8 ns target), in
the run recorded with commit 1aebc61, gives
3,384 cells with 546 flip-flops, of which 320 hold the delay line. The longest
register-to-register path without wires is 7.7 ns, through the channel select
and the 33-bit accumulator adder.
