Design review
=============

Each finding below is a failing case worked through the plan against the
requirements, with the change that the plan or the specification took for
it. Findings O, L and B came before design work began, S1 to S5 from a second
reading of the changed plan, and P1 to P8 from writing the specification.
Tests are testbench runs (``test=NAME``) and flow stages, as listed in
:doc:`verification`.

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
     - ``signoff``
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
     - power variant ``bist`` of ``make signoff`` (105.4 mW against 106.2 in func in total, but 96.6 against 66.5 mW without the pads; IR drop 0.76%)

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
     - ``make dac-timing`` (mid-window at the slow corner, early at the fast one), ``signoff``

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
