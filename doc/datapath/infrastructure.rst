Clocks, resets, control and test units
======================================

These units carry no signal processing. They generate the group clocks and
resets, cross the stream, SPI and JTAG interfaces into ``core_clk``, hold the
registers, time the frame and test the memories. Cycle numbers below count
rising edges of ``core_clk``; "cycle n" is the period that follows edge n.
Every unit is checked by a self-checking SystemVerilog testbench in
``tests/units/<unit>/`` (see Verification).

Cell wrappers
-------------

``sram_1024x32``, ``sram_1024x64`` and ``sram_2048x64`` instantiate the macro as
``u_macro`` with ``A_CLK`` and ``A_BIST_CLK`` both on ``clk`` and ``A_DLY`` tied
to 1. ``test_mode`` forces ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low. The
macro output goes straight into one register (``dout_q``), which drives both
``dout`` and ``bist_dout``, so read data appear in cycle t+2 for an access in
cycle t. ``bist_addr`` is 11 bits and ``bist_din`` and ``bist_bm`` are 64 bits on
every wrapper; the narrower macros take the low bits. ``dout_q`` has no reset.

The other wrappers have these ports:

============ ============================== ============================================
module       ports                          cell or behaviour
============ ============================== ============================================
clk_gate     en, test_en, clk, gclk         ``sg13g2_slgcp_1`` (GATE, SCE, CLK, GCLK)
clk_mux      clk0, clk1, sel, clk_out       ``sg13g2_mux2_2``, ``clk1`` when ``sel`` is 1
sync_2ff     clk, rst_n, d, q (WIDTH)       two flops per bit, reset to 0
rst_sync     clk, rst_n, test_mode,         asserts with ``rst_n``, releases on the second
             rst_sync_n                     ``clk`` edge after it, equals ``rst_n`` in test mode
============ ============================== ============================================

Clocks and resets (clkrst)
--------------------------

Four ``clk_gate`` instances on the ungated ``core_clk`` drive ``gclk[3:0]``. A
gate is open when ``test_en`` is high, which is the case whenever
``test_mode & scan_en`` is low, so in function, capture and BIST modes every
group receives every ``core_clk`` pulse.

In shift mode (``test_mode`` and ``scan_en`` high) a 2-bit stagger counter on the
ungated clock counts up by one a cycle. It is held at 0 outside shift mode and
reset by the raw ``rst_n``. Group g is enabled while the counter equals g - 1
(mod 4). Because the gate latches its enable during the low phase, the pulse of
group g is the one that starts at the edge where the counter becomes g, so each
group sees one pulse every fourth edge and the groups follow each other one
core period apart (``shift_clk0`` to ``shift_clk3`` at 21.6 MHz). The first edge
after ``scan_en`` rises pulses group 1, then groups 2, 3, 0. The counter and the
TAP are the only registers outside the scan chains.

=============== ================================================================
output          source
=============== ================================================================
grst_n[g]       ``rst_sync`` of ``rst_n`` on ``gclk[g]``
strm_clk_int    ``clk_mux``, ``strm_clk`` in function and ``gclk[STRM_GROUP]``
                (default 0) in test mode
spi_sclk_int    ``clk_mux``, ``spi_sclk`` in function and ``gclk[SPI_GROUP]``
                (default 3) in test mode
strm_ptr_rst_n  ``rst_sync`` of ``rst_n & ~func_hold`` on ``strm_clk_int``, for
                the FIFO pointers and entries
strm_byte_rst_n ``rst_sync`` of ``rst_n & ~func_hold & strm_rst_n`` on
                ``strm_clk_int``
strm_rst_core_n ``sync_2ff`` of ``strm_rst_n | test_mode`` on
                ``gclk[STRM_GROUP]``, reset by ``grst_n[STRM_GROUP]``
=============== ================================================================

``func_hold`` (from ``mbist``) and ``strm_rst_n`` are masked by ``test_mode``.
A BIST run resets the core side of ``strm_if`` through ``func_hold``, so
``clkrst`` resets its stream side with it. Both FIFO pointers are then 0 when
the run ends, and ``strm_ready`` is low from the edge at which ``func_hold``
rises until the second ``strm_clk`` edge after it falls.

``strm_rst_core_n`` is a level for the core side of ``strm_if``, synchronous in
both directions. It reads 0 (stream in reset) for two cycles after the core
reset is released. The units of group g must sit in the scan group of the test
clock they receive, so ``strm_if`` belongs to group ``STRM_GROUP`` and
``spi_regs`` to ``SPI_GROUP``.

SPI register port (spi_regs)
----------------------------

The register map and frame format are those of the interface specification.
The shift register runs on ``spi_sclk_int``. There is no reset synchronizer on
``spi_sclk``, because the clock stops between frames, so ``spi_cs_n`` must be
high across the release of ``rst_n``.

A frame flag (``frame_open``) is held in reset while ``spi_cs_n`` is high or
the core reset is low (in test mode by ``rst_n`` alone), and is set by every
rising edge. A bit counter counts rising edges of ``spi_sclk``. It restarts at
the first rising edge of a frame, where the flag is still low, and is
otherwise cleared only by the core reset. The read flag is cleared at that
first edge as well. The shift state is therefore correct from any start state
once the core reset has asserted, whether or not ``spi_cs_n`` has changed
since. At rising edge 8 the address
is loaded into a holding register and, for a read, the read request toggles. At
rising edge 40 of a write frame the data word is loaded into a second holding
register and the write request toggles. The holding registers and toggles are
reset by the core reset only, and stay unchanged until the next frame, so the
core reads them as stable data. A frame that ends before edge 8 (read) or edge
40 (write) makes no request.

In ``core_clk`` both toggles pass a ``sync_2ff`` and an edge detector. A write
takes effect at the third ``core_clk`` edge after the toggle, less than three
core periods (34.7 ns) after edge 40. A read loads the addressed value into
``rd_hold`` and toggles the acknowledge at the same edge, less than 34.7 ns
after edge 8. The acknowledge passes a ``sync_2ff`` on rising ``spi_sclk`` edges. At
the falling edge after rising edge 16, ``rd_hold`` is loaded into the output
shift register if the acknowledge matches the request (it always does at
10 MHz, with seven periods to spare), else zero is loaded. The output register
shifts on falling edges, is cleared while ``spi_cs_n`` is high and at every
falling edge while the read flag is low, and ``spi_miso`` is its top bit ANDed
with the read flag. ``spi_miso`` is therefore low while ``spi_cs_n`` is high,
during the command and the dummy byte, in write frames and after the 32 data
bits. A read returns the register value at that third edge, not at
the start of the frame.

TX_MODE has a written copy (read back) and an active copy that drives the
``cfg_*`` mode outputs. Both reset to 0x66. The active copy is loaded at every
edge that ends a cycle with ``tx_active`` low, from the value the written copy
takes at that edge. While the frame timer is idle the mode outputs therefore
change in the same cycle as the register, also for a write applied at the
edge where the timer starts. While ``tx_active`` is high the active copy is
loaded only at the edge that ends an ``sf_start`` cycle, from the value the
written copy holds in that cycle, so a write applied at that edge waits for
the next ``sf_start``. After a stop the active copy takes the written value one
cycle after ``tx_active`` falls. The outputs fold the reserved codes: OCC 6 and 7 give 5, MSC_QAM 3 gives 2, and PROT
2 and 3 give 1 unless MSC_QAM selects 64-QAM. A write to BB_PERIOD pulses
``cfg_restart`` for one cycle in the cycle after the register changes.

STATUS bits 5 to 1 are sticky, set by ``st_sync_lost``, ``st_late_frame``,
``st_underrun``, ``st_sf_mismatch`` and ``st_fifo_overflow``. A set in the same
cycle as a STATUS_CLR write wins. ``irq`` is a register, high one cycle after a
sticky bit and its enable are both set. The UNDERRUN counter saturates at
0xFFFF_FFFF and is split into two 16-bit halves with a registered all-ones
flag for the low half, which is exact because ``st_underrun`` pulses are at
least two cycles apart. A write to UNDERRUN in the same cycle as a pulse leaves
1.

Ports beyond the unit interfaces: ``test_mode``, ``sf_start``, ``tx_active``
(from ``frame_tmr``), ``st_sf_mismatch`` and ``st_fifo_overflow`` (pulses)
and ``cfg_restart``.

JTAG TAP (jtag_tap)
-------------------

The TAP is the IEEE 1149.1 state machine on ``jtag_tck``, reset asynchronously
by ``jtag_trst_n`` and through Test-Logic-Reset, with the 4-bit instruction
register of the interface specification (capture value 0001, IDCODE after
reset). One 32-bit shift register serves every data register and is entered at
the selected length (IDCODE 32, BIST_CTRL 8, BIST_STATUS 16, BYPASS 1, captured
as 0). ``jtag_tdo`` is a falling-edge register, low outside Shift-IR and
Shift-DR.

BIST_CTRL captures 0. Update-DR of BIST_CTRL with RUN = 1 stores bits 4 to 1
and toggles the start request. The toggle is reset by the core reset, not by ``jtag_trst_n``, because
a TAP reset that flipped it would start a run. In ``core_clk`` the toggle passes
a ``sync_2ff`` and an edge detector, then ``bist_start`` pulses for one cycle
with ``bist_check`` and ``bist_macro`` taken from the stored bits. The status
(DONE, BUSY, FAIL[7:0]) passes a ``sync_2ff`` on ``jtag_tck`` and is captured at
Capture-DR. The two TCK edges that lead from Run-Test/Idle or Update-DR into
Capture-DR refresh it. The TAP is clocked by ``jtag_tck`` in every mode and is
outside the scan chains.

Memory BIST (mbist, mbist_collar)
---------------------------------

The controller tests one macro at a time in ``bist_sel`` order with March C-,
(w0 up), (r0 w1 up), (r1 w0 up), (r0 w1 down), (r1 w0 down), (r0 up), one
operation a cycle, 10 operations a word. Macros 3 and 4 (``u_ci_mem0/1``) are
2048 words deep, the others 1024. The backgrounds are solid, so the controller
needs no width: ``bist_din`` carries all zeros or all ones, and during a read it
carries the expected value, inverted when CHECK is set and the macro is
``check_macro``. The bus is registered. ``bist_men`` is common and each owner
qualifies it with its ``bist_sel`` bit. ``check`` and ``check_macro`` are
stored when a start is accepted and held for the run, so a request that is
ignored while busy cannot change the expected data.

The collar delays ``bist_sel & bist_men & bist_ren`` and ``bist_din[0]`` by two
cycles, compares the wrapper's ``bist_dout`` with the expected value in the
cycle the data appear, and keeps a sticky fail bit. Every collar register
clears while ``bist_en`` is low, so the collar needs no reset port and is not
cleared by ``func_hold``.

With edge s the one at which ``start`` is sampled high:

===================== =============================================================
cycle                 event
===================== =============================================================
s                     ``func_hold``, ``busy`` high, ``done`` low
s + 2                 ``fail`` cleared
s + 4                 ``bist_en`` high, after four cycles with the held units' ``A_MEN`` low
s + 7                 first operation (two idle cycles after ``bist_en`` rose)
s + 102,406           last operation (102,400 operations in all)
s + 102,409           last update of a collar's fail bit
s + 102,410           ``bist_en`` low, ``fail[7:0]`` loaded from the collars
s + 102,412           ``func_hold`` and ``busy`` low, ``done`` high
===================== =============================================================

``fail`` changes only at s + 2 and s + 102,410, two cycles after ``done``
falls and two cycles before it rises. The TAP passes each status bit through
its own synchronizer on ``jtag_tck``, and a ``jtag_tck`` edge that sees
``done`` high comes at least 23 ns after ``fail`` settled, so a capture that
reads DONE at 1 reads the final FAIL bits. A start is taken only in the idle
state: starts sampled at edges s + 1 to s + 102,412, including the edge at
which ``done`` rises, are ignored, and the first accepted start is at
s + 102,413. ``fail`` and ``done`` hold until the next accepted start.

Frame timer (frame_tmr)
-----------------------

``frame_sync`` is registered on ``core_clk``. Cycle 0 below is the cycle after
the first edge that samples it high. The samples reset to high, so a pulse is
seen only if its first high sample comes at the second edge after the reset
ends or later. A pulse that began during a BIST hold (``func_hold`` resets the
timer) and is still high when the hold ends is therefore ignored. The kind of the pulse is known in cycle 1
(high again: super frame, else frame), and every strobe of the frame it opens
is high in cycle 2. With P = ``BB_PERIOD`` and F = 15 x 1280 x P:

===================== ===========================================================
signal                cycles (k = 0, 1, 2, ...)
===================== ===========================================================
bb_strobe             2 + kP
hb_strobe             2 + kP/2
sym_strobe            2 + 1280kP, ``sym_index`` changes with it
frame_start           2 + kF, at k = 0 only after a start or a change of frame index
sf_start              with ``frame_start`` when ``frame_index`` becomes 0
realign               2, after a start or realignment only
next expected pulse   first high sample at F, its frame strobes at F + 2
===================== ===========================================================

While idle (after reset, after ``cfg_restart`` and while ``cfg_tx_en`` is 0)
``tx_active`` is low and no strobe is made. ``cfg_restart`` or a low
``cfg_tx_en`` in cycle 1 of a pulse, or in any cycle while running, stops the
timer at the next edge. With ``cfg_tx_en`` high the first super-frame pulse
starts it at frame 0, and frame pulses before it are ignored.

A running timer judges each pulse in cycle 1 of the pulse. Its position p
there counts cycles from the current frame's ``frame_start`` (p = 0 in that
cycle), so a pulse exactly on time is judged at p = F - 1, the last cycle of
the frame. The pulse is then:

* On time (p = F - 1): the timer runs on and ALIGNED is set. If the kind
  differs from the next frame index (a super frame opens frame 0),
  ``frame_index`` follows the pulse and ``st_sf_mismatch`` pulses with
  ``frame_start``. A frame pulse never selects frame 0, so a frame pulse where
  frame 0 was due gives frame 1.
* Off schedule (any other p): the timer realigns. Every counter restarts at
  symbol 0 with ``bb_strobe``, ``hb_strobe``, ``sym_strobe``, ``realign`` and
  ``st_sync_lost`` in cycle 2 of the pulse, and ALIGNED is set. A super-frame
  pulse selects frame 0. A frame pulse selects the current frame for
  p < F/2 (before symbol 7, sample 640), the next one for p >= F/2, and
  frame 1 where that would be frame 0. Counted by the first high sample, a
  pulse up to F/2 cycles after the current frame's on-time position keeps
  that frame, so an exact tie keeps the current frame.
  ``frame_start`` is raised in cycle 2 only when the selected index differs
  from ``frame_index`` in cycle 1, and ``sf_start`` with it when the index is
  0. A realignment that keeps the index therefore opens no new FAC or SDC
  slot.

Missing pulses are found at the frame boundary: when no pulse is judged at
p = F - 1, the timer runs on, ALIGNED falls and ``st_sync_lost`` pulses with
the next ``frame_start``. A pulse that comes late is therefore counted twice,
once as missing and once off schedule. ALIGNED is low from that
``frame_start`` until the realignment, one cycle for a pulse one cycle late,
and high again after it. The cases around a
frame start, for the frame X that starts by the timer's count, are:

================= ============== ====================== ==============================================
first high sample p              frame pulse selects    ``frame_start`` (pulse cycles)
================= ============== ====================== ==============================================
1 cycle early     F - 2 of X - 1 X (1 if X is 0)        2, if the index differs from X - 1
on time           F - 1 of X - 1 X                      2, the frame start of X
1 cycle late      0 of X         X (1 if X is 0)        1 (frame X by the count), and 2 only for X = 0
2 cycles late     1 of X         X (1 if X is 0)        0 (frame X by the count), and 2 only for X = 0
F/2 late          F/2 - 1 of X   X (1 if X is 0)        2, only for X = 0
F/2 + 1 late      F/2 of X       X + 1 (1 if that is 0) 2
================= ============== ====================== ==============================================

A super-frame pulse selects frame 0 in every row, and raises ``frame_start``
and ``sf_start`` in cycle 2 unless the frame in cycle 1 is already 0. A
super-frame pulse one cycle early at the end of frame 0, for example, restarts
frame 0 without either strobe. Note that a frame pulse one or two cycles late
into frame 0 gives two frame starts one or two cycles apart (frame 0 by the
count, with ``sf_start``, then frame 1), because only a super-frame pulse may
open frame 0.

``tx_active`` is high while the timer runs, also after a missing pulse.
``st_aligned`` is high while it runs aligned.

Stream interface (strm_if)
--------------------------

On the stream side a byte is taken at each rising edge of ``strm_clk_int`` with
``strm_valid`` and ``strm_ready`` high. Bytes of channel 3 are taken and
dropped. Other bytes are written as {sof, chan, byte} into an 8-entry FIFO
whose 4-bit write pointer crosses in Gray code through a ``sync_2ff`` into
``core_clk``, and whose read pointer crosses back the same way.
``strm_ready`` is a register, high when the FIFO is not full after the current
write, so a byte is never offered into a full FIFO.

The core side reads at most one entry a cycle and packs bytes of one channel
into words (format in Unit interfaces). A word is closed when it holds three
bytes, when the next byte has another channel or a sof, or when no byte has
been taken for 16 cycles. In the last case ``word_valid`` rises 17 edges after
the edge that took its last byte. After ``rst_n`` the core side drops bytes up
to the first sof.

The pointers and entries are cleared by ``rst_n`` (through
``strm_ptr_rst_n``) only. ``strm_rst_n`` clears ``strm_ready`` at once. While
``strm_rst_core_n`` is low the core side reads nothing and drops its partly
packed word. A word already offered on ``word_valid`` is kept. In the cycle
after ``strm_rst_core_n`` returns high the core side records the synchronized
write pointer, discards every entry up to it (bytes written before the reset)
and then drops bytes up to the next sof. No post-reset byte can be among the
discarded entries, because the first write after the release comes at the
fourth ``strm_clk`` edge at the earliest (over 120 ns at 25 MHz), while the core
side records the pointer at the third core edge (under 35 ns). Writes made
before the reset have reached the core side by then, because the reset lasts
at least four ``strm_clk`` cycles. ``strm_rst_n``
must last at least four ``strm_clk`` and four core cycles.

In_fifo
-------

``in_fifo`` holds up to 1024 words in ``u_fifo_mem`` (``sram_1024x32``). A write
is accepted when ``wr_valid`` and ``wr_ready`` are high. ``wr_ready`` is a
register, low in reset and when the FIFO holds 1024 words. Reads of the macro
are issued only in cycles without a write, and fill a 4-entry prefetch buffer
(counting reads still in the macro), which covers the three cycles from read to
pop, so ``rd_valid``/``rd_data`` behave as a first-word-fall-through FIFO that
delivers one word a cycle while no writes arrive. A word written into an empty
FIFO in cycle w is offered on ``rd_valid`` in cycle w + 4. ``level`` counts every
word written and not yet popped, including the prefetched ones.

``overflow`` is defined as a write while the FIFO holds 1024 words. The
handshake prevents it, so it never pulses, and the STATUS bit is kept for the
register map. The BIST bus is passed to the wrapper with ``bist_men`` qualified
by ``bist_sel[0]``, and ``bist_dout`` goes to the ``mbist_collar`` of macro 0,
which sits in ``exc_core`` beside the collars of the other macros.

Resets
------

============ ============================================ ==================================
reset        clears                                       minimum length
============ ============================================ ==================================
rst_n        every register but the TAP                   4 core and 4 ``strm_clk`` cycles
strm_rst_n   ``strm_ready``, core-side packing            4 ``strm_clk`` and 4 core cycles
jtag_trst_n  the TAP except the start toggle              1 ``jtag_tck`` cycle
spi_cs_n     SPI frame flag and output register           1 ``spi_sclk`` period
func_hold    functional units during BIST (in exc_core)   set and released by ``mbist``
             and the stream side (in clkrst)
============ ============================================ ==================================

No port of these units accepts a transfer while its logic is in reset:
``strm_ready``, ``wr_ready`` and ``word_valid`` are registers cleared by their
resets (``strm_ready`` also by ``func_hold``), and the SPI frame flag is held
in reset with ``spi_cs_n``.

Size
----

Flip-flops and cells after ``synth -flatten`` in Yosys (generic cells, before
technology mapping), per unit alone, in the run recorded with commit cf0c63c:

============ ========== ===================================================
unit         flip-flops cells
============ ========== ===================================================
clkrst       16         39, with four clock gates and two clock muxes
spi_regs     261        790
jtag_tap     90         218
mbist        65         293
mbist_collar 5          149 (64 bits)
frame_tmr    41         251
strm_if      190        515
in_fifo      203        495, with the macro
============ ========== ===================================================

Verification
------------

Each ``tests/units/<unit>/run.sh`` builds its testbench with Icarus Verilog
(``frame_tmr`` with Verilator, for speed), prints ``N passed, N failed`` and
exits non-zero on a failure. The check counts below are those recorded with
commit cf0c63c (``in_fifo`` with commit 92c63ac). The clock gates and muxes use the PDK cell models,
the SRAMs the PDK behavioural models with ``FUNCTIONAL`` defined.
``tests/units/pdk_models.vlt`` keeps Verilator lint on the PDK models quiet.

========= ====== =================================================================
unit      checks what is checked
========= ====== =================================================================
clkrst    69     edge counts per group in function, capture and shift; in shift
                 each pulse of group g at counter value g, full high phase, four
                 periods between pulses, g+1 one period after g; reset assertion
                 and release on two edges; ``func_hold`` clears both stream
                 resets at once and releases them on the second ``strm_clk``
                 edge; test-mode bypass; clock mux selection
spi_regs  67     a write in the first frame after ``rst_n``; reset values; masks;
                 unknown addresses; 128 back-to-back reads at 10 MHz over 64 phase
                 steps of ``core_clk``; active TX_MODE against its rule in every
                 cycle: in the write's cycle while idle, at ``sf_start`` while
                 running, a write in the ``sf_start`` cycle, a stop; code folding;
                 sticky bits, set against clear, ``irq``; UNDERRUN count, carry
                 and saturation; frames cut after 7, 12, 20, 30 and 39 bits;
                 ``rst_n`` in mid-frame; a read and a write after a 4-cycle
                 ``rst_n`` from random shift state with ``spi_cs_n`` high
                 throughout; ``spi_miso`` low outside data
jtag_tap  18     IDCODE after ``jtag_trst_n`` and after TMS reset; IR capture;
                 BYPASS and unknown codes; RUN 0 and 1; BIST_CTRL captures 0
                 after a write and after a run request; one start per request;
                 no start from ``jtag_trst_n``; BIST_STATUS; ``jtag_tdo`` only on
                 falling edges and low outside shift
mbist     23     eight wrappers with collars and random functional traffic: clean
                 run of 102,413 cycles, 10 operations per word; starts at s + 1,
                 s + 5, s + 50,000, s + 102,408 and s + 102,412 ignored; a CHECK
                 request on macro 2 while busy leaves the run clean; ``fail``
                 never changes within two cycles of a ``done`` edge or while
                 ``done`` is high, checked every cycle; CHECK fails only
                 the selected collar (macros 0, 3, 7); a flipped bit in
                 ``u_fft_mem0`` is found; ``A_BIST_EN`` changes only after two
                 idle cycles; no functional access while held; one macro at a
                 time; release two cycles after ``A_BIST_EN`` falls; test mode
frame_tmr 24     every output compared each cycle with a reference timer over
                 44 frames at BB_PERIOD 32; on-time, missing and mismatched
                 pulses; frame and super-frame pulses 1 cycle early, 1 and
                 2 cycles late, F/2 and F/2 + 1 late around each of the three
                 frames (30 cases, each with its index and its ``frame_start``,
                 ``sf_start`` and ``st_sync_lost`` counts); stop by BB_PERIOD
                 write and TX_EN; a super-frame pulse high across the end of
                 reset ignored and the next one taken
strm_if   26     idle close after 17 edges; 3,000 stream cycles with backpressure
                 and no loss; ``strm_rst_n`` at each of the 16 write pointer values
                 with no byte repeated or invented and drops only around a reset;
                 ``rst_n`` in mid-traffic
in_fifo   16     20,000 cycles of random traffic against a queue; fill to 1024;
                 one word a cycle; level every cycle; ``rst_n`` in mid-traffic;
                 collar pass and fail; test mode
========= ====== =================================================================
