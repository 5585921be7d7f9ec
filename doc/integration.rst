Integration
===========

Barberry-EXC sits between the content server and a 16-bit DAC of a DRM
transmitter. It needs the transmitter's 86.4 MHz clock, the frame pulses of
its timing unit, the multiplex stream of the content server, and a host on
SPI that sets the mode and carrier. Port timing, registers and protocols are
given in :doc:`interface`, and every pad with its bond-pad position in
:doc:`pinout`.

Unless a figure names another run, the figures of this chapter come from
``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
fa7c56a, whose flow ran from an empty build folder (``runs/release-1.0.rst``).
Its final database equals that of the release run of commit 23f9a7e
(``runs/fourth-pass.rst``) byte for byte.

Die and supplies
----------------

The die is 3250 x 3250 um with the kit's seal ring and a ring of 72
``sg13g2_io`` pads, 46 signal pads and 26 supply pads. The bond pads are
70 x 70 um on TopMetal2. The core runs from VDD and the pad ring from IOVDD.

========= ======= ================ ==== ===== ==== ===== =====
rail      nominal corners timed    west north east south total
========= ======= ================ ==== ===== ==== ===== =====
VDD       1.2 V   1.08 to 1.32 V   2    1     2    1     6
VSS       0 V                      2    1     2    1     6
IOVDD     3.3 V   3.0 to 3.6 V     1    1     3    2     7
IOVSS     0 V                      1    1     3    2     7
========= ======= ================ ==== ===== ==== ===== =====

The twelve core supply pads feed a core ring and a grid on TopMetal1 and
TopMetal2. Every one of them must be bonded, since the IR drop figures below
assume all six pads of each rail. The east side carries three of the seven
IOVDD and IOVSS pairs, beside the sixteen DAC outputs and ``dac_clk``, which
switch 8 pF each in every core cycle.

Clocks
------

``core_clk`` is 86.4 MHz from the transmitter's GPS-locked synthesizer,
which makes the baseband rate exactly 48 kHz in service. ``strm_clk`` (up to
25 MHz), ``spi_sclk`` and ``jtag_tck`` (up to 10 MHz) are free-running or
gated as the sources like, with no phase relation to ``core_clk``.
``spi_sclk`` may stop between SPI frames, and must be low while ``spi_cs_n``
changes. Every input is timed with a transition of 0.5 ns at the pin.

DAC
---

The DAC samples ``dac_data`` on the rising edge of ``dac_clk``, the forwarded
core clock. The data are two's complement, and the bus is 0 whenever the
chip is not transmitting. From release 1.1, CTRL bit 1 (``OFFSET_BINARY``)
sends offset binary instead, for a DAC that takes it: bit 15 of every word is
inverted, so the idle code becomes 0x8000, mid-scale. During ``rst_n`` and a
memory BIST run the pins show 0x0000 in both formats, which an offset-binary
DAC takes as negative full scale, and ``rst_n`` clears the bit. The board must
therefore mute the transmitter before a reset or a BIST run, and the host must
write ``OFFSET_BINARY`` before ``TX_EN`` or in the same write. Each pin is specified into 8 pF, above the output
pad's Liberty limit of 2.1 pF but inside its delay tables, as the
specification explains.

The specification guarantees that the data change at the chip pins between
0 and 4.05 ns after ``dac_clk`` rises, so that they are stable for at least
7.52 ns before the next rising edge. The DAC's setup time and the board skew
between ``dac_clk`` and the data lines must fit in 7.52 ns. Because the data
may change as early as the clock edge itself, the DAC's hold time must be
covered on the board, by routing ``dac_clk`` to the DAC no later than the
data lines less that hold time.

The measured times at the pins are given below, from ``make dac-timing`` in
that run (``runs/dac-timing.rst`` lists every pin). Times are counted from
the rising edge of ``core_clk`` at its pin, with sign-off's 5% on-chip
variation and extracted parasitics at each corner. A delay cell between each
DAC register and its pad driver sets the slow corner's setup margin and the
fast corner's hold margin to about the same value.

=============================== ================== ==================
figure at the pins, 8 pF (ns)   slow, 1.08 V 125 C fast, 1.32 V -40 C
=============================== ================== ==================
``dac_clk`` rises               4.753 to 5.275     2.020 to 2.247
``dac_data`` changes            6.519 to 8.056     2.579 to 3.417
change after ``dac_clk`` rises  1.244 to 3.303     0.332 to 1.397
smallest setup margin           0.434              2.321
smallest hold margin            1.223              0.292
=============================== ================== ==================

Over both corners the bus therefore changes between 0.332 and 3.303 ns after
``dac_clk`` rises, inside the specified window. The margins are those of the
7.52 ns and 0 ns budgets, and the fast corner's hold margin of 0.292 ns is
the smallest. Board skew and the DAC's own times should be budgeted against
the specified window, not against these margins.

frame_sync
----------

``frame_sync`` comes from the transmitter's timing unit, synchronous to
``core_clk``. At the chip pins it may change from 2.0 ns after a rising edge
of ``core_clk`` and must be stable from 5.787 ns (50% of the period) after it
until 2.0 ns after the next rising edge, at both process corners. The 2.0 ns
hold at the pins covers the core clock's insertion delay. A pulse of one
core cycle marks a transmission frame (every 400 ms in service), and a pulse
of two or more cycles marks a super frame (every third frame). Frame pulses
may be omitted, and the chip then runs on from its own count.

The first baseband sample of symbol 0 reaches the upconverter
2 x 1280 x ``BB_PERIOD`` + C core cycles after the first high sample of the
pulse, with C = ``BB_PERIOD`` + 3, and the DAC pins 9 cycles later (see
:doc:`verification`). In service that is 4,609,812 core cycles (53.354 ms).
The delay is the same in every frame, which single-frequency networks need.
The DAC and the analogue chain add their own fixed delay.

Stream, SPI and TAP timing
--------------------------

Delays are at the pins, against the clock at its own pin. An input may
change at the latest by the maximum delay after its reference edge and must
hold until the next such edge. An output is stable from the maximum delay
before its capturing edge until that edge. The outputs are timed into 2 pF.

=============================== ===================== ========= ========= ================================
ports                           reference edge        min (ns)  max (ns)  at 25 and 10 MHz
=============================== ===================== ========= ========= ================================
``strm_valid``, ``strm_sof``,   rising ``strm_clk``   0         18.0      valid 22 ns before the next edge
``strm_chan``, ``strm_data``
``strm_ready``                  rising ``strm_clk``   0         18.0      valid 18 ns before the next edge
``spi_mosi``, ``spi_cs_n``      falling ``spi_sclk``  0         40.0      valid 10 ns before the rising
                                                                          edge that samples it
``spi_miso``                    rising ``spi_sclk``   0         40.0      changes after the falling edge,
                                                                          valid 40 ns before the rising
                                                                          edge
``jtag_tms``, ``jtag_tdi``      falling ``jtag_tck``  0         40.0      as ``spi_mosi``
``jtag_tdo``                    rising ``jtag_tck``   0         40.0      as ``spi_miso``
=============================== ===================== ========= ========= ================================

These budgets are the ones that sign-off holds in mode func at the slow and
fast corners, with ``spi_sclk`` and ``jtag_tck`` at their shortest phases
(40 ns high, 50 ns low). All of them were met in the sign-off run of
commit 4cceff3's flow (``runs/constraints-falling-edge.rst``, third run),
which ended in SIGNOFF PASS in both variants: the SPI and TAP ports' worst
setup slack was +0.393 ns (``spi_miso``, slow corner) and their worst hold
slack +0.226 ns (``spi_cs_n``, fast corner), by ``make port-timing`` on
that run's extraction, and sign-off's setup and hold in mode func passed
at every corner. With the GDS fill's capacitance ``spi_miso`` keeps
+0.274 ns (``make fill-timing``). ``irq``
is a level that the host samples at its own pace, bounded to one core period
from its register to the pin.

Power-up and reset
------------------

The reset table with each reset's minimum length is in :doc:`interface`. A
board brings the chip up in this order:

#. Hold ``rst_n`` and ``jtag_trst_n`` low and ``spi_cs_n`` high, with
   ``test_mode`` tied low on the board.
#. Start ``core_clk`` and ``strm_clk``, and keep ``rst_n`` low for at least 4
   cycles of each after both run.
#. Release ``rst_n`` with ``spi_cs_n`` still high for at least 3 more core
   cycles, and release ``jtag_trst_n`` while ``jtag_tms`` is high.
#. Over SPI, write TX_MODE, NCO_FREQ and IRQ_EN, keep BB_PERIOD at 1800, then
   set TX_EN, with ``OFFSET_BINARY`` in the same CTRL write where the DAC
   takes offset binary (release 1.1). TX_MODE must be written before the content server sends its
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
block that is not complete when its slot begins is sent as zeros, and
LATE_FRAME is set. The block lengths for each mode are listed in the encoder
chapter.

A change of TX_MODE during transmission takes effect at the next super frame.
The blocks already coded in the old mode are then sent as zeros, so the change
costs the first multiplex frame and the SDC block of that super frame.

Power
-----

Power is computed by sign-off at the slow corner (1.08 V, 125 C), where the
specification states its targets, from the activity of a bench run on the
final netlist without cell delays, so glitch power is left out. Static IR
drop is over the six VDD and six VSS bond pads, without the pads' own
current. The limit is 2% at 1.25 times each mode's peak, that is 1.6% at the
peak itself.

========= ================================== ======= ====== ====== ====== ============ ============
mode      workload                           total   core   pads   SRAMs  IR drop VDD  IR drop VSS
                                             (mW)    (mW)   (mW)   (mW)
========= ================================== ======= ====== ====== ====== ============ ============
func      mode B, 20 kHz, 64-QAM, NCO at     86.0    53.5   32.5   6.5    0.59%        0.43%
          26.1 MHz, over one transform                                    (6.34 mV)    (4.63 mV)
shift     random fill through all chains     38.0    22.8   15.1   1.6    0.23%        0.16%
                                                                          (2.47 mV)    (1.77 mV)
capture   two capture cycles                 89.6    73.3   16.4   4.6    0.75%        0.54%
                                                                          (8.12 mV)    (5.87 mV)
bist      March C- on ``u_ci_mem0``          81.7    74.4   7.3    34.2   0.73%        0.52%
                                                                          (7.90 mV)    (5.62 mV)
========= ================================== ======= ====== ====== ====== ============ ============

Core is the total less the pads. func and shift are the whole sign-off runs
of their variants, and capture and BIST their ``--only power,ir`` runs, all
in the run named at the top of this chapter. At the typical corner (1.20 V,
25 C) the same run gives func 106.5 mW (66.9 mW core, 0.59% on VDD) and
shift 45.9 mW (27.5 mW core, 0.22% on VDD).

Test mode and scan
------------------

Scan and capture use the stream and DAC pads under ``test_mode``, which has
its own pad on the south side and is tied low on a transmitter board. The
scan enable is ``strm_valid``. There are eight chains in four groups, listed
with their lengths in :doc:`scan`.

======= ====== ================================== ================================ ================
chains  group  scan in                            scan out                         shift clock
======= ====== ================================== ================================ ================
0, 1    0      ``strm_data[0]``, ``strm_data[1]`` ``dac_data[0]``, ``dac_data[1]`` ``shift_clk0``
2, 3    1      ``strm_data[2]``, ``strm_data[3]`` ``dac_data[2]``, ``dac_data[3]`` ``shift_clk1``
4, 5    2      ``strm_data[4]``, ``strm_data[5]`` ``dac_data[4]``, ``dac_data[5]`` ``shift_clk2``
6, 7    3      ``strm_data[6]``, ``strm_data[7]`` ``dac_data[6]``, ``dac_data[7]`` ``shift_clk3``
======= ====== ================================== ================================ ================

Test mode is entered from a reset in function. The scan simulation holds
``rst_n`` low for 4 core cycles with ``core_clk`` running, releases it, then
raises ``test_mode`` and ``strm_valid`` and lets ``core_clk`` run for 8
cycles before the first shift, with ``jtag_trst_n`` low and ``spi_cs_n`` and
``strm_rst_n`` high throughout. In test mode every reset synchronizer is
bypassed and ``rst_n`` reaches the reset pins directly, so the tester holds
it high through shift and capture and changes it only while the clocks are
stopped. The SRAMs are disabled, and BIST cannot run.

The tester runs ``core_clk`` at 86.4 MHz in shift mode. The group clock
gates pass one core pulse in every four, group g in core cycles 4k+g, so
each group shifts at 21.6 MHz (46.296 ns) and each group's shift edge comes
one core period after the previous group's. A shift cycle is therefore four
core cycles. The scan inputs of a chain may change up to 18.5 ns after its
group's shift edge and must hold until the next one. Its scan output is
stable from 18.5 ns before the next shift edge of the group until that edge.
The scan simulation changes all eight scan inputs together on a falling edge
of ``core_clk`` once in every four core cycles.

For capture, ``strm_valid`` is taken low and every group is clocked on each
core cycle. The other tester inputs are driven 4.63 ns (40% of the core
period) after the rising edge of ``core_clk`` and the outputs are strobed at
the end of the core period, except ``spi_miso``, which is strobed one core
period later because the SPI output register captures on the falling edge.

Memory BIST
-----------

BIST is run from the TAP and interrupts transmission for about 1.2 ms. Load
instruction 0x8 (BIST_CTRL) and shift in RUN = 1, then load 0x9
(BIST_STATUS) and poll until DONE is 1. A good chip reads FAIL = 0. A second
run with CHECK = 1 and a macro index must report a fail on that macro alone,
which shows that its collar compares. During a run the data path is held in
reset, ``strm_ready`` is low and ``dac_data`` is 0. After it, the stream must
restart with a block opened by ``strm_sof``, and transmission resumes at the
next super-frame pulse. The register settings are kept. On the final netlist
BUSY was read 267 core cycles after the request and DONE by 102,668 cycles
(1.19 ms).

Tests on the final netlist
--------------------------

``make signoff`` runs these tests on the netlist of the final database, besides
sign-off's own gate-level runs of the bench. All passed in the run named at
the top of this chapter.

================================= ========================================================== ===============
test                              what it shows                                              result
================================= ========================================================== ===============
scan shift (``make scan-sim``)    a random pattern shifted through all eight chains on the   8 of 8 chains
                                  staggered group clocks comes out of each ``dac_data[c]``
                                  after exactly the chain's listed length (701 to 713
                                  flops)
BIST (``make bist-sim``)          a run started through the TAP reads DONE with every FAIL   2 of 2
                                  bit 0, and with bit 5 of ``u_ci_mem0``'s read data held
                                  low only that macro's FAIL bit is set
four-state reset                  after ``rst_n`` no control output (``strm_ready``,         6 of 6 outputs
(``make xcheck-netlist``)         ``spi_miso``, ``jtag_tdo``, ``irq``, ``dac_data``,
                                  ``dac_clk``) is unknown, in Icarus from an unknown start
capture (bench ``test=capture``)  a random scan load, two capture cycles, then function      pass
                                  from ``rst_n`` with the reset values read back, run by
                                  sign-off's gate-level simulation from four starts and
                                  as the power workload of mode capture
================================= ========================================================== ===============

The capture test checks the ``spi_miso`` strobe one period after the last
capture pulse. On the RTL that strobe cannot fail, since the test-mode
outputs are low there, so the final netlist is where it counts. With the
strobe moved one period late it failed there from two of the four starts
(``runs/fourth-pass.rst``).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database (``DATABASE``), its GDS (``GDS``) and sign-off's extraction
(``SPEF_DIR``), and fails if any view is missing or empty or if a timing
model does not read back.

====================================== ================================================= ===========================================
file                                   contents                                          for
====================================== ================================================= ===========================================
``barberry_exc.gds``                   the layout with seal ring and fill, as sign-off   mask making
                                       read it
``barberry_exc.lef``                   die outline, the 72 bond pads as pins of 50 ports package and bonding design, placement of
                                       on TopMetal2, every other layer obstructed        the die in a larger assembly
``barberry_exc_<corner>.lib``          timing model in mode func at the slow, typical    board and system timing
                                       and fast corners, from extracted parasitics
``barberry_exc.v``                     netlist without supply pins, fill, pad fillers    gate-level simulation, timing
                                       and bond pads
``barberry_exc_pg.v``                  netlist with supply pins and every instance       LVS, power-aware simulation
``barberry_exc_<corner>.spef``         sign-off's extraction at each corner              timing and power of the netlist
``barberry_exc_<mode>.sdc``            constraints of func, shift, capture and bist as   timing of the netlist in each mode
                                       sign-off read them, written out flat
``barberry_exc_pinout.rst``            the pinout table                                  bonding diagram and board
====================================== ================================================= ===========================================

Each timing model is written in a session of its own, so that no corner's
clock latency enters another. The arcs are counted from each clock at its
pin, over loads of 1 to 15 pF, and carry one value for each transition
without sign-off's on-chip variation. The early side of the DAC window must
therefore be taken from the table in the DAC section, not from the model.
``func.sdc`` sets an input transition and no driving cell, so no port driver
is counted into the arcs. ``dac_clk`` is modelled as an output launched by
the rising edge of ``core_clk``, like the bus, because a generated clock on
an output port leaves the model's arc related to that port itself, which
readers drop.

``make handoff`` also times the logic netlist with the slow corner's SPEF
and the func SDC in OpenSTA, where every net of the SPEF must be found. On
the final database of the run named at the top of this chapter that gave
+0.474 ns of setup and +0.315 ns of hold slack, equal to sign-off's figures
for func at the slow corner. It then reads each model back with the chip
alone on a board, 8 pF on the DAC pins and propagated clocks. It reported
these arcs (ns), and the fast model's clock to output lies below the slow
model's on every DAC pin:

============================================ ============== ============== ==============
arc                                          slow           typical        fast
============================================ ============== ============== ==============
``core_clk`` to ``dac_data``, 16 pins        6.919 to 7.639 4.107 to 4.714 2.751 to 3.232
``core_clk`` to ``dac_clk``, rising          5.016          3.059          2.135
``strm_data`` setup to ``strm_clk``, worst   4.311          2.813          1.978
``strm_data`` hold to ``strm_clk``, worst    -0.580         -0.350         -0.245
============================================ ============== ============== ==============

The pinout page is written by ``make pinout`` from the routed database and
is regenerated with each final run.
