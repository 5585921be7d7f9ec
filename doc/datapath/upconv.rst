Upconverter (``upconv``)
========================

The upconverter takes the complex 96 kHz samples of ``hb_interp``, interpolates
them to the core clock rate with a CIC filter of order N (``CIC_ORDER``, 4 in
the chip, 4 to 6 supported), shifts them to the carrier frequency with a 32-bit
NCO and a quadrature mixer, and sends one real 16-bit sample to the DAC in every
core cycle. The interpolation ratio R is ``BB_PERIOD``/2, that is 900 in service
and 16 to 512 at the test settings. R is never used by the arithmetic itself,
which follows ``hb_valid``. It only selects the gain correction.

The unit is built as two halves with their own clock and reset, so that its
flip-flops can be shared between two scan groups. Both clocks are ``core_clk``
in function.

========================== =========================================================
half                       contents
========================== =========================================================
I (``clk_i``, ``rst_i_n``) I scaling, combs, hold and integrators, I x cos product,
                           mixer sum, rounding, saturation, ``dac_data`` register,
                           arrival and quiet flags
Q (``clk_q``, ``rst_q_n``) Q scaling, combs, hold and integrators, NCO, Q x sin
                           product
========================== =========================================================

Ports
-----

================= ====== ============================================================
port              dir    meaning
================= ====== ============================================================
clk_i, rst_i_n    in     clock and reset of the I half
clk_q, rst_q_n    in     clock and reset of the Q half
realign           in     one-cycle clear (from ``frame_tmr``)
tx_active         in     low clears the unit in every cycle
cfg_bb_period     in     ``BB_PERIOD`` register, 11 bits
cfg_nco_freq      in     ``NCO_FREQ`` register, 32 bits
hb_valid          in     one 96 kHz sample in this cycle
hb_re, hb_im      in     the sample, two's complement
dac_data          out    DAC word, two's complement, from a register
================= ====== ============================================================

Arithmetic
----------

Every value is a two's complement integer. The model ``model/upconv.py``
defines the arithmetic bit for bit. Cycle t below is the cycle in which a
register holds a value, and a register written in cycle t holds the new value in
cycle t+1.

Input scaling
~~~~~~~~~~~~~

Each accepted sample x (``hb_valid`` high and no clear) is scaled once:

* ``BB_PERIOD`` = 1800 (and every reserved value): x' = floor((x M + 128) / 256),
* a test setting: x' = x.

M is 188, 214 and 244 for N = 4, 5 and 6. The setting is decoded from
``cfg_bb_period`` into a register every cycle, with the 1800 entry as its reset
value, so a change of ``BB_PERIOD`` takes effect one cycle later.
``cfg_bb_period`` may change only while ``tx_active`` is low or in the cycle
before it falls. Scaling ahead of
the combs adds only rounding noise at the input. Any error introduced between
the combs and the integrators would be integrated without bound.

Combs, hold and integrators
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter is written as N-1 combs at the sample rate, a hold register and N-1
integrators at the core rate. The last comb and the first integrator of the
textbook form cancel against the zero insertion, so this is an order-N CIC
interpolator with unit differential delay.

* Comb k (k = 1 to N-1) gives c_k = c_(k-1) - s_k and stores s_k = c_(k-1), with
  c_0 = x'. Comb k is 16 + k bits wide and never overflows.
* The hold register takes c_(N-1) x 2^a, where a is the shift of the table below.
* Integrator 1 adds the hold register in every cycle, and integrator k adds
  integrator k-1 as it was in the previous cycle. Integrators wrap modulo
  2^W. W = 16 + S, where S is the shift for ``BB_PERIOD`` 32 plus (N-1) x 4.

With the gain R^(N-1) of the interpolator, the integrator output of a constant
input x' is x' R^(N-1) 2^a. The shift a makes this x 2^S at every test setting
and x (M/256) 900^(N-1) just below x 2^S at 1800. The largest output
magnitude then fits W bits, so the wrap never shows at the output. Two combs share
a pipeline stage.

=========== ========== ========== ==========
setting     N = 4      N = 5      N = 6
=========== ========== ========== ==========
32          a = 17     a = 23     a = 29
64          14         19         24
128         11         15         19
256         8          11         14
512         5          7          9
1024        2          3          4
1800        0, M = 188 0, M = 214 0, M = 244
W (bits)    45         55         65
=========== ========== ========== ==========

The interpolator needs 16 + (N-1) log2 R bits, not the 16 + N log2 R that a CIC
decimator of the same order needs. Every integrator and the NCO accumulator is a
one-cycle loop written as a Brent-Kung prefix adder (``upconv_prefix_add``).

Gain
~~~~

The output window v is the top 18 bits of the last integrator, that is
floor(I / 2^(W-18)), about 4x. At the test settings the gain from ``hb_re`` to
v/4 is exactly 1. At 1800 it is (M/256) 900^(N-1) / 2^S, which gives, with the NCO
amplitude of 32764/32768, a residual gain error of -0.026 dB (N = 4), -0.022 dB
(N = 5) and -0.003 dB (N = 6). At the test settings the residual is -0.001 dB.
The CIC droop at the top carrier (14.58 kHz) is 1.33 dB, 1.66 dB and 1.99 dB
for N = 4, 5 and 6 and is not compensated.

NCO
~~~

The phase p is 32 bits and advances by ``cfg_nco_freq`` in every cycle, so
f = ``NCO_FREQ`` x 86.4 MHz / 2^32. A clear sets it to 0. From p:

* quadrant q = p[31:30], index i = p[29:24], fraction u = p[23:16],
* T(k) = floor(32764 sin((k + 0.5) pi / 128) + 0.5) for k = 0 to 63 (``upconv_sine``,
  generated by ``model/upconv.py``), s = T(i), c = T(63 - i),
* d = 2u + 1 - 256 (odd, -255 to 255),
* e_s = floor((d floor(c / 64) 201 + 2^15) / 2^16) and
  e_c = floor((d floor(s / 64) 201 + 2^15) / 2^16),
* s1 = s + e_s, c1 = c - e_c (first-order correction, 201/128 standing for pi/2),
* (sin, cos) = (s1, c1), (c1, -s1), (-s1, -c1) or (-c1, s1) for q = 0 to 3.

Values stay within +-32767. The spurious-free range of the sine and cosine pair is
at least 92.9 dB (``model/upconv.py``, recorded with commit 9ec2b14;
coherent and Kaiser-windowed FFTs of 2^20 points at seven
tuning words). The NCO has five pipeline stages, so sin and cos in cycle t
belong to the phase of cycle t-5.

Mixer and output
~~~~~~~~~~~~~~~~

The products P_I = v_I cos and P_Q = v_Q sin (18 x 16 bits, two register stages
each) form

   y = clamp(floor((P_I - P_Q + 2^16) / 2^17), -32768, 32767)

which is the real part of (I + jQ) e^(j phase). ``dac_data`` in cycle t+1 is y of
cycle t, or 0 as described under Clear.

Timing
------

A sample with ``hb_valid`` in cycle t0 first reaches ``dac_data`` in cycle t0 + L,
after the input register, ceil((N-1)/2) comb stages, N-1 integrators, the two
multiplier stages and the output register. L is fixed and does not depend on the
data, the phase of the NCO or ``BB_PERIOD``. The pad adds one more cycle before
the DAC samples the word.

========== === === ===
N          4   5   6
========== === === ===
L (cycles) 9   10  12
========== === === ===

Note that a small input change can first be seen on the pins a few cycles after
t0 + L, because the first integrator output it changes lies below the rounding
step of the output.

Clear
-----

A clear is a cycle with ``realign`` high or ``tx_active`` low. It drops a sample
offered in that cycle and any sample still in the comb pipeline, sets comb
states, hold register, integrators and NCO phase to 0, and sets ``dac_data`` to
0 from the next cycle. ``dac_data`` stays 0 until the first sample accepted after
the clear reaches it, L cycles after its ``hb_valid``. From then on the output is
identical to that of a unit just out of reset.

The clear is needed whenever the sample strobe moves. A CIC integrator never
forgets: one hold interval of R+1 cycles in place of R leaves a constant in
integrator 1, which grows as t^(N-2) in the last integrator and wraps.
In the unit test a strobe moved by one cycle without a clear leaves an output
that differs from the undisturbed one by more than 36,000 LSB for the rest of
the run, and with a clear the output after the clear equals that of a fresh
start.

``rst_i_n`` and ``rst_q_n`` act as a clear and return the decoded ``BB_PERIOD``
setting to the 1800 entry. They are asserted together. ``hb_valid`` is low in
the first cycle after ``rst_i_n`` and ``rst_q_n`` are released.

Size
----

The estimates are from Yosys (``read_slang``, ``synth -flatten``, ABC mapping
to the slow-corner SG13G2 library with an 8 ns target), without scan, buffering
or clock tree, in the run recorded with commit 9ec2b14.

===== ========== =========
N     flip-flops cells
===== ========== =========
4     1,000      11,576
5     1,219      13,503
6     1,516      16,449
===== ========== =========

The longest register-to-register path without wires is 6.5 ns, in the first
stage of the mixer multipliers, for every order.
