Interface
=========

This chapter gives what is seen at the ports and registers of
``barberry_exc``. A core cycle is one period of ``core_clk``, and cycle
numbers count its rising edges.

Ports
-----

================== ===== ===== ===================== ======================================================
port               dir   side  clock                 function
================== ===== ===== ===================== ======================================================
``core_clk``       in    south                       86.4 MHz core clock
``test_mode``      in    south static                0 in function and BIST, 1 in scan shift and capture
``strm_clk``       in    west                        stream clock, 25 MHz at most, asynchronous
``strm_rst_n``     in    west  asynchronous          stream-side reset, active low
``strm_valid``     in    west  ``strm_clk``          byte valid; scan enable when ``test_mode`` is 1
``strm_ready``     out   west  ``strm_clk``          byte ready
``strm_sof``       in    west  ``strm_clk``          first byte of a block
``strm_chan[1:0]`` in    west  ``strm_clk``          0 MSC, 1 SDC, 2 FAC, 3 reserved (byte dropped)
``strm_data[7:0]`` in    west  ``strm_clk``          byte; scan inputs of chains 0 to 7 when ``test_mode`` is 1
``rst_n``          in    north asynchronous          chip reset, active low
``frame_sync``     in    north ``core_clk``          frame and super-frame pulses
``spi_sclk``       in    north                       SPI clock, mode 0, 10 MHz at most
``spi_cs_n``       in    north ``spi_sclk``          SPI select, active low
``spi_mosi``       in    north ``spi_sclk``          SPI data in, MSB first
``spi_miso``       out   north ``spi_sclk``          SPI data out, low while ``spi_cs_n`` is high
``jtag_tck``       in    north                       TAP clock, 10 MHz at most
``jtag_tms``       in    north ``jtag_tck``          TAP mode select
``jtag_tdi``       in    north ``jtag_tck``          TAP data in
``jtag_tdo``       out   north ``jtag_tck``          TAP data out, changes on the falling edge, low when not shifting
``jtag_trst_n``    in    north asynchronous          TAP reset, active low
``irq``            out   north ``core_clk``          interrupt, active high
``dac_data[15:0]`` out   east  ``dac_clk``           DAC sample in the format set by CTRL; scan outputs of chains 0 to 7 on bits 7:0
``dac_clk``        out   east                        forwarded ``core_clk``, the DAC samples on its rising edge
================== ===== ===== ===================== ======================================================

Port timing
-----------

Delays are at the pins, against the clock at its own pin. An input delay is
the time after the launching edge at which the input may change at the
latest; the input must then hold until the next such edge. An output delay is
the time ahead of the capturing edge by which the output must be stable.

=============================================== ======================= ============= =============
ports                                           reference edge          minimum (ns)  maximum (ns)
=============================================== ======================= ============= =============
``strm_valid``, ``strm_sof``, ``strm_chan``,    rising ``strm_clk``     0             18.0 (45%)
``strm_data`` (input)
``strm_ready`` (output)                         rising ``strm_clk``     0             18.0 (45%)
``frame_sync`` (input)                          rising ``core_clk``     2.0           5.787 (50%)
``spi_mosi``, ``spi_cs_n`` (input)              falling ``spi_sclk``    0             40.0 (40%)
``spi_miso`` (output)                           rising ``spi_sclk``     0             40.0 (40%)
``jtag_tms``, ``jtag_tdi`` (input)              falling ``jtag_tck``    0             40.0 (40%)
``jtag_tdo`` (output)                           rising ``jtag_tck``     0             40.0 (40%)
``dac_data`` (output)                           rising ``dac_clk``      0             7.52 (65%)
=============================================== ======================= ============= =============

``dac_data`` therefore changes at the pins between 0 and 4.05 ns after
``dac_clk`` rises and is stable for the rest of the period. ``frame_sync``
may change from 2.0 ns after a rising edge of ``core_clk`` at its pin and must
be stable from 5.787 ns after it until 2.0 ns after the next rising edge.
``irq``, the resets and ``test_mode`` are asynchronous to the reader. The DAC
pins and ``dac_clk`` drive 8 pF.

Stream input
------------

A byte is transferred on every rising edge of ``strm_clk`` at which
``strm_valid`` and ``strm_ready`` are both high. ``strm_sof``,
``strm_chan`` and ``strm_data`` are held with ``strm_valid`` until the
transfer, and ``strm_valid`` does not wait for ``strm_ready``. Bytes of
different channels may be interleaved at byte boundaries. A byte on channel 3
is transferred and dropped.

A block is a run of bytes of one channel opened by a byte with ``strm_sof``
high. The content server sends these blocks:

========= ==================== ========================= ============================================
channel   block                one per                   length in bytes
========= ==================== ========================= ============================================
2 FAC     FAC block            transmission frame        9 (72 bits including its CRC)
1 SDC     SDC block            super frame               from mode, occupancy, SDC constellation and
                                                         code rate, last byte padded with zeros
0 MSC     MSC block            multiplex frame           from mode, occupancy, MSC constellation and
                                                         protection level
========= ==================== ========================= ============================================

The SDC and MSC lengths follow from the code rates of ETSI ES 201 980,
clause 7, and are given by the encoder chapter. The lengths of the
configurations that the testbench runs are listed in :doc:`verification`.

Each block has a slot: the FAC block of transmission frame f begins at
``frame_start`` of f, the SDC block at ``sf_start``, and the MSC block of a
multiplex frame at its ``mux_strobe``. The encoder holds one block of each
channel in hand ahead of its slot, so the server must send every block after
the slot of the previous block of its channel has begun and before its own
slot begins, and send blocks in the order of their slots (SDC, FAC, MSC where
slots coincide). Blocks sent in another order can stall behind one another in
the input FIFO.

A block that is incomplete when its slot begins is replaced by a block of
zeros, whose cells are still sent at their places, and ``LATE_FRAME`` is set.
The rest of the late block is discarded as it arrives, and the next block of
the channel is used in its own slot. A block not begun when its slot begins
leaves the same zeros, and the next block to arrive fills the next slot. A
block counts as complete from the cycle after the encoder writes its last
label, so a block completed in the cycle of its slot is late. A byte with
``strm_sof`` high arriving while a block of its channel is incomplete discards
the incomplete block. A block longer than its length is truncated at its
length, and the excess bytes up to the next ``strm_sof`` of its channel are
dropped.

``strm_ready`` is low while ``rst_n`` or ``strm_rst_n`` is asserted, while a
BIST run holds the data path in reset, and while the crossing FIFO is full.
The input FIFO holds 1024 words of one to three bytes of one channel.
``FIFO_LEVEL`` gives its word count, including words already read ahead for
the encoder. When the input FIFO is full, the crossing FIFO behind it fills
and ``strm_ready`` falls, so every byte, ``strm_sof`` bytes included, waits at
the port until it can be stored. No byte is lost or reordered by a full FIFO.
``FIFO_OVERFLOW`` would mark a word that reached the full input FIFO. The
handshake rules that out, so the bit always reads 0.

SPI
---

The port is an SPI slave in mode 0 (CPOL 0, CPHA 0). ``spi_mosi`` is sampled
on the rising edge of ``spi_sclk`` and ``spi_miso`` changes after the falling
edge, MSB first. ``spi_sclk`` is low while ``spi_cs_n`` falls and rises, has a
period of at least 100 ns and is high for at least 40 ns and low for at least
50 ns.
``spi_cs_n`` stays high for at least one ``spi_sclk`` period (100 ns) between
frames, and it resets the shift state while high.

Every frame begins with a command byte: bit 7 is 1 for a read and 0 for a
write, bits 6:0 are the register address.

=========== ================================================ ==============================
frame       bytes after the command                          rising ``spi_sclk`` edges
=========== ================================================ ==============================
write       4 data bytes, bits 31 to 0                       40
read        1 dummy byte (``spi_miso`` low), 4 data bytes    48
=========== ================================================ ==============================

A write takes effect after its 40th rising edge. The value is applied at the
third or fourth rising edge of ``core_clk`` after that edge, within 46.3 ns,
and a read in the next frame returns it. A frame with fewer edges than its
length when ``spi_cs_n`` rises has no effect, and edges past the length are
ignored.

A read is requested on the 8th rising edge (the last address bit). The
register is sampled at the third or fourth rising edge of ``core_clk`` after
that edge, within 46.3 ns, and its bit 31 appears on ``spi_miso`` after the
16th falling edge. An event in the same core cycle as the sample is seen by
the next read. No register changes when it is read, so a read frame cut short
after its 8th edge has no effect either. ``spi_miso`` is low during the
command and dummy bytes, in write frames and while ``spi_cs_n`` is high.

Registers
---------

Registers are 32 bits. Unused bits read 0, unknown addresses read 0 and ignore
writes, and writes to read-only registers are ignored. No register is cleared
by a read.

======= ============== =================== ============== ============================================================
address name           access              reset          fields
======= ============== =================== ============== ============================================================
0x00    CHIP_ID        RO                  0x4245_5801
0x01    CTRL           RW                  0              [0] TX_EN.
                                                          [1] OFFSET_BINARY: 0 two's complement, 1 offset binary
                                                          (from release 1.1)
0x02    TX_MODE        RW                  0x0000_0066    [0] ROBM: 0 mode A, 1 mode B.
                                                          [3:1] OCC: spectrum occupancy 0 to 5 (6 and 7 act as 5).
                                                          [5:4] MSC_QAM: 0 4-QAM, 1 16-QAM, 2 64-QAM (3 acts as 2).
                                                          [6] SDC_QAM: 0 4-QAM, 1 16-QAM.
                                                          [8:7] PROT: MSC protection level 0 to 3 (with 4 and 16-QAM
                                                          only 0 and 1 exist, 2 and 3 act as 1)
0x03    BB_PERIOD      RW                  1800           [10:0] baseband period in core cycles: 1800 in service,
                                                          32, 64, 128, 256, 512, 1024 for test, other values reserved
0x04    NCO_FREQ       RW                  0              [31:0] phase step per core cycle,
                                                          f = NCO_FREQ x 86.4 MHz / 2^32
0x05    UNDERRUN       RO, write clears    0              [31:0] baseband samples missed, saturating at 2^32 - 1
0x06    STATUS         RO                  0              [0] ALIGNED, [1] SYNC_LOST, [2] LATE_FRAME,
                                                          [3] UNDERRUN_SEEN, [4] SF_MISMATCH, [5] FIFO_OVERFLOW,
                                                          [26:16] FIFO_LEVEL. Bits 5:1 are sticky
0x07    STATUS_CLR     WO                  (reads 0)      writing 1 to bit 5:1 clears that sticky bit
0x08    IRQ_EN         RW                  0              [5:1] interrupt enables
======= ============== =================== ============== ============================================================

The reset value of TX_MODE is mode A, occupancy 3 (10 kHz), 64-QAM MSC,
16-QAM SDC and protection level 0. Reading TX_MODE returns the value written.
The data path uses an active copy. While transmitting, the active copy is
loaded from TX_MODE at every ``sf_start``. While the frame timer is idle it
follows TX_MODE in every cycle, so the blocks that the encoder codes before
the first pulse use the mode written.

The encoder codes each block ahead of its slot and records the active mode
it was coded in. A block whose recorded mode differs from the active mode at
its slot is treated as late. A change of TX_MODE in mid-signal therefore
costs the blocks in hand at the next ``sf_start`` (they are sent as zeros with
LATE_FRAME set), and a change of N_MUX clears the interleaver's history to
label 0. TX_MODE must be written before the first block after reset or a stop
to avoid that loss at the start.

============== ==========================================================================================
status bit     set when
============== ==========================================================================================
ALIGNED        (not sticky) the timer is running and the last pulse it expected came on time
SYNC_LOST      an expected pulse is missing, or a pulse comes off schedule
LATE_FRAME     a block is incomplete at its slot and replaced by zeros
UNDERRUN_SEEN  ``UNDERRUN`` counts a missed baseband sample
SF_MISMATCH    a pulse comes on schedule but of the other kind
FIFO_OVERFLOW  a word reaches the full input FIFO and is lost
============== ==========================================================================================

``UNDERRUN`` counts the baseband samples of a due symbol that the IFFT could
not deliver at their ``bb_strobe``, each sent as zero. The two symbol periods
after a start or realignment have no symbol due and are not counted. Missed
samples are at least ``BB_PERIOD`` cycles apart. A write of any value clears
the count, and a sample missed in the cycle of the write counts as the first
after it. The cases in which a write meets a missed sample are in the table
of requests that meet.

``irq`` is the OR over bits 5:1 of STATUS AND IRQ_EN, from a register in
``core_clk``. It falls one cycle after the last enabled sticky bit is cleared
or disabled.

Transmission control
--------------------

While ``TX_EN`` is 0 and after reset the frame timer is idle and the DAC is
sent 0. With ``TX_EN`` at 1, the first super-frame pulse starts transmission at
frame 0, symbol 0. A write of ``BB_PERIOD``, even of the value it holds, or a
write that clears ``TX_EN`` stops transmission at once. The DAC is sent 0 from
the second rising edge after the edge that applies the write, the timer is
idle, and the half-band
filter, CIC and NCO are cleared. Transmission resumes at the next super-frame
pulse while ``TX_EN`` is 1. The encoder's blocks in hand and the interleaver's
history are kept across the stop.

A write of ``NCO_FREQ`` does not stop transmission. The phase accumulator
adds the new step from the edge after the one that applies the write, without
a clear or a jump of phase, so the carrier changes frequency with a continuous
phase. Writes of ``IRQ_EN`` and ``STATUS_CLR`` change the registers at the
edge that applies them, and ``irq`` follows one cycle later.

frame_sync
----------

``frame_sync`` is sampled on every rising edge of ``core_clk``. A pulse is a
run of high samples. A pulse of exactly one cycle marks the start of a
transmission frame, and a pulse of two or more cycles the start of a super
frame (transmission frame 0). The frame starts at the first high sample, and
its kind is known one cycle later. The timer leaves reset two cycles after
``rst_n`` rises and two cycles after a BIST run ends, and it sees a pulse
only if the first high sample comes at the second rising edge after that or
later. A pulse that is already high when the timer leaves reset is ignored.
A frame is 15 x 1280 x ``BB_PERIOD``
cycles, so the timer expects the next pulse that many cycles after the first
high sample of the last one, and a super-frame pulse every third frame.

====================================== ============================================================= =====================
pulse                                  outcome                                                       status
====================================== ============================================================= =====================
any, timer idle, ``TX_EN`` 0           ignored
frame pulse, timer idle, ``TX_EN`` 1   ignored
super-frame pulse, timer idle,         the timer starts at frame 0, symbol 0                         ALIGNED 1
``TX_EN`` 1
on time, of the kind due               nothing changes                                               ALIGNED 1
none when one is due                   the timer runs on                                             ALIGNED 0, SYNC_LOST
on time, of the other kind             the frame that starts is renamed to frame 0 for a super-frame  SF_MISMATCH
                                       pulse, frame 1 for a frame pulse, with no realignment
off schedule                           realignment at this pulse, see below                          SYNC_LOST, ALIGNED 1
====================================== ============================================================= =====================

A pulse is on time when its first high sample comes exactly 15 x 1280 x
``BB_PERIOD`` cycles after the first high sample of the pulse that last
started, realigned or renamed the timer, or a whole number of frames after it
when pulses were missing. A super-frame pulse off schedule realigns to frame 0.
A frame pulse off schedule realigns to the index of the frame whose start, by
the timer's own count, is nearest to it (the current frame in its first half,
the next one in its second half), and to frame 1 if that would be frame 0.

A realignment restarts the timer at symbol 0 of the new frame, two cycles
after the pulse's first high sample, drops the symbols in the IFFT, clears
the half-band filter, the CIC combs and integrators and the NCO phase
together, and sends 0 to the DAC until the first sample of the new frame. A
realignment that keeps the frame index keeps the FAC and SDC blocks in use
and opens no new slot for them. A pulse is taken with the value that
``TX_EN`` has in the cycle after its first high sample, when its kind is
known. A stop in that cycle (``TX_EN`` at 0, or a write of ``BB_PERIOD``
applied at the edge that begins it) takes precedence, and the pulse is
ignored.

The first baseband sample of symbol 0 enters the upconverter

   D = 2 x 1280 x ``BB_PERIOD`` + C

core cycles after the first high sample of the pulse that starts or realigns
the frame, and reaches the DAC pins at most 13 cycles later. C counts the two
cycles to the timer's first strobes, the 4-cycle IFFT unload delay and the
half-band filter. The half-band filter registers an output that uses a new
sample at the next ``bb_strobe``, so C holds one baseband period:
C = ``BB_PERIOD`` + 3. D is therefore the same in every frame at a given
rate, which is what single-frequency networks need. The cycle at which the
sample is first seen at the pins is given in :doc:`verification`.

DAC output
----------

``dac_data`` carries one 16-bit sample in every core cycle, with no gaps while
transmitting, in the format that ``OFFSET_BINARY`` selects. ``dac_clk`` is the
forwarded core clock and runs in every mode.

DAC data format
~~~~~~~~~~~~~~~

From release 1.1, CTRL bit 1 (``OFFSET_BINARY``) selects offset binary in
place of two's complement, which is the reset value and the only format of
release 1.0. In offset binary bit 15 of every word is inverted, so a sample v
is sent as v + 32768, and the zeros sent while the timer is idle, after a stop
and after a realignment appear as 0x8000 (mid-scale). The inversion lies ahead
of the DAC output registers. The latency from the upconverter input to
the pins (13 cycles at most) and the delay D from ``frame_sync`` to the first
sample are the same in both formats.

========================================== ======================= =======================
state                                      OFFSET_BINARY 0         OFFSET_BINARY 1
========================================== ======================= =======================
transmitting                               v                       v with bit 15 inverted
timer idle, after a stop, and from a       0x0000                  0x8000
realignment to the first sample of the
new frame
``rst_n`` asserted                         0x0000                  0x0000
BIST run, until the data path leaves       0x0000                  0x0000
reset two cycles after the run ends
========================================== ======================= =======================

The DAC output registers are held cleared during reset and BIST, and an
offset-binary DAC takes their 0x0000 as negative full scale. ``rst_n`` also
clears ``OFFSET_BINARY``, so after it CTRL reads 0 and the pins stay at 0x0000
until the host writes CTRL. The host must write
``OFFSET_BINARY`` before ``TX_EN`` or in the same write, and the transmitter
must be muted before a reset or a BIST run. A BIST run keeps
``OFFSET_BINARY``. ``strm_rst_n``, ``jtag_trst_n`` and ``spi_cs_n`` leave CTRL
and the pins as they are.

A write of ``OFFSET_BINARY`` is applied like any other register write, at the
third or fourth rising edge of ``core_clk`` after the write's 40th
``spi_sclk`` edge, and the pins follow one edge later. The sample launched at
the edge that applies the write keeps the old format, and every sample
launched from the next edge on has the new one. Counted from the 40th
``spi_sclk`` edge, the first sample in the new format is therefore launched at
the fourth or the fifth rising edge of ``core_clk``, and a testbench must
accept either.

JTAG TAP
--------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, which captures 0001. ``jtag_tck`` has a period of at least 100 ns
and is high for at least 40 ns and low for at least 50 ns. Test-Logic-Reset,
entered by five cycles with ``jtag_tms`` high or by ``jtag_trst_n``, selects
IDCODE. There is no boundary scan register.

============ ======= ==================================================================================
instruction  code    data register
============ ======= ==================================================================================
IDCODE       0x1     32 bits, captures 0x1B4E_0001
BIST_CTRL    0x8     8 bits: [0] RUN, [1] CHECK, [4:2] macro index, [7:5] 0; captures 0
BIST_STATUS  0x9     16 bits, read only: [0] DONE, [1] BUSY, [9:2] FAIL per macro, [15:10] 0
BYPASS       0xF     1 bit, captures 0; every other code also selects BYPASS
============ ======= ==================================================================================

Update-DR of BIST_CTRL with RUN at 1 starts a run through a toggle request into
``core_clk``, and RUN at 0 has no effect. A run tests the eight SRAMs one
after another with March C- in 102,400 core cycles. CHECK inverts the expected
data of the macro given by [4:2], so that a good collar of that macro must
report a fail. The FAIL bits are in ``bist_sel`` order (0 ``u_fifo_mem``, 1
``u_enc_mem0``, 2 ``u_enc_mem1``, 3 ``u_ci_mem0``, 4 ``u_ci_mem1``, 5 to 7
``u_fft_mem0`` to ``u_fft_mem2``).

A run clears DONE and FAIL as it starts and sets BUSY. BUSY falls and DONE
rises at least two core cycles after the last change of a FAIL bit, so a
capture that reads DONE at 1 reads the final FAIL bits. BIST_STATUS is
captured at Capture-DR from bits held in ``core_clk``. A bit that changes in
the capture window may be read with its old or new value. A RUN request while
BUSY is 1 is ignored, and so is one that reaches ``core_clk`` in the cycle in
which DONE rises. The CHECK and macro bits of an ignored request do not change
the run. ``jtag_trst_n`` neither stops a run nor cancels a request already
made at Update-DR, but it may clear that request's CHECK and macro bits
before they reach ``core_clk``. ``rst_n`` stops a run and clears
BIST_STATUS, and an Update-DR while ``rst_n`` is asserted makes no request.

Memory BIST against functional traffic
--------------------------------------

A BIST run holds the data path (``strm_if``, ``in_fifo``, ``mlc_enc``,
``cell_ilv``, ``frame_bld``, ``ifft``, ``hb_interp``, ``upconv``) and the
frame timer in reset from its start until two core cycles after it ends.
During that time ``strm_ready`` is low, ``dac_data`` is 0x0000 in both
formats, ``frame_sync`` is ignored, ALIGNED is 0 and ``FIFO_LEVEL`` is 0. A
byte transfer in progress on ``strm_clk`` when the run starts is lost with
the rest of the FIFO contents.
The register port keeps working, and the registers, ``UNDERRUN`` and the sticky
STATUS bits keep their values. After the run the data path is as after
``rst_n``: the FIFOs are empty, the stream side discards bytes up to the next
``strm_sof``, the interleaver's history reads as label 0, and transmission
resumes at the next super-frame pulse while ``TX_EN`` is 1. BIST cannot run in
test mode, where the SRAM wrappers hold their enables low.

Resets
------

================= ======================== ================================ ============================================ ============================================
reset             asserted, released       clears                           ports while asserted                         minimum length
================= ======================== ================================ ============================================ ============================================
``rst_n``         at once, through a       everything but the TAP           ``strm_ready`` 0, ``dac_data`` 0x0000,       4 ``core_clk`` cycles and 4 ``strm_clk``
                  synchronizer in                                           ``spi_miso`` 0, ``irq`` 0                    cycles
                  ``core_clk`` and one in
                  ``strm_clk``
``strm_rst_n``    at once, through a       ``strm_ready`` and the stream    ``strm_ready`` 0                             4 ``strm_clk`` cycles and 4 ``core_clk``
                  synchronizer in          side's byte state                                                             cycles
                  ``strm_clk``
``jtag_trst_n``   at once, at once         the TAP (Test-Logic-Reset,       ``jtag_tdo`` 0                               1 ``jtag_tck`` cycle (100 ns)
                                           IDCODE)
``spi_cs_n`` high at once, at once         the SPI shift state              ``spi_miso`` 0                               1 ``spi_sclk`` period (100 ns)
================= ======================== ================================ ============================================ ============================================

``spi_cs_n`` must be high across the release of ``rst_n`` and for at least 3
core cycles after it, since the SPI shift side is released by the core's
synchronized reset, and the first frame after that is taken in full.
``jtag_trst_n`` must rise while ``jtag_tms`` is high, so that the controller
stays in Test-Logic-Reset at the first ``jtag_tck`` edge.

No port accepts a transfer while the logic behind it is in reset. SPI frames
during ``rst_n`` have no effect. ``strm_ready`` rises at the third rising
``strm_clk`` edge after the release of ``rst_n`` or ``strm_rst_n``, or at the
fourth where the release falls too close to the first edge for the
synchronizer. A byte offered in the first cycle in which ``strm_ready`` is
high is transferred. The TAP is usable in the first ``jtag_tck`` cycle after
``jtag_trst_n`` rises.

``strm_rst_n`` alone keeps the crossing FIFO's pointers, which only ``rst_n``
clears. While the synchronized ``strm_rst_n`` is asserted the core side stops
reading. After it ends, the core side discards the entries written before the
reset and then every byte up to the next ``strm_sof``. The encoder discards
the incomplete block of each channel when the next ``strm_sof`` of that
channel arrives. No byte is therefore used twice, and no fragment joins
another block.

After ``rst_n`` the frame timer is idle until a super-frame pulse with
``TX_EN`` at 1, and a release before any of the three frames of a super frame
is followed by the same start. In test mode every synchronizer is bypassed and
every reset follows ``rst_n``.

Requests that meet
------------------

Two requests meet when they reach one register, port or unit in the same
core cycle, or while one of them is still crossing between clocks. The table
gives the outcome of every such case. Where the design gives no order, the
table says that the order is free, and a testbench must accept either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - resource
     - requests
     - outcome
   * - STATUS bits 5:1
     - STATUS_CLR write and a set of the same bit in one cycle
     - The set wins, and the bit stays 1.
   * - STATUS bits 5:1
     - two or more bits set in one cycle
     - Every one of them is set.
   * - ``irq``
     - a set, a STATUS_CLR write and an IRQ_EN write, in any combination in
       one cycle
     - ``irq`` follows the new STATUS and IRQ_EN values one cycle after they
       change.
   * - UNDERRUN
     - write and a missed sample in one cycle
     - The count reads 1 after that cycle.
   * - UNDERRUN
     - a missed sample in the cycle after a write is applied
     - The count reads 1, whatever its value before the write, including
       0xFFFF in bits 15:0 and a saturated count.
   * - UNDERRUN and every other register
     - SPI read sampled in a cycle in which the register changes
     - The read returns the value before the change, and the next read sees
       the change. No register clears on a read.
   * - TX_MODE
     - write applied at the edge that ends an ``sf_start`` cycle while
       transmitting
     - The active copy keeps its value, and the written value becomes active
       at the next ``sf_start``.
   * - TX_MODE
     - write applied at the edge at which the timer starts
     - The written value is active from the start.
   * - TX_MODE
     - write while a block is being coded
     - The block keeps the mode that was active at its first byte. At its
       slot it is late if that differs from the mode then active.
   * - NCO_FREQ
     - write while transmitting
     - Transmission goes on. The accumulator adds the new step from the edge
       after the one that applies the write, with a continuous phase.
   * - CTRL, DAC output
     - ``OFFSET_BINARY`` write while transmitting
     - Transmission goes on. Samples launched up to the edge that applies the
       write keep the old format, and those from the next edge on have the
       new one. No sample is dropped, repeated or delayed.
   * - CTRL, DAC output
     - write that changes ``OFFSET_BINARY`` and clears ``TX_EN`` while
       transmitting
     - Both take effect. The format changes at the edge after the one that
       applies the write, and the pins show the idle code of the new format
       from the second edge after the one that applies it.
   * - CTRL, BB_PERIOD
     - ``BB_PERIOD`` write or ``TX_EN`` clear while transmitting
     - Transmission stops at once and resumes at the next super-frame pulse
       with ``TX_EN`` at 1.
   * - CTRL, BB_PERIOD, ``frame_sync``
     - a stop (``TX_EN`` at 0, or a ``BB_PERIOD`` write applied at the edge
       before) in the cycle after a pulse's first high sample
     - The stop wins, and the pulse is ignored.
   * - CTRL, ``frame_sync``
     - ``TX_EN`` write and a pulse close together
     - The pulse counts if ``TX_EN`` is 1 in the cycle after its first high
       sample.
   * - every register
     - write during a BIST run
     - The write is applied. The timer is idle, so the active TX_MODE follows
       at once, and a ``BB_PERIOD`` write or a ``TX_EN`` clear has no further
       effect.
   * - CTRL, DAC output
     - BIST run started while ``OFFSET_BINARY`` is 1, or ``OFFSET_BINARY``
       written during a run
     - The write is applied and reads back at once. The pins show 0x0000
       until the data path leaves reset, then the idle code of the format that
       CTRL holds.
   * - SPI port
     - ``spi_cs_n`` rises after the 40th edge of a write, before the write is
       applied
     - The write is applied.
   * - SPI port
     - ``rst_n`` during a frame, or between the 40th edge of a write and the
       cycle that applies it
     - The frame has no effect, and every register takes its reset value.
   * - SPI port
     - frame during a BIST run
     - The frame is served. STATUS reads ALIGNED and FIFO_LEVEL as 0, and the
       held data path sets no sticky bit.
   * - BIST controller
     - RUN request while BUSY is 1, or reaching ``core_clk`` in the cycle in
       which DONE rises
     - The request is ignored, and its CHECK and macro bits do not change the
       run.
   * - BIST controller
     - Update-DR with RUN at 1 while ``rst_n`` is asserted
     - No request is made. The core reset ends two core cycles after
       ``rst_n`` rises, and an Update-DR at that moment may or may not make a
       request (the order is free).
   * - BIST controller
     - ``jtag_trst_n`` after Update-DR, while the request crosses to
       ``core_clk``
     - The run starts. Its CHECK and macro bits are those of the request or
       0, because ``jtag_trst_n`` clears the held bits, and the order is free.
   * - BIST controller
     - ``jtag_trst_n`` during a run
     - The run continues. Its status is read after the TAP leaves reset.
   * - BIST controller
     - ``rst_n`` during a run
     - The run stops, and BIST_STATUS reads 0.
   * - BIST_STATUS
     - Capture-DR while a bit changes in ``core_clk``
     - Each bit is read with its old or its new value. A capture that reads
       DONE at 1 reads the final FAIL bits.
   * - data path
     - BIST start during stream traffic, a transform or transmission
     - The data path and the frame timer are held in reset from the start
       until two cycles after the run ends. The FIFO contents and a byte
       crossing from ``strm_clk`` are lost, ``dac_data`` is 0x0000, and
       transmission resumes at the next super-frame pulse with ``TX_EN`` at 1.
   * - ``frame_sync``
     - pulse during a BIST run, or first sampled high less than two edges
       after the timer leaves reset
     - The pulse is ignored.
   * - crossing FIFO
     - byte offered, ``strm_sof`` or not, while the crossing FIFO is full,
       also because the input FIFO is full
     - ``strm_ready`` is low and the byte waits at the port. It is
       transferred in the first cycle with ``strm_ready`` high, and no byte is
       lost or reordered.
   * - stream side
     - ``strm_rst_n`` asserted and a byte offered at the next rising
       ``strm_clk`` edge
     - The byte is not transferred. Where the assertion and the edge
       coincide, the order is free.
   * - crossing FIFO
     - ``strm_rst_n`` while a block crosses to ``core_clk``
     - The bytes written before the reset are discarded with the rest of the
       block, and the next block opened by ``strm_sof`` is used.
   * - crossing FIFO
     - ``rst_n`` while bytes cross to ``core_clk``
     - The bytes are lost with the FIFO contents. After the release no byte is
       used before the next ``strm_sof``.
   * - encoder block
     - block completed in the cycle of its slot
     - The block is late.
   * - encoder block
     - first byte of a block reaching the encoder in the cycle of a slot that
       finds the previous block of its channel late
     - The new block is discarded with the late one, and the channel waits
       for the next ``strm_sof``.
   * - frame timer
     - pulse close to the timer's own frame start
     - As in the table of pulses under frame_sync.
