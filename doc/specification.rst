Specification
=============

Barberry-EXC is the exciter of one AM-band or shortwave DRM transmitter. It
takes the content server's multiplex as a byte stream, applies the channel
coding and OFDM framing of ETSI ES 201 980, "Digital Radio Mondiale (DRM);
System specification", for robustness modes A and B at spectrum occupancies 0
to 5, and sends a real direct-RF signal to an external 16-bit DAC, one sample
in every core cycle. The carrier is set by a 32-bit NCO between 0.15 and
26.1 MHz.

The chip is built in IHP SG13G2 and implemented flat as one level,
``barberry_exc``, which holds the pad ring, seal ring, fill and core. No
budget is shared between levels. What is seen at the ports and registers is
given in :doc:`interface`, the boundaries between units in :doc:`units`, and
the arithmetic of each unit in its own chapter of the data path section.

The targets hold at the slow corner (1.08 V, 125 C, maximum RC) with 5% OCV,
and hold is checked at the fast corner (1.32 V, -40 C, minimum RC) as well.
A figure from the typical corner (1.20 V, 25 C) says so.

Rates
-----

The core clock is 86.4 MHz (period 11.574 ns), which is 1800 times the 48 kHz
DRM baseband rate. It comes from the transmitter's GPS-locked synthesizer.

A symbol is 1280 baseband samples in both modes: 1152 useful samples and a
guard interval of 128 in mode A, 1024 and 256 in mode B (ETSI ES 201 980,
clause 4.4.2.2). A transmission frame is 15 symbols and a super frame is three
transmission frames.

The register ``BB_PERIOD`` sets the baseband sample period in core cycles.
It resets to 1800, the only value in service. The powers of two from 32 to
1024 are test settings, so that the testbench can run whole frames against the
model. Every unit runs from the strobes of the frame timer, and only the CIC
interpolation ratio and its gain correction depend on the value.

============================================== ======================== ======================
quantity                                        ``BB_PERIOD`` 1800       ``BB_PERIOD`` 32
============================================== ======================== ======================
baseband sample (``bb_strobe``)                 1,800 cycles (48 kHz)    32 cycles
half-band output, CIC input (``hb_strobe``)     900 cycles (96 kHz)      16 cycles
CIC interpolation ratio                         900                      16
symbol, 1280 x ``BB_PERIOD``                    2,304,000 (26.67 ms)     40,960 (474 us)
transmission frame, 15 symbols                  34,560,000 (400 ms)      614,400 (7.11 ms)
super frame, 3 transmission frames              103,680,000 (1.2 s)      1,843,200 (21.3 ms)
``frame_sync`` to symbol 0 at the upconverter   4,609,803                81,955
============================================== ======================== ======================

The upconverter sends one sample to the DAC in every core cycle, so the
baseband side must deliver one complex sample every ``BB_PERIOD`` cycles. A
sample that is not ready is sent as zero and counted in ``UNDERRUN``.
Throughput is one minus the cycles covered by underruns over the cycles
measured, and must be exactly 1.0 in both the service workload and the stress
run at ``BB_PERIOD`` 32 (see :doc:`verification`).

Data path
---------

Bytes enter on ``strm_clk`` with a channel tag (MSC, SDC or FAC) and cross to
``core_clk`` through an 8-entry Gray-pointer FIFO. They are packed into 32-bit
words, one channel per word, and stored in the 1024-word input FIFO. The
multilevel encoder applies energy dispersal, partitions each block into levels,
codes every level with the punctured convolutional code (mother code 1/4,
constraint length 7) and interleaves its bits, then writes 6-bit cell labels
into one of two ping-pong banks. The cell interleaver spreads the MSC labels
over five multiplex frames. The frame builder maps labels to 4, 16 or 64-QAM
points, adds the pilot, gain reference, FAC and SDC cells, and writes every bin
of a symbol into the IFFT load bank. The IFFT transforms the symbol and unloads
it guard interval first. A complex half-band filter doubles the rate to
96 kHz, a CIC filter interpolates by ``BB_PERIOD``/2 to the core rate, and a
quadrature mixer with the NCO gives the real DAC sample, rounded and saturated
to 16 bits.

============ ============================================================= ============ ======== ===========
module       function                                                      memory       planned  synthesized
============ ============================================================= ============ ======== ===========
strm_if      byte input on ``strm_clk``, Gray-pointer FIFO, byte packing   none         900      900
in_fifo      input FIFO, level and overflow status                         1 x 1024x32  600      990
mlc_enc      energy dispersal, multilevel coding, bit interleaving,        2 x 1024x64  3,500    4,687
             FAC and SDC coding
cell_ilv     MSC long interleaving over five multiplex frames              2 x 2048x64  1,500    2,860
frame_bld    frame tables, QAM mapping, pilots, FAC and SDC cells          none         4,000    3,825
ifft         1152-point (4x4x4x3x3x2) or 1024-point (4^5) transform,       3 x 1024x64  7,500    19,753
             block scaling, guard interval on unload
hb_interp    complex half-band interpolator, 48 to 96 kHz                  none         1,500    4,734
upconv       CIC interpolator, NCO, mixer, rounding, DAC output stage      none         11,000   21,260
frame_tmr    alignment to ``frame_sync``, strobes, SFN delay               none         400      388
spi_regs     SPI slave (mode 0) and register file                          none         1,500    1,031
jtag_tap     IEEE 1149.1 TAP with IDCODE, BYPASS and BIST registers        none         500      309
mbist        March C- controller and one collar per SRAM                   none         1,000    1,538
clkrst       reset synchronizers, test clock muxes, group clock gates      none         200      63
============ ============================================================= ============ ======== ===========

The planned counts are the estimates made before the RTL and add up to
34,100 cells against the 32,000 of the original plan. The synthesized counts
are those of the first synthesis of the integrated RTL (``make synth`` with
ORFS, recorded in the run record "First synthesis of the integrated RTL",
committed with d7212ff), before ABC's buffers are removed. ``mbist`` includes
the eight collars, and 21 cells of core glue are not listed.

The full function at CIC order 4 synthesizes to about 62,400 cells, 52,900
without buffers (62,359 and 52,897 in that run, and 62,484 in the whole
sign-off run of commit 65b5f84). The plan's size is corrected to that figure,
and nothing is cut or added to meet the old one. The IFFT and the upconverter
hold most of the difference. The sign-off size limit counts synthesized cells
against 64,000.

The CIC order moves the count by about 1,800 cells a step and is set at the
first synthesis (5 planned, 4 to 6 accepted). Throughput does not depend on
it. Order 4 was taken, because it comes nearest the planned count. Its first
CIC image still lies 61.9 dB below the carriers (:doc:`datapath/upconv`).

The half-band filter is needed for the spectrum. A CIC filter interpolating
directly from 48 kHz leaves the first image of the top carrier (14.58 kHz) at
33.4 kHz, only 36 dB below the carriers at order 5 (29 to 43 dB for orders 4
to 6). After the half-band filter the first CIC image lies near 81 kHz, more
than 60 dB down, and the passband droop is about 1.3 dB.

Multiplex frames
----------------

Coding and interleaving work on multiplex frames of N_MUX MSC cells, not on
transmission frames (ETSI ES 201 980, clause 6.2.3.1). The three multiplex
frames of a super frame are laid end to end over its MSC cells and followed by
N_L dummy cells. Transmission frame 0 loses cells to the SDC, so a multiplex
frame boundary falls inside a transmission frame (441 MSC cells into frame 1
in mode B at 20 kHz, where N_MUX is 4,774 and N_L is 1). N_MUX and N_L are in
the frame tables of the frame builder. The frame builder counts MSC cells and
raises ``mux_strobe`` every N_MUX cells, and the encoder banks and the
interleaver's frame index advance on it.

The content server sends one FAC block per transmission frame, one SDC block
per super frame and one MSC block per multiplex frame, each opened by
``strm_sof``. The encoder holds one block of each kind in hand ahead of its
use, so the server leads the air signal by one frame.

Only complete blocks are used. A block that is incomplete when its slot
begins is replaced by a block of zeros, whose cells are still sent at their
places, and ``LATE_FRAME`` is set. The late block is discarded as it arrives,
and the next block goes into its own slot. A new ``sof`` of a channel in the
middle of a block discards the incomplete block of that channel.

The sof mark travels with the first byte through the crossing FIFO and the
input FIFO word, so a block cut short by ``strm_rst_n`` cannot join the next
one. After ``strm_rst_n`` the core side discards the crossing FIFO's retained
entries before it looks for the next sof, and the encoder discards the
fragment in the input FIFO when the next sof of its channel arrives.

Frame timing
------------

The frame timer aligns the frame to ``frame_sync``, an input sampled on
``core_clk``. A pulse of exactly one cycle marks a transmission frame, and a
pulse of two or more cycles marks a super frame. With ``TX_EN`` set, the timer
starts at frame 0, symbol 0 on the first super-frame pulse, and a frame pulse
before it is ignored. Once running it expects a pulse every
15 x 1280 x ``BB_PERIOD`` cycles, and a super-frame pulse every third one.
A missing pulse lets the timer run on, and a pulse off schedule or of the
wrong kind realigns it. The cases and status bits are listed in
:doc:`interface`.

The IFFT banks rotate their roles at each symbol boundary. The load of symbol
period p happens in period p, the transform in p+1 and the unload in p+2. The
first baseband sample of symbol 0 therefore enters the upconverter

   D = 2 x 1280 x ``BB_PERIOD`` + C

core cycles after the first high sample of the ``frame_sync`` pulse that opens
the frame, and reaches the DAC pins at most 13 cycles later. C counts the two
cycles to the timer's first strobes, the 4-cycle IFFT unload delay and the
half-band filter, which registers an output that uses a new sample only at
the next ``bb_strobe``. C is therefore ``BB_PERIOD`` + 3, the same in every
frame and mode at a given rate. The model holds the constant once.

A realignment, a write of ``BB_PERIOD`` and a clear of ``TX_EN`` each clear
the half-band filter, the CIC combs and integrators and the NCO phase
together, and the DAC sends 0 until the first sample of the new frame. The
clear is needed because one shifted sample strobe would otherwise leave a
residue in the integrators that never decays. A write of ``BB_PERIOD`` or a
clear of ``TX_EN`` stops transmission at once, and it resumes at the next
super-frame pulse while ``TX_EN`` is 1.

``TX_MODE`` is written at any time. While transmitting, it becomes active at
the next ``sf_start``, and the frame tables, N_MUX and N_L change only there.
While the timer is idle the active copy follows the register, so that the
blocks coded ahead of the first pulse use the written mode. A block coded in
another mode than the one active at its slot is sent as zeros.

The two symbol periods after a start or realignment have no symbol to unload.
They send zeros and are not counted as underruns.

Cycle budgets
-------------

At 1800 every symbol leaves 2.3 million cycles for about 9,000 cycles of work,
so the budgets are checked at ``BB_PERIOD`` 32, where a symbol lasts 40,960
cycles. The worst case is mode A at 20 kHz with 64-QAM, which has the most
MSC cells (N_MUX 6,118) and the longer transform.

=================================================== ================= ===================
work in one symbol period                           cycles            share of 40,960
=================================================== ================= ===================
transform, 6 passes of 576 word pairs, single port  7,014             17%
load, one write per bin                             1,152 plus decode 3%
unload, one read per two baseband samples           640 reads         1.6%
interleaver at a multiplex-frame boundary           about 6,800       17%
=================================================== ================= ===================

The transform reads and writes each of the 576 words of the bank once per
radix pass, and the 1152-point transform has six passes (4, 4, 4, 3, 3, 2), so it
needs about 6 x 2 x 576 = 6,912 cycles plus pipeline fill. At a
multiplex-frame boundary the interleaver reads the 612 words of the filled
encoder bank and writes the 6,118 labels into its own bank at their
interleaved addresses, about 6,730 cycles, and the frame builder's load of that
symbol waits for it (``msc_ready``). Load and interleaving together take under
8,000 of the 40,960 cycles. The exact counts are given in the unit chapters
and measured by the stress run.

Upconversion
------------

The half-band filter interpolates the complex baseband from 48 to 96 kHz on
``hb_strobe``. The CIC filter interpolates by ``BB_PERIOD``/2, 900 in service,
and its gain is corrected for the setting. Its integrators are one-cycle loops
whose widths are given in the upconverter chapter. They and the 32-bit NCO
accumulator are written as parallel-prefix adders or split with a registered
carry.

The NCO frequency is f = ``NCO_FREQ`` x 86.4 MHz / 2^32, a step of 0.0201 Hz.
The service range of 0.15 to 26.1 MHz is ``NCO_FREQ`` from 7,456,540 to
1,297,438,037. The mixer's two 16x16 multipliers are pipelined, and the stages
from the upconverter input to the DAC pins number at most 13. The DAC word is
two's complement, rounded and saturated to 16 bits. From release 1.1 CTRL
bit 1 (``OFFSET_BINARY``) inverts bit 15 of every word ahead of the DAC output
registers, for a DAC that takes offset binary (:doc:`interface`).

Clocks
------

=================== ======================================= =============================== =====================================
clock               source                                  period                          use
=================== ======================================= =============================== =====================================
``core_clk``        pad, south                              11.574 ns (86.4 MHz)            every core register and SRAM
``strm_clk``        pad, west                               40 ns at least (25 MHz)         stream write side, asynchronous
``spi_sclk``        pad, north                              100 ns at least (10 MHz)        SPI shift register, asynchronous
``jtag_tck``        pad, north                              100 ns at least (10 MHz)        TAP, asynchronous
``dac_clk``         output port, forwarded ``core_clk``     11.574 ns                       DAC samples on its rising edge
``shift_clk0..3``   group clock gate outputs, shift only    46.296 ns (21.6 MHz)            scan shift, group g on core edges
                                                                                            {1+2g, 2+2g, 9+2g}
=================== ======================================= =============================== =====================================

``spi_sclk`` and ``jtag_tck`` are high for at least 40 ns and low for at least
50 ns (:doc:`interface`). Their constraints take both phases at their
shortest together, in a 90 ns period, so that the falling-edge outputs, the
inputs that change after the falling edge and the paths from one edge to the
other are timed with their smallest budgets, and the paths from an edge to
the same edge of the next period with 10 ns less than any clock that the
interface allows.

Every core register sits behind exactly one of four group clock gates
(``clk_gate``), so every flip-flop has the same gate depth. The gates are
enabled in functional, capture and BIST modes. The insertion delay from the
``core_clk`` pad is at most 3.5 ns. The tree is rooted at the group gates near
the load centre and fed from the south pad by a Metal5 trunk with a
non-default rule, with leaf clusters of at most eight sinks.

The SRAM clock pins (``A_CLK``, ``A_BIST_CLK``) are taken from a tree node
about 0.75 ns (slow corner) ahead of the register leaves. Their input hold
times reach 1.03 ns (``A_DIN``, ``A_BM``) and 0.91 ns (``A_ADDR``) at the slow
corner, so a balanced tree would need about two delay cells on each of the
1,066 functional inputs. The early clock removes them, adds its 0.75 ns to the
read margin, and leaves over 10 ns of input setup.

The ``dac_clk`` branch leaves the tree ahead of the DAC output registers, so
that the data changes at the pins inside the window after ``dac_clk`` rises
at both corners, with the setup margin at the slow corner and the hold margin
at the fast corner about equal (see DAC timing).

The crossings are ``strm_clk`` to ``core_clk`` through the Gray-pointer FIFO,
``spi_sclk`` and ``jtag_tck`` to and from ``core_clk`` through a toggle request
and acknowledge with the data held stable, and the resets through
synchronizers. Each crossing's delay is bounded by one core period.

Resets
------

``rst_n`` clears every domain but the TAP. It is asserted at once and released
through a two-stage synchronizer in ``core_clk`` and another in ``strm_clk``,
so it must be held low for 4 cycles of each clock: two for the synchronizer
and two of margin for the pipeline and handshakes behind it, none of which
takes longer to clear. ``strm_rst_n`` clears only ``strm_ready`` and the
stream side's byte state and must meet both clocks for the same reason,
because the core side stops reading on its synchronized copy. ``jtag_trst_n``
clears the TAP alone, asynchronously. ``spi_cs_n`` high holds the SPI shift
state in reset. It has no synchronizer on ``spi_sclk``, which stops between
frames, so ``spi_cs_n`` must be high across the release of ``rst_n``. The
reset table with minimum lengths is in :doc:`interface`.

In test mode the synchronizers are bypassed and every reset follows ``rst_n``.
A BIST run holds the data path and frame timer in reset while it runs and for
two cycles after.

Modes
-----

========== ============= ================================ ============ ========================================================
mode       ``test_mode`` ``strm_valid``                   BIST enable  clocks
========== ============= ================================ ============ ========================================================
func       0             stream valid                     0            ``core_clk``, ``strm_clk``, ``spi_sclk``, ``jtag_tck``,
                                                                       ``dac_clk``
shift      1             1 (scan enable)                  0            ``core_clk``, ``shift_clk0`` to ``shift_clk3``,
                                                                       ``jtag_tck``
capture    1             0 at the capture pulse, timed    0            ``core_clk`` at every scanned register, ``jtag_tck``
bist       0             stream valid                     1, from TAP  as func
========== ============= ================================ ============ ========================================================

In test mode the muxes in ``clkrst`` replace ``strm_clk`` and ``spi_sclk`` by
the group clocks, so every scanned register shifts and captures on
``core_clk``. Capture times ``strm_valid`` as data from the tester, so that its changes
before and after the capture pulse are timed to every pin that the scan
enable reaches (:doc:`scan`).

Scan
----

There are eight chains, two per group, of equal length within 5%. Chain c
(0 to 7) has scan input ``strm_data[c]`` and scan output ``dac_data[c]`` and
belongs to group c/2 (rounded down). ``strm_valid`` is the scan enable in test
mode. The scan ports are declared in the RTL with their outputs tied low and
are stitched after placement, ordered by location within each group's leaf
clusters. No chain ends on a synchronizer's first stage. Units are assigned to
groups so that the four groups hold the same number of flip-flops within 2%,
and the upconverter is split across two groups by its I and Q halves.

In shift mode a 2-bit stagger counter on the ungated clock enables group g in
core cycles 4k+g, so the four groups shift at 21.6 MHz one core period apart
and never switch together. A path from group g to group g+1 then has one core
period for setup and three for hold, and the reverse path three for setup and
one for hold, so only paths inside a group need hold repair in shift mode. The
stagger counter and the TAP are the only registers outside the chains.

Memories
--------

========================= ================================= ========== ================= ===================
instances                 macro                             unit       size (um)         read at slow corner
========================= ================================= ========== ================= ===================
``u_fifo_mem``            RM_IHPSG13_1P_1024x32_c2_bm_bist  in_fifo    416.64 x 336.46   7.25 ns
``u_enc_mem0``, ``1``     RM_IHPSG13_1P_1024x64_c2_bm_bist  mlc_enc    784.48 x 336.46   7.27 ns
``u_ci_mem0``, ``1``      RM_IHPSG13_1P_2048x64_c2_bm_bist  cell_ilv   784.48 x 626.70   9.05 ns
``u_fft_mem0`` to ``2``   RM_IHPSG13_1P_1024x64_c2_bm_bist  ifft       784.48 x 336.46   7.27 ns
========================= ================================= ========== ================= ===================

Each macro sits behind a wrapper (``sram_1024x32``, ``sram_1024x64``,
``sram_2048x64``) that carries the functional and BIST ports and ties
``A_DLY`` to 1. Read data goes straight into a register at the macro pins.

The 2048-word banks set the clock. At the slow corner a read leaves
11.574 - 0.347 (3% uncertainty) - 1.05 x 9.05 (5% derate) - 0.40 (scan
flip-flop setup) = 1.32 ns for the wire to the register, and the early SRAM
clock adds 0.75 ns, so the margin is about 2.1 ns. No logic may stand between
``A_DOUT`` and that register.

The interleaver banks hold 2 x 2048 x 10 = 40,960 labels. Long interleaving in
mode A at 20 kHz needs five frames of 6,118, that is 30,590 labels, which
leaves 25% spare.

The BIST tests one macro at a time with March C- (10 operations per word):
10,240 cycles for the FIFO, 51,200 for the five 1024x64 banks and 40,960 for
the two 2048x64 banks, 102,400 cycles in all, about 1.2 ms. While it runs the
functional units are held in reset with every ``A_MEN`` low. ``A_BIST_EN``
changes only after two cycles with both memory enables low, as the SRAM
datasheet requires, and the functional units leave reset two cycles after it
falls, with the memory contents lost. In test mode the wrappers hold
``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low.

Pads and pinout
---------------

The die is square with 72 pads of the sg13g2_io library, 46 signal and 26
supply. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
Port prefixes follow the interfaces (``core_``, ``strm_``, ``spi_``,
``jtag_``, ``dac_``).

=========== ====================================================================== =================================== =====
side        signal pads                                                            supply pads                         total
=========== ====================================================================== =================================== =====
west        ``strm_clk``, ``strm_rst_n``, ``strm_valid``, ``strm_ready``,           2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS      21
            ``strm_sof``, ``strm_chan[1:0]``, ``strm_data[7:0]``
north       ``rst_n``, ``frame_sync``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,    1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS      16
            ``spi_miso``, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,
            ``jtag_trst_n``, ``irq``
east        ``dac_data[15:0]``, ``dac_clk``                                        2 VDD, 2 VSS, 3 IOVDD, 3 IOVSS      27
south       ``core_clk``, ``test_mode``                                            1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS      8
=========== ====================================================================== =================================== =====

The north signal pads sit on the east half of the north side, over the
control corner of the core. The scan ports share the stream and DAC pads.

The DAC bus and ``dac_clk`` drive 8 pF each. That is above the output pad's
Liberty capacitance limit (2.1 pF at the slow corner for the 16 mA pad,
2.6 pF for the 30 mA pad) but inside its delay tables (15 pF and 30 pF). The
board load is a requirement, so the pad is chosen from its tables at 8 pF and
its outside pins are held to the tables' range at signoff instead of the
Liberty limit.

DAC timing
----------

The DAC bus has an output delay of 7.52 ns (65% of the period) to the rising
edge of ``dac_clk`` at its pin, for the DAC's setup time and the board skew,
and a minimum output delay of 0. The data must therefore change at the pins
between 0 and 11.574 - 7.52 = 4.05 ns after ``dac_clk`` rises, and that window
holds the launch, the clock skew between the DAC registers and the
``dac_clk`` output, and both pads. With equal clock leaves a falling bit
reaches the pin 0.32 ns before ``dac_clk`` at the fast corner
(0.95 x (0.23 + 1.35) - 1.05 x 1.69 - 0.05, from the pad's Liberty tables at
8 pF), while setup at the slow corner has 2.76 ns spare. ``dac_clk`` is
therefore taken from the tree ahead of the DAC registers.

The change at the pins cannot sit in the middle of the window at both
corners. Pad and tree delays at the fast corner are about half of those at the
slow one, so the change moves by about 1.2 ns between them, and no lead of
``dac_clk`` centres both. The aim is therefore equal margins at the pins. The
setup margin at the slow corner and the hold margin at the fast corner are
brought to about the same value by a designed delay in the DAC data path. The margins
are measured by ``make dac-timing`` on the final database, with extracted
parasitics at each corner.

================================= ================================ ================================
figure                            whole run of commit 65b5f84      whole run of commit 23f9a7e
================================= ================================ ================================
change after ``dac_clk``, slow    0.824 to 2.917 ns                1.244 to 3.303 ns
change after ``dac_clk``, fast    0.160 to 1.245 ns                0.332 to 1.397 ns
setup margin at the pins, slow    0.820 ns (``dac_data[5]``)       0.434 ns (``dac_data[15]``)
hold margin at the pins, fast     0.120 ns (``dac_data[8]``)       0.292 ns (``dac_data[10]``)
================================= ================================ ================================

The run of commit 65b5f84 had no data delay. In the run of commit 23f9a7e
an ``sg13g2_dlygate4sd2_1`` stands between each DAC register and its pad
driver, and the smaller margin is 0.67 of the larger.

Floorplan
---------

The eight macros take 2.44 mm2 (one 0.140 mm2, five 0.264 mm2 and two
0.492 mm2). The plan expected about 0.80 mm2 of cells after scan, clock tree
and repair. At 53% utilization, counted over cells and macros, that needs
(0.80 + 2.44) / 0.53 = 6.12 mm2, a core of about 2,480 um square and, with
about 370 um of pad ring, bond pads and seal ring on each side, a die of about
3,220 um. The core was set again from the cell area measured at the clock
tree stage (0.933 mm2), which gives a core of 2,509.92 um and a die of
3,250 um square. :doc:`floorplan` derives both.

No macro is rotated. Their Metal4 supply pins then stay vertical under the
horizontal Metal5 straps that join them to the grid, and every signal pin lies
on a horizontal edge facing a logic band. Coordinates are from the core's
lower left corner and are a first placement.

====== ================================================== ============ =========== ====================================
row    macros, west to east                               orientation  pins face   y (um)
====== ================================================== ============ =========== ====================================
north  ``u_fifo_mem``, ``u_ci_mem0``, ``u_ci_mem1``       R0           south       2,144 to 2,480 (FIFO), 1,853 to 2,480
middle ``u_enc_mem0``, ``u_enc_mem1``                     MX           north       800 to 1,136
south  ``u_fft_mem0``, ``u_fft_mem1``, ``u_fft_mem2``     MX           north       0 to 336
====== ================================================== ============ =========== ====================================

The band between the north and middle rows holds the stream interface at its
west end, facing the stream pads, then the input FIFO logic, the encoder and
the cell interleaver, so every macro of the first half of the data path faces
it. The middle row ends near x = 1,630. East of it the frame builder joins the
interleaver banks to the IFFT load bank, and the upconverter and DAC stage lie
along the east edge, facing the DAC pads. The band between the middle and
south rows holds the IFFT engine over its banks and the half-band filter at
its east end. The north-east corner holds the register port, TAP, BIST
controller and frame timer, under their pads. The clock trunk enters from the
``core_clk`` pad through a gap in the south row. Channels between macros are
at least 40 um wide, and every pin face opens onto at least 140 um.

Signal and clock wires route on Metal1 to Metal5. The chip's signal ports
are the 70 um bond pads of the signal pads, which the kit's pad cells put on
TopMetal2, so the sign-off routing limit admits the port pins on TopMetal2.
The Metal1 to Metal5 rule for signal and clock wires is held on the routed
database by ``make measure``. The grid has Metal1 rails, TopMetal1 and
TopMetal2 straps and a core ring on both, joined to the twelve core supply
pads, and Metal5 stripes over each SRAM join its Metal4 supply pins to
TopMetal1. TopMetal2 lines wider than 5 um keep 5 um from neighbours that run
beside them for over 50 um.

Power
-----

Static IR drop must stay within 2% of each rail at 1.25 times each mode's own
peak power. The drop is linear in the current, so each run at the peak itself
is held to 2% / 1.25 = 1.6% of the rail, 17.3 mV at 1.08 V. The limit applies
to every mode at its own peak, so capture and BIST meet it with their own IR
figures even where their power on the core rail is above the functional
peak.

========== ============================================================ ==========================================
mode       peak                                                         run
========== ============================================================ ==========================================
func       mode B, 20 kHz, 64-QAM, NCO at 26.1 MHz, a window over a      ``make signoff``, variant ``func``
           transform (``test=workload``)
shift      random fill shifting through every chain (``test=shift``)    variant ``shift``, ``--only power,ir``
capture    two capture cycles after a random scan load                  variant ``capture``, ``--only power,ir``
           (``test=capture``)
bist       March C- on ``u_ci_mem0``, data path in reset                variant ``bist``, ``--only power,ir``
           (``test=bist_peak``)
========== ============================================================ ==========================================

The variants run on the final database and netlist, each with the activity
of its own bench run. BIST of all eight macros at once would draw 67 mW (slow
corner) to 104 mW (fast corner) in the SRAMs alone, from their datasheets,
which is why the controller tests one macro at a time.

The targets are set at the slow corner, and the power and IR runs of the
sign-off variants are made at the slow corner (1.08 V, 125 C). The runs of
commit 65b5f84 were made at the typical corner (1.20 V, 25 C), the sign-off
tool's default for power, where the limit of 1.6% is 19.2 mV. Their figures
are kept below for the record. The SRAM macros have Liberty views at all
three corners, so no power or IR figure here rests on a typical-only model.

Typical corner (1.20 V, 25 C), final database of commit 65b5f84:

========== ============ ================== ============== =============================================
mode       power (mW)   core rail (mW)     IR drop, VDD   run
========== ============ ================== ============== =============================================
func       106.2        66.5               0.56%          ``make signoff``, variant ``func``
shift      45.8         not recorded       0.22%          ``make signoff``, variant ``shift``
capture    104.2        88.7               0.71%          variant ``capture``, ``--only power,ir``
bist       105.4        96.6               0.76%          variant ``bist``, ``--only power,ir``
========== ============ ================== ============== =============================================

At commit 65b5f84 ``make signoff`` ran power alone for capture and BIST, so
those IR figures come from ``signoff run signoff/barberry_exc.toml -D
variant=NAME --only power,ir`` on the same database. ``make signoff`` now
runs power and IR for both.

Slow corner (1.08 V, 125 C), whole run of commit 23f9a7e, and the same in the
release run of commit fa7c56a on the same final database:

========== ============ ================== ============== =============================================
mode       power (mW)   core rail (mW)     IR drop, VDD   run
========== ============ ================== ============== =============================================
func       86.0         53.5               0.59%          ``make signoff``, variant ``func``
shift      38.0         22.8               0.23%          ``make signoff``, variant ``shift``
capture    89.6         73.3               0.75%          variant ``capture``, ``--only power,ir``
bist       81.7         74.4               0.73%          variant ``bist``, ``--only power,ir``
========== ============ ================== ============== =============================================

At the typical corner (1.20 V, 25 C) the release run of commit fa7c56a,
on the same final database, gives func 106.5 mW (66.9 mW on the core rail)
with 0.59% of drop on VDD, and shift 45.9 mW (27.5 mW) with 0.22%
(``runs/release-1.0.rst``). Every drop is under the limit of 1.6% at each
mode's own peak.

The core rail column is the power without the pads.

Spare cells
-----------

From release 2.0 the core holds spare cells, so that a later fix of a
few gates can be made in the metal layers alone, without new base layers.
They are grouped in 38 clusters of fourteen cells: two NAND2, two NOR2,
two inverters, an XOR2, a MUX2, an AOI21, an OAI21, two buffers and two
scan flops with asynchronous reset (``sg13g2_sdfrbpq_1``, the design's scan
flop), each in the drive strength that the design uses most, with their
inputs tied low through ``sg13g2_tielo`` cells (at most eight inputs on
each) and their outputs open. A spare flop is clocked from a leaf of its
area's group clock gate and reset by the local unit reset, with D, SCD and
SCE tied low, so that the clock tree, the reset buffering and the repairs
of the base are built and signed off with those loads, and a change that
uses a spare flop needs no new load on a full clock leaf or reset net. The
spare flops are not on the scan chains; the chain and group figures count
the real logic only. Every spare cell is named ``spare_*`` and placed fixed,
and the resizer leaves it alone. The spares are not part of the function:
no output of a spare drives anything, and the chip's ports, registers and
timing are those of the logic alone. Their count and places are derived in
:doc:`floorplan`, and ``make spares`` lists each one with its type, place,
tie cell, clock leaf and reset.

Sizes and margins
-----------------

============================================== =========================== ====================================================
quantity                                       value                       derivation
============================================== =========================== ====================================================
symbol period at 1800 / 32                     2,304,000 / 40,960 cycles   1280 x ``BB_PERIOD``
transform at 32, mode A                        7,014 of 40,960             6 passes x 2 x 576 words
interleaving at a boundary, mode A 20 kHz      about 6,730 of 40,960       612 reads + 6,118 writes
interleaver capacity                           30,590 of 40,960 labels     5 x 6,118
2048-word read margin                          1.32 ns, 2.1 ns with early  11.574 - 0.347 - 9.50 - 0.40 (+0.75)
                                               SRAM clock
DAC data window at the pins                    0 to 4.05 ns                11.574 - 7.52
``frame_sync`` window at the pins              5.787 to 13.574 ns          input delay 2.0 to 50% of the period
IR drop at peak                                1.6% per rail               2% / 1.25
core size                                      2,509.92 um square          (0.933 + 2.443) mm2 / 0.53, down to 83 x 30.24 um
die size                                       3,250 um square             core + 2 x (50 + 320) um, rounded up
BIST length                                    102,400 cycles              10 x words, one macro at a time
============================================== =========================== ====================================================

Data path chapters
------------------

The arithmetic, word formats and latencies of each unit are given in its own
chapter, listed under Data path in the contents.
