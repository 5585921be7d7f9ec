Integration
===========

Barberry-EXC sits between the content server and a 16-bit DAC of a DRM
transmitter. It needs the transmitter's 86.4 MHz clock, the frame pulses of
its timing unit, the multiplex stream of the content server, and a host on
SPI that sets the mode and carrier. Port timing, registers and protocols are
given in :doc:`interface`.

Clocks
------

``core_clk`` is 86.4 MHz from the transmitter's GPS-locked synthesizer,
which makes the baseband rate exactly 48 kHz in service. ``strm_clk`` (up to
25 MHz), ``spi_sclk`` and ``jtag_tck`` (up to 10 MHz) are free-running or
gated as the sources like, with no phase relation to ``core_clk``.
``spi_sclk`` may stop between SPI frames, and must be low while ``spi_cs_n``
changes.

DAC
---

The DAC samples ``dac_data`` on the rising edge of ``dac_clk``, the forwarded
core clock. At the chip pins the data changes between 0 and 4.05 ns after
``dac_clk`` rises and is then stable for at least 7.52 ns before the next
rising edge. The DAC's setup time and the board skew between ``dac_clk`` and
the data lines must fit in 7.52 ns. Because the data may change as early as
the clock edge itself, the DAC's hold time must be covered on the board, by
routing ``dac_clk`` to the DAC no later than the data lines less that hold
time. Each pin is specified into 8 pF. The data are two's complement, and the
bus is 0 whenever the chip is not transmitting.

frame_sync
----------

``frame_sync`` comes from the transmitter's timing unit, synchronous to
``core_clk``. At the chip pins it may change from 2.0 ns after a rising edge
of ``core_clk`` and must be stable from 5.787 ns (50% of the period) after it
until 2.0 ns after the next rising edge, at both process corners. The 2.0 ns
hold at the pins covers the core clock's insertion delay. A pulse of one core cycle marks a transmission frame
(every 400 ms in service), and a pulse of two or more cycles marks a super
frame (every third frame). Frame pulses may be omitted, and the chip then
runs on from its own count.

The first baseband sample of symbol 0 reaches the upconverter
2 x 1280 x ``BB_PERIOD`` + C core cycles after the first high sample of the
pulse, and the DAC pins a fixed number of cycles later (see
:doc:`verification` for both figures). The delay is the same in every frame,
which single-frequency networks need. It is 53.33 ms plus C core cycles in
service. The DAC and the analogue chain add their own fixed delay.

Power-up and reset
------------------

#. Hold ``rst_n`` and ``jtag_trst_n`` low and ``spi_cs_n`` high, with
   ``test_mode`` tied low on the board.
#. Start ``core_clk`` and ``strm_clk``, and keep ``rst_n`` low for at least 4
   cycles of each after both run.
#. Release ``rst_n`` with ``spi_cs_n`` still high for at least 3 more core
   cycles, and release ``jtag_trst_n`` while ``jtag_tms`` is high.
#. Over SPI, write TX_MODE, NCO_FREQ and IRQ_EN, keep BB_PERIOD at 1800, then
   set TX_EN. TX_MODE must be written before the content server sends its
   first block.
#. Let the content server send the first super frame's SDC, FAC and MSC blocks.
#. Start the frame pulses. Transmission begins on the first super-frame pulse.

``strm_rst_n`` resets the stream side alone, for example when the content
server restarts. It must be held for at least 4 ``strm_clk`` cycles and 4
core cycles. The server must resume with a block opened by ``strm_sof``. The
blocks cut by the reset are discarded and replaced by zeros in their slots if
they are not sent again in time.

Content server
--------------

The server sends one FAC block of 9 bytes per transmission frame, one SDC
block per super frame and one MSC block per multiplex frame, each opened by
``strm_sof`` and tagged with its channel. The chip holds one block of each
channel ahead of its slot, so the server leads the air signal by one frame.
Blocks must be sent in the order in which their slots begin. Where slots
begin together, at the start of a super frame, the order is SDC, FAC, MSC. A
block
that is not complete when its slot begins is sent as zeros, and LATE_FRAME is
set. The block lengths for each mode are listed in the encoder chapter.

A change of TX_MODE during transmission takes effect at the next super frame.
The blocks already coded in the old mode are then sent as zeros, so the change
costs the first multiplex frame and the SDC block of that super frame.

Memory BIST
-----------

BIST is run from the TAP and interrupts transmission for about 1.2 ms. Load
instruction 0x8 (BIST_CTRL) and shift in RUN = 1, then load 0x9
(BIST_STATUS) and poll until DONE is 1. A good chip reads FAIL = 0. A second
run with CHECK = 1 and a macro index must report a fail on that macro alone,
which shows that its collar compares. During a run the data path is held in
reset, ``strm_ready`` is low and ``dac_data`` is 0. After it, the stream must
restart with a block opened by ``strm_sof``, and transmission resumes at the
next super-frame pulse. The register settings are kept.
