Unit interfaces
===============

This chapter fixes the boundaries between the units of ``exc_core``. Every
signal below is in the ``core_clk`` domain unless its row says otherwise. All
resets are active low. A unit's ``clk`` input is the gated clock of the scan
group that the unit is assigned to (see Clock groups). ``rst_n`` is the
synchronized core reset for that group, asserted asynchronously and released
on ``clk``.

Handshakes are valid/ready: a transfer happens in every cycle in which both
are high, data is held while valid is high and ready is low, and valid never
waits for ready.

Module list
-----------

One module per file, file name equal to module name, under ``rtl/``.

=============== ===================================================================
module          contents
=============== ===================================================================
barberry_exc    chip top: 72 pad instances and ``exc_core``
exc_core        core: units, clock groups, scan port muxes
clkrst          test clock muxes, group clock gates, stagger counter, reset synchronizers
strm_if         stream input, 8-entry Gray-pointer FIFO, byte packing
in_fifo         1024x32 FIFO (``u_fifo_mem``)
mlc_enc         multilevel encoder and bit interleaver (``u_enc_mem0``, ``u_enc_mem1``)
cell_ilv        cell interleaver (``u_ci_mem0``, ``u_ci_mem1``)
frame_bld       frame tables, QAM mapping, pilots, writes to the IFFT load bank
ifft            IFFT engine and three banks (``u_fft_mem0`` to ``u_fft_mem2``)
hb_interp       complex half-band interpolator, 48 kHz to 96 kHz
upconv          CIC interpolator, NCO, mixer, DAC output stage
frame_tmr       frame timer
spi_regs        SPI slave and register file
jtag_tap        IEEE 1149.1 TAP
mbist           March C- controller
mbist_collar    per-SRAM comparator
sram_1024x32    wrapper of RM_IHPSG13_1P_1024x32_c2_bm_bist
sram_1024x64    wrapper of RM_IHPSG13_1P_1024x64_c2_bm_bist
sram_2048x64    wrapper of RM_IHPSG13_1P_2048x64_c2_bm_bist
clk_gate        wrapper of sg13g2_slgcp_1
clk_mux         wrapper of a clock multiplexer cell (sg13g2_mux2_2)
sync_2ff        two-stage synchronizer, reset to 0
rst_sync        reset synchronizer (asserts at once, releases after two edges)
=============== ===================================================================

SRAM wrappers
-------------

Each wrapper has the same ports, widths following the macro.

============== ====== ==========================================================
port           dir    meaning
============== ====== ==========================================================
clk            in     clock for ``A_CLK`` and ``A_BIST_CLK``
test_mode      in     holds ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low
men            in     functional memory enable
wen            in     functional write enable
ren            in     functional read enable
addr           in     functional address
din            in     functional write data
bm             in     functional bit mask (1 = write this bit)
dout           out    read data, registered once at the macro pins (``dout_q``)
bist_en        in     ``A_BIST_EN``
bist_men       in     BIST memory enable (already qualified by this macro's select)
bist_wen       in
bist_ren       in
bist_addr      in     11 bits for every macro, upper bits unused where narrower
bist_din       in     64 bits, low bits used where narrower
bist_bm        in
bist_dout      out    the same registered read data, for the collar
============== ====== ==========================================================

Read data is available in the second cycle after the address is presented:
address and ``ren`` in cycle t, macro output in t+1, ``dout`` (the register at
the macro pins) valid in t+2. No logic may stand between ``A_DOUT`` and that
register. ``A_DLY`` is tied to 1 inside the wrapper.

Clock groups
------------

``clkrst`` drives ``gclk[3:0]`` and ``grst_n[3:0]``. Units are placed in groups
by ``exc_core`` so that the four groups hold equal flip-flop counts within 2%.
``upconv`` has two clock inputs, ``clk_i`` and ``clk_q``, for its I and Q
halves, so that it can be split across two groups, and two resets
``rst_i_n``/``rst_q_n``. ``ifft`` has ``clk``/``rst_n`` for its banks, load
and unload, ``clk_engine``/``rst_engine_n`` for the transform sequencer and
gather buffer, and ``clk_datapath``/``rst_datapath_n`` for the kernel,
multiplier and twiddles. Every
other unit has one ``clk`` and one ``rst_n``.

Test-mode signals reach the units as ``test_mode`` (a static input) where a unit
has a wrapper that needs it. ``strm_if`` gets its write clock from ``clkrst``
(``strm_clk`` in function, a group clock in test mode), and ``spi_regs`` its
shift clock likewise.

Data path
---------

strm_if to in_fifo
~~~~~~~~~~~~~~~~~~

``word_valid``, ``word_ready``, ``word_data[31:0]``. One word carries one to
three bytes of one channel:

====== ==========================================================
bits   field
====== ==========================================================
31     ``sof``: the first byte of this word is the first byte of a frame
30:29  ``chan``: 0 MSC, 1 SDC, 2 FAC (3 is never sent)
28:27  ``count``: number of valid bytes, 1 to 3
26:24  zero
23:16  byte 0 (earliest)
15:8   byte 1
7:0    byte 2
====== ==========================================================

A word is closed when it is full, when the next byte has another channel or a
``sof``, or when no byte has arrived for 16 core cycles.

in_fifo to mlc_enc
~~~~~~~~~~~~~~~~~~

``rd_valid``, ``rd_ready``, ``rd_data[31:0]`` in the word format above.
``level[10:0]`` is the number of words held.

mlc_enc to cell_ilv
~~~~~~~~~~~~~~~~~~~

The encoder writes each cell's 6-bit label into its filling bank, ten labels
per 64-bit word (label i in word i/10, bits 6(i mod 10)+5 to 6(i mod 10)), using
the bit mask so that each level writes only its own bits. Bits 61 to 60 and
label slots past N_MUX are zero. Label bit order for a cell (b5 first):

======== ===========================================================
QAM      label bits
======== ===========================================================
4-QAM    b5 b4 = 0, b3 = y0 real, b2 = y0 imaginary, b1 b0 = 0 (only b3 and b2 used)
16-QAM   b5 = y0 real, b4 = y0 imag, b3 = y1 real, b2 = y1 imag, b1 b0 = 0
64-QAM   b5 = y0 real, b4 = y0 imag, b3 = y1 real, b2 = y1 imag, b1 = y2 real, b0 = y2 imag
======== ===========================================================

where yL is the output bit of level L for that cell after bit interleaving, as
in ETSI ES 201 980, clause 7.4 (the bits that select the real and imaginary
coordinate). The frame builder maps labels to points with the same table.

``mux_strobe`` (from ``frame_bld``, one cycle) swaps the banks when the
filling bank is complete. The interleaver then reads the bank that was just
filled over ``enc_rd_en``, ``enc_rd_addr[9:0]`` and gets ``enc_rd_data[63:0]``
two cycles later. ``enc_frame_ok`` is high, from the strobe until the next
strobe, when the swapped bank held a complete multiplex frame coded in the
active mode; when it is low the interleaver takes label 0 for every cell of
that frame and the encoder sets its ``late_frame`` status pulse.

frame_bld to mlc_enc and cell_ilv (sizes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``frame_bld`` owns the frame tables and drives, for the active mode and
occupancy, ``n_mux[12:0]`` (MSC cells per multiplex frame), ``n_sdc[10:0]``
(SDC cells per super frame) and ``n_l[3:0]`` (dummy MSC cells at the end of the
super frame). They change only at ``sf_start``. The FAC always has 65 cells.

mlc_enc to frame_bld (SDC and FAC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SDC and FAC cells are not cell-interleaved. ``sf_rd_en``, ``sf_rd_chan`` (0
SDC, 1 FAC), ``sf_rd_index[10:0]`` (cell index within the block) give
``sf_rd_label[5:0]`` exactly three cycles later. The FAC block in use changes
one cycle after ``frame_start``, the SDC block one cycle after ``sf_start``
(both from ``frame_tmr``), well before the first label read of the frame.
``frame_bld`` also takes ``frame_start`` to count multiplex frames.

cell_ilv to frame_bld (MSC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``msc_ready`` is high when the current output multiplex frame can be read.
``msc_rd_en``, ``msc_rd_index[12:0]`` (cell k of the output multiplex frame)
give ``msc_rd_label[5:0]`` exactly three cycles later. ``msc_ready`` falls on
``mux_strobe`` and rises when the new output frame has been written.

frame_bld to ifft (load bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ld_wr_en``, ``ld_wr_bin[10:0]``, ``ld_wr_re[15:0]``, ``ld_wr_im[15:0]``.
The frame builder writes every bin 0 to N-1 exactly once per symbol (N = 1152
in mode A, 1024 in mode B), carrier k at bin k mod N. ``ld_done`` (one cycle)
follows the last write of the symbol. Cell values are two's complement with a
unit-power cell at RMS 4096 (a 4-QAM point is (+-2896, +-2896)).

ifft to hb_interp
~~~~~~~~~~~~~~~~~

On each ``bb_strobe`` the ifft presents the next time sample of the unload
bank, guard interval first, as ``ul_valid`` (one cycle, exactly 4 cycles after
``bb_strobe``) with ``ul_re[15:0]``, ``ul_im[15:0]``. If the symbol's transform
has not finished, the samples are zero and ``ul_underrun`` pulses with
``ul_valid``. The output scale is fixed: the documented gain of the transform
does not depend on the data.

hb_interp to upconv
~~~~~~~~~~~~~~~~~~~

On each ``hb_strobe`` (twice per baseband period) ``hb_valid`` pulses with
``hb_re[15:0]``, ``hb_im[15:0]`` at 96 kHz.

upconv to pads
~~~~~~~~~~~~~~

``dac_data[15:0]`` changes once per core cycle, from a register clocked on the
last cycle before the pad, in two's complement. ``dac_clk`` is forwarded by
``exc_core`` from the core clock tree.

Timing signals
--------------

``frame_tmr`` drives these to every unit that needs them. The strobes are
one cycle long, and the indices hold between strobes.

==================== ============================================================================
signal               meaning
==================== ============================================================================
``bb_strobe``        every ``BB_PERIOD`` cycles while aligned
``hb_strobe``        every ``BB_PERIOD``/2 cycles, one of them with ``bb_strobe``
``sym_strobe``       start of a symbol period (every 1280 ``bb_strobe``), when the IFFT banks rotate
``sym_index[3:0]``   symbol period within the transmission frame, 0 to 14
``frame_index[1:0]`` transmission frame within the super frame, 0 to 2
``frame_start``      with ``sym_strobe`` when a new transmission frame opens
``sf_start``         with ``frame_start`` when the new frame is frame 0
``realign``          the timer has started or restarted, and ``hb_interp`` and ``upconv`` clear their state
``tx_active``        the timer is aligned and transmitting
``st_aligned``       status: the last pulse came on time
``st_sync_lost``     status pulse: a pulse was missing or off schedule
``st_sf_mismatch``   status pulse: a pulse of the other kind than expected
==================== ============================================================================

The load for symbol period p happens in period p, the transform in p+1 and
the unload in p+2.

Registers (spi_regs outputs)
----------------------------

``cfg_tx_en``, ``cfg_mode_b``, ``cfg_occ[2:0]``, ``cfg_msc_qam[1:0]`` (0 4-QAM, 1
16-QAM, 2 64-QAM), ``cfg_sdc_qam`` (0 4-QAM, 1 16-QAM), ``cfg_prot[1:0]`` (MSC
protection level), ``cfg_bb_period[10:0]``, ``cfg_nco_freq[31:0]``. The mode
fields are the active copy. It follows the written register while the frame
timer is idle (``tx_active`` low) and loads from it only at ``sf_start`` while
the timer runs. Status inputs: ``st_underrun``, ``st_late_frame``,
``st_sync_lost``, ``st_sf_mismatch`` and ``st_fifo_overflow`` (pulses),
``st_fifo_level[10:0]`` and ``st_aligned``.

Memory BIST bus
---------------

``mbist`` drives one broadcast bus to every collar: ``bist_en``, ``bist_men``,
``bist_wen``, ``bist_ren``, ``bist_addr[10:0]``, ``bist_din[63:0]``,
``bist_sel[7:0]`` (one-hot macro select), and each collar returns
``bist_fail`` (sticky). ``func_hold`` holds the functional units in reset.
Macro order for ``bist_sel``: 0 ``u_fifo_mem``, 1 ``u_enc_mem0``, 2
``u_enc_mem1``, 3 ``u_ci_mem0``, 4 ``u_ci_mem1``, 5 ``u_fft_mem0``, 6
``u_fft_mem1``, 7 ``u_fft_mem2``. Units that own SRAMs pass the bus through to
their wrappers and collars as ports named ``bist_*``.

Shared memory ports
-------------------

Every SRAM is single-ported, and each unit that owns one settles the requests
that meet on its port in the same cycle by a fixed priority. The waiting
request is delayed, never lost, so the fixed read latencies at the unit
boundaries hold.

============================== ================================================ =====================================
macros                         priority, first to last                          the waiting request
============================== ================================================ =====================================
``u_fifo_mem``                 FIFO write, prefetch read                        the read is issued in the next cycle
                                                                                without a write
``u_enc_mem0``, ``u_enc_mem1`` filling bank: ``sf_rd_en`` label read, coder.    the coder waits
                               Finished bank: ``enc_rd_en`` read, coder
                               writes of SDC and FAC labels to both banks
``u_ci_mem0``, ``u_ci_mem1``   clear after reset, output read (``msc_rd_en``),  the label waits in an 8-entry queue
                               label write of the frame being interleaved
``u_fft_mem0`` to              load write, unload read, transform engine        no bank serves two roles in one
``u_fft_mem2``                                                                  symbol period, so requests meet
                                                                                only in the cycles after
                                                                                ``sym_strobe``, before the engine
                                                                                starts
============================== ================================================ =====================================

During a BIST run every owner is held in reset, so no functional request
meets a BIST access. In test mode the wrappers hold every enable low.
