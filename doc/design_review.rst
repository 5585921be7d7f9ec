Design review
=============

Each finding below is a failing case worked through the plan against the
requirements, with the change that the plan or the specification took for
it. Findings O, L and B came before design work began, S1 to S5 from a second
reading of the changed plan, P1 to P8 from writing the specification and P9
from checking the interface chapter against the RTL. C1 to C4 correct the
plan after the first full sign-off run (commit 65b5f84). Tests are testbench
runs (``test=NAME``, listed in :doc:`verification`), unit tests under
``tests/units``, flow stages and other ``make`` targets, and checks of the
sign-off command.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - O1
     - mode B at 20 kHz: banks advanced on the 15-symbol frame strobe misplace every MSC cell after the first 4,333
     - high
     - N_MUX and N_L in the frame tables, ``mux_strobe`` every N_MUX MSC cells, N_L dummy cells at the end of the super frame
     - ``test=frames``; model check of N_MUX and N_L in ``make vectors``
   * - O2
     - a CIC filter from 48 kHz leaves the image of the 14.58 kHz carrier 36 dB below the carriers
     - high
     - complex half-band interpolator to 96 kHz ahead of a CIC filter that interpolates by ``BB_PERIOD``/2
     - ``test=frames``, model spectrum in ``make vectors``
   * - O3
     - 8 pF on the DAC pins is above the pad's 2.1 pF Liberty limit
     - none
     - board load kept, pad chosen from its delay tables, outside pins listed as macro pins with the reason
     - sign-off ``electrical``, ``make dac-timing``
   * - O4
     - one frame_sync delay cannot hold at every rate
     - medium
     - delay 2 x 1280 x ``BB_PERIOD`` + C, with C fixed
     - ``test=frames``, ``test=workload``
   * - O5
     - the throughput figure at 1800 cannot fail
     - medium
     - second figure at ``BB_PERIOD`` 32, mode A, 20 kHz, 64-QAM over a super frame boundary
     - ``test=stress``
   * - O6
     - rotated SRAMs turn their Metal4 supply pins parallel to the Metal5 straps, which then reach none of them
     - high
     - no macro rotated, macros in three rows
     - ``pdn``, ``signoff``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - ``strm_rst_n`` alone resets the write pointer from Gray 0101 to 0000, the reader sees 10 stale entries
     - high
     - pointers and entries cleared by ``rst_n`` only, the core side stops on the synchronized ``strm_rst_n`` and drops bytes to the next ``strm_sof``
     - ``test=resets``
   * - L2
     - a release synchronizer on the stopped ``spi_sclk`` eats the first bits of the first frame after reset
     - high
     - no synchronizer on ``spi_sclk``, shift state held in reset while ``spi_cs_n`` is high or the core is in reset
     - ``test=spi``
   * - L3
     - an SPI read at 10 MHz has no edge between the request and the first data bit to carry the acknowledge
     - medium
     - one dummy byte between address and data
     - ``test=spi``
   * - L4
     - BIST entry in mid-transform changes ``A_BIST_EN`` next to an access, and leaves test patterns in the interleaver history
     - medium
     - functional units held in reset with ``A_MEN`` low, two idle cycles around ``A_BIST_EN``, enables held low in test mode
     - ``test=bist``
   * - L5
     - broadcast BIST draws 67 to 104 mW against about 8 mW at the functional peak
     - medium
     - one macro at a time, 102,400 cycles
     - power and IR run of variant ``bist`` on the final database, restated as C2 (typical corner, commit 65b5f84, 105.4 mW against 106.2 mW in func in total, 96.6 against 66.5 mW without the pads, IR drop 0.76%)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - the west macro column ends at 2,465.6 um and leaves 63.5 um dead-end slots in front of 400 pins
     - high
     - three unrotated rows, every pin face on at least 140 um, core sized from the placed area
     - ``floorplan``
   * - B2
     - SRAM input hold of 1.03 ns needs two delay cells on each of 1,066 inputs, half the hold-buffer budget
     - high
     - SRAM clock pins fed 0.75 ns ahead of the register leaves
     - ``cts``, ``signoff``
   * - B3
     - a falling DAC bit reaches the pin 0.32 ns before ``dac_clk`` at the fast corner with equal leaves
     - medium
     - minimum output delay 0 stated, ``dac_clk`` branched ahead of the DAC registers
     - ``make dac-timing`` at both corners, sign-off ``slack`` of ``dac_data`` in ``func``, restated as C1

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - a ``frame_sync`` one cycle late shifts the sample strobes, one CIC input interval spans 901 cycles and the integrators keep a residue until reset
     - high
     - realignment, a ``BB_PERIOD`` write and a ``TX_EN`` clear clear the half-band, comb, integrator and NCO state together
     - ``test=sync``
   * - S2
     - a multiplex frame late at its strobe has no defined outcome
     - high
     - only complete banks swap, a late frame is replaced by zeros in its slot with LATE_FRAME set, and discarded as it arrives
     - ``test=frames``
   * - S3
     - ``frame_sync`` is sampled on ``core_clk`` with no setup or hold constraint
     - medium
     - valid window at the pads, input delay 2.0 to 5.787 ns (50% of the period), checked at both corners and given to the board
     - ``place``, ``signoff``
   * - S4
     - nothing tells which ``frame_sync`` opens a super frame
     - high
     - a pulse of two or more cycles opens a super frame, one cycle a transmission frame, the timer starts only on a super-frame pulse, a pulse of the other kind on time renames the frame and sets SF_MISMATCH, one off schedule realigns
     - ``test=sync``, ``test=resets``
   * - S5
     - ``strm_rst_n`` in mid-frame leaves a fragment that joins the next frame
     - high
     - sof travels in the FIFO word, the encoder drops an incomplete block at the next sof of its channel, retained crossing entries are dropped before the core side looks for sof
     - ``test=resets``

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - ``strm_ready``, the TAP pins and ``irq`` have no port budget, so the flow stops on unconstrained endpoints
     - medium
     - ``strm_ready`` output delay 18 ns to rising ``strm_clk``, TAP pins 40% of the ``jtag_tck`` period, ``irq`` against ``core_clk`` with 40% of its period
     - ``place``, ``signoff``
   * - P2
     - long interleaving reads four earlier frames, which after reset or BIST are power-up or March C- data, so the first output frames depend on reset-less memory
     - high
     - history written before a start, reset or BIST reads as label 0
     - ``test=frames``, ``test=bist``
   * - P3
     - the encoder codes a block ahead of its slot with the active TX_MODE, which loads only at ``sf_start``, so after reset every block in hand is coded in the reset mode, and a change mid-signal codes the first blocks of the new super frame in the old one
     - high
     - the active copy follows the written TX_MODE while the timer is idle, each block carries the mode it was coded in and is replaced by zeros with LATE_FRAME set when that differs from the active mode at its slot, and a change of N_MUX clears the interleaver history to label 0
     - ``test=frames``
   * - P4
     - the two symbol periods after a start or realignment have no symbol to unload, so ``UNDERRUN`` would count 2,560 samples and the throughput figures would read below 1.0
     - medium
     - samples are counted as missed only in a symbol period that has a symbol due
     - ``test=stress``, ``test=workload``
   * - P5
     - the register port has no status inputs for SF_MISMATCH and FIFO_OVERFLOW
     - low
     - add ``st_sf_mismatch`` from ``frame_tmr`` and ``st_fifo_overflow`` from ``in_fifo`` to the unit interfaces
     - ``test=sync``
   * - P6
     - the half-band filter registers an output that uses a new sample only at the next ``bb_strobe``, so the delay to the upconverter is 2 x 1280 x ``BB_PERIOD`` + ``BB_PERIOD`` + 3 and C cannot be one constant for every rate
     - low
     - C is stated as ``BB_PERIOD`` + 3, so the delay stays the same in every frame at one rate, and the vectors give the first cycle
     - ``test=frames``, ``test=workload``
   * - P7
     - a frame pulse one cycle late comes after the timer's own rollover, so "the next frame index" names the frame after the intended one
     - high
     - an off-schedule frame pulse takes the index of the frame whose start is nearest, frame 1 where that is frame 0
     - ``test=sync``
   * - P8
     - a realignment one cycle after the timer's own frame start raises ``frame_start`` twice, and the encoder would use up the next FAC block
     - high
     - a realignment that keeps the frame index keeps the FAC and SDC blocks in use and opens no new slot for them
     - ``test=sync``
   * - P9
     - a missed sample in the cycle after a write of UNDERRUN. The registered carry and saturation flags still hold their values from before the write, so with bits 15:0 at 0xFFFF the count reads 0x0001_0001 instead of 1, and a saturated count does not count the sample
     - low
     - the write clears both flags as well (commit d608d72), so the count reads 1
     - the ``spi_regs`` unit test, with an underrun in the cycle after the write from a full low half and from saturation (both fail without the fix)

Corrections after the first full pass
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - B3 restated. In the whole run of commit 65b5f84 the bus changes 0.160 to 1.245 ns after ``dac_clk`` at the fast corner and 0.824 to 2.917 ns at the slow one. Pad and tree delays at the fast corner are about half of those at the slow one, so no lead of ``dac_clk`` centres both, and the hold margin at the fast corner is 0.12 ns against 0.82 ns of setup at the slow one
     - medium
     - the aim is equal margins at the pins. An ``sg13g2_dlygate4sd2_1`` between each DAC register and its pad driver brings the slow corner's setup margin and the fast corner's hold margin to 0.434 and 0.292 ns in the whole run of commit 23f9a7e, and ``make dac-timing`` fails when the smaller is under half of the larger
     - ``make dac-timing`` at both corners, sign-off ``slack`` of ``dac_data`` in ``func``
   * - C2
     - L5 restated. Its failing case was IR drop in BIST, not total power. In the runs of commit 65b5f84 (typical corner) capture and BIST draw 88.7 and 96.6 mW on the core rail against 66.5 mW in func
     - medium
     - the requirement is the static IR limit at 1.25 times each mode's own peak, which capture (0.71%) and BIST (0.76%) meet against 1.6% in those runs, even where their core-rail power is above the functional peak. No design change. Power and IR of every variant move to the slow corner, where capture drops 0.75% and BIST 0.73% in the whole run of commit 23f9a7e
     - power and IR runs of variants ``capture`` and ``bist`` (``signoff run -D variant=NAME --only power,ir``) on the final database
   * - C3
     - routing layer of the ports. The sign-off routing limit of Metal5 counted the 46 signal bond pads, which the kit puts on TopMetal2, so no chip with a pad ring could meet it (``routing`` open in the whole run of commit 65b5f84)
     - medium
     - the sign-off routing limit admits the bond-pad port pins on TopMetal2, and the Metal1 to Metal5 rule for signal and clock wires is held on the routed database by ``make measure``
     - sign-off ``routing``, ``make measure`` (``routing_layers`` found no wire or via above Metal5 and 46 port pins on bond pads on the routed database of commit 65b5f84)
   * - C4
     - planned size. The full function at CIC order 4 synthesizes to about 62,400 cells (52,900 without buffers) against the 32,000 planned
     - medium
     - the plan's size is corrected to the synthesized figure, and nothing is cut or added. The core is sized from the measured cell area (2,509.92 um square), and the size limit counts 64,000 synthesized cells
     - sign-off ``size`` (62,484 cells in the whole run of commit 65b5f84), ``make measure`` (utilization 54.0% in that run)

Offset-binary ECO (release 1.1)
-------------------------------

Findings E1 to E4 come from reading the work order of the offset-binary ECO
(``CTRL`` bit 1, :doc:`interface`) against the requirements, the plan and the
signed-off RTL and flow of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - with ``CTRL`` = 3 a BIST run pulls the upconverter's unit reset, whose DAC output registers reset to 0 behind the inversion, so the pins show 0x0000 (negative full scale in offset binary) for the whole run, although ``OFFSET_BINARY`` keeps its value
     - high
     - the interface chapter states 0x0000 during every reset and BIST run in both formats, and the integration notes tell the board to mute the transmitter before either and to write ``CTRL`` before ``TX_EN``
     - ``test=format`` (BIST started with ``OFFSET_BINARY`` at 1, pins held at 0x0000 through the run)
   * - E2
     - registers are the only names that the resynthesized netlist and the routed database share, so copying the fan-in cone of ``dac_data[15]`` would rebuild the 35-bit mixer sum behind it, beside the register with the smallest DAC margin
     - medium
     - one ``sg13g2_xor2_1`` goes by hand between bit 15's existing D net and its D pin, with the new register's output on its other input. Cones are copied only for the new ``CTRL`` register and for ``rd_hold[1]``, whose read-back changes, and sign-off ``equiv`` proves the whole against the resynthesized netlist
     - sign-off ``frozen`` and ``equiv`` of ``barberry_exc_offset_binary`` (both pass in the ECO's runs of commits 6d117c2 and 5000ab8; 56 cells added, 10 removed, none moved)
   * - E3
     - nothing in the frozen checks holds the DAC stage while the ECO routes: a new cell beside bit 15, a new sink on a DAC clock leaf or a moved neighbour wire would shift the DAC window
     - medium
     - a keep-out of 10 um round each DAC register, delay cell, pad driver and ``dac_clk`` buffer admits only the XOR; the new register joins the clock leaf of ``CTRL`` bit 0, which clocks no DAC register; the ECO's route step holds the wires of the 75 nets of the stage (data nets, and the clock branches of the DAC registers and of ``dac_clk``) as obstructions while the routers run, and puts them back afterwards
     - ``make eco-dac-stage`` (wires equal, clock arrivals and ``make dac-timing`` figures within 10 ps of release 1.0). In the ECO's run of commit 6d117c2, before the hold, the router moved the root net of the DAC registers' clock group and the check failed; from commit 70603ce it passes, 79 of 79 (all 75 nets keep their wires, clock arrivals within 0.2 ps), also in the clean-checkout release run of commit 5000ab8
   * - E4
     - a ``CTRL`` write is applied at the third or fourth ``core_clk`` edge after its 40th SPI edge, so the first sample in the new format cannot be stated as one cycle
     - low
     - the interface chapter gives both edges, with the pins one edge later, and the bench accepts either
     - ``test=format`` (32 changes in mid-signal over 16 phases of the SPI frame against ``core_clk``)

Release 2.0
-----------

Findings A1 and A2 come from reading the requirements, the plan and the
IFFT, interface and floorplan chapters against release 1.1's RTL, for a
plan that would have cut the IFFT's area; S1 to S4 from reading the plan
for a base with spare cells against the sign-off help, the flow scripts and
release 1.1's ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - A1
     - the area cut rested on four kernels, four twiddle units and four multipliers in the IFFT engine, but the RTL has one of each (``u_kernel``, ``u_twiddle``, ``u_cmul``, one output per cycle); "kernel 0 to 3" in the engine table are pipeline stages. The cut would remove nothing, and on the planned 3,190 um die release 1.1's cells give 56.8% utilization
     - high
     - a count of the IFFT's parts by a generic mapping (table about 1,000 cells, kernel and multiplier about 4,200 each, gather buffer and sequencer about 3,100, bank side about 1,600) found no area that the throughput does not need; the area job was dropped and the outline stays 3,250 um square
     - sign-off ``size`` (62,505 synthesized cells) and ``make measure`` (54.2% utilization on the 3,250 um die) of the release 2.0 base, in-place run of commit b1f506f
   * - A2
     - the locked ``spi`` run writes the reserved ``BB_PERIOD`` 5 (6,400-cycle symbols) in mode B and expects ``UNDERRUN`` to read exactly 1,280; a mode-B transform over about 6,398 cycles would be cut by the next ``sym_strobe`` and ``UNDERRUN`` would read about 5,120, so the plan's 32,768-cycle budget was not the binding one
     - high
     - the specification states the binding case; the IFFT is unchanged in release 2.0, and any later change to it keeps a mode-B transform within 6,398 cycles
     - the locked ``spi`` run in sign-off ``bench`` of the release 2.0 base (18 of 18 items, variant func, in-place run of commit b1f506f); the IFFT is unchanged
   * - S1
     - ``[[allow]]`` entries for ``spare_*`` under ``constant_output`` or ``unread_input`` would match no finding, since those concern the chip's own ports, and an entry that matches nothing fails ``structure``
     - high
     - the spares get no ``[[allow]]`` entry; the specification gives their reason
     - sign-off ``structure`` of the release 2.0 base with the 684 spare and tie cells: 7 of 7 passed in the runs of commits 90333f3, 2844062 and b1f506f
   * - S2
     - a spare flop tied off in the base cannot be used in metal alone: its clock would need a ninth load on a full clock leaf (the flow fills leaves, scan-enable clusters and reset buffers to 8) and its reset a ninth load on a reset buffer, as release 1.1's ECO met on the SPI reset; a spare buffer in its clock path would shift it a tree level against 0.060 ns of hold margin
     - high
     - each spare flop is clocked from its area's group clock gate and reset by the local unit reset in the base, with D, SCD and SCE tied low, off the chains, so the tree, the reset buffering and the repairs are built with those loads; two spare buffers per cluster
     - ``make spares`` on the final database of commit b1f506f (76 spare flops on clock leaves of 3 to 8 sinks under the four group gates, each reset by a unit reset; 0 failed), and sign-off ``electrical`` (37 of 37) and ``clocks`` (53 of 53), variant func
   * - S3
     - the lock now holds release 1.1's bench, and both release commits carry release 1.0's ``tb/``, so ``lock`` fails in the project's folder and ``make signoff-eco`` stops at its first ``--only lock`` step
     - medium
     - past releases are rebuilt in a clean checkout outside the project's folder, where ``lock`` is not applicable; their ``lock`` results stand in their release records (``runs/release-1.0.rst``, ``runs/eco-offset-binary.rst``), and the README gives the commands
     - the README gives the commands; neither release was rebuilt after the lock changed, so their records of commits fa7c56a and 5000ab8 stand as they are
   * - S4
     - removing the ECO's folder would break ``make`` and CI: the Makefile includes its make file, CI runs its unit and bench steps, a self-test case reads its DAC-stage script, and the hand-off has an ECO option
     - medium
     - all of them left main in the change that folded the ECO into the RTL (commit 78ee8a4)
     - ``bash .ci/run`` from a clean clone with an empty HOME: at commit 78ee8a4 19 passed and 1 failed (``make placement-timing``, -0.584 ns, a placement effect of the merged RTL, fixed at commit 90333f3); at commit 90333f3 20 passed, 0 failed

SPI, TAP and scan-enable constraints
------------------------------------

Findings K1 to K5 come from reading the mode and flow constraints against
the interface chapter's port timing and clock phases and against the
requirement that setup and hold be met in every mode, scan capture
included; K4 and K5 from the first timing of the mended constraints; K6
to K8 from the first sign-off of the mended constraints (commit b29d312),
each a consequence of timing the scan enable in capture.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - ``spi_mosi``, ``spi_cs_n``, ``jtag_tms`` and ``jtag_tdi`` change up to 40 ns after the falling edge, but the SDC launched them from the rising edge, so setup was checked with 60 ns to the sampling edge where the interface leaves 10 ns, and hold at the sampling edge itself
     - high
     - ``-clock_fall`` on their input delays in the func, BIST, flow and common SDC, and so in the hand-off views
     - ``make port-timing``: launch edge and budget of each input; it fails on the constraints of commit f8585d1 (``tests/cases/port_timing_rising_edge``, in ``make checks-selftest``)
   * - K2
     - ``spi_sclk`` and ``jtag_tck`` were created with 50% waveforms, so the paths from the rising to the falling edge had 50 ns where the interface allows a 40 ns high phase; at the interface's former 40 ns low phase the falling-edge outputs would have had no time at all
     - high
     - the interface states both clocks high for at least 40 ns and low for at least 50 ns, and the SDC times both phases at their shortest in a 90 ns period
     - ``make port-timing``: rising-to-falling budgets of 40 ns, falling-to-rising of 50 ns, falling-edge outputs 10 ns
   * - K3
     - ``strm_valid`` was held by case analysis in every sign-off mode, so no path through the scan enable was timed, although the tester changes it 4.63 ns into the core period before the capture pulse and before the first shift pulse
     - high
     - mode capture times ``strm_valid`` as data with the tester's input delay; the scan-data arcs carry data in capture too (the capture edge launches what the first shift takes one core period later), so none is excluded
     - ``make port-timing``: a path from ``strm_valid`` to each of the chain flops' SCE pins, the gates' test enables and the stagger counter, setup and hold at both corners
   * - K4
     - with ``spi_cs_n`` from the falling edge, its release of the falling-edge SPI flops' reset came 0 ns after the falling edge that clocks them, 2.9 ns ahead of that edge at the flops (removal, fast corner, at the clock tree stage)
     - medium
     - the flow's hold repair delays the SPI reset; the recovery at the rising-edge SPI flops keeps its margin within the 10 ns budget
     - ``make port-timing`` and sign-off ``slack`` (removal at the fast corner, recovery at the slow one)
   * - K5
     - the falling-edge SPI flops take the scan enable half a core period after the edge that the tester's change follows; the tree, built for a whole period and padded for hold at the rising-edge flops, reached them in 7.1 ns where 4.1 ns were left (-2.945 ns, slow corner, clock tree stage)
     - high
     - the ECO stage gives those 32 flops a branch of their own (an AND of ``test_mode`` and ``strm_valid`` by the pad, four ``sg13g2_buf_8`` and four ``sg13g2_buf_4``) and repairs setup and hold in mode capture
     - ``make port-timing`` and sign-off ``slack`` in mode capture
   * - K6
     - hold in capture from the stream inputs to the FIFO registers read -0.096 ns at the fast corner at sign-off, where the ECO's capture step had repaired it to +0.100 ns on placement estimates; the ECO's later slew repair and rerouting changed those nets, and no hold check followed
     - high
     - the ECO stage ends with a hold repair in func, shift and capture on the extraction of the routed and mended database (margin 0.05 ns) and routes the delay cells that it adds
     - sign-off ``slack`` (hold, capture, fast and typical corners): passed in both variants of commit e8fbe1f's flow, +0.029 ns worst (capture, fast)
   * - K7
     - with the scan enable timed in capture, the port-skew rule counts the stagger counter, which runs on the ungated core clock ahead of the gates that it enables: 1.351 ns before the port registers' mean at the slow corner (at most 0.5)
     - low
     - the counter is listed as clocked apart by design (``[[timing.offset]]``); its path from ``strm_valid`` is timed at its own clock arrival
     - sign-off ``clocks`` (a clocks-only run on the database of commit b29d312 passed port skew in capture, worst 0.408 ns at the slow corner; both variants of commit e8fbe1f's flow passed)
   * - K8
     - in capture the crossing check counts the next flop's scan input as a load: the TAP's start synchronizer had its second stage ahead of its first on chain 7, so its first stage fed ``bist_macro[2]`` as well
     - medium
     - the stitch moves a synchronizer's first stage directly ahead of its second stage (six moves); the second stage then takes the scan enable through its scan multiplexer, so the start synchronizer's crossing entry names ``strm_valid`` under ``gated_by``
     - sign-off ``crossings`` in capture: failed in both variants of commit e8fbe1f's flow on the missing ``gated_by``, then passed in crossings-only runs of both on the same database
