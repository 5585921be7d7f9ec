Multilevel encoder
==================

The multilevel encoder (``mlc_enc``) takes the content server's bytes from the
input FIFO, sorts them by channel, and turns each block (one MSC multiplex
frame, one SDC block or one FAC block) into 6-bit cell labels. Each block is
scrambled for energy dispersal, split into its levels, and each level is coded
with the punctured mother code and bit-interleaved. The labels of the MSC go
into the filling one of two banks (``u_enc_mem0`` and ``u_enc_mem1``, both
``sram_1024x64``), where the cell interleaver reads them after the bank swap.
The FAC and SDC labels stay in the encoder and are read by the frame builder.

The DRM facts are those of ETSI ES 201 980, "Digital Radio Mondiale (DRM);
System specification": energy dispersal (clause 7.2.5), partitioning (clause
7.3.1), the mother code, puncturing and tail-bit puncturing (clause 7.3.2),
bit-wise interleaving (clause 7.3.3), the level bits of a cell (clause 7.4) and
the code rates of the MSC, SDC and FAC (clause 7.5). The bit-exact model is
``model/mlc_enc.py``. ``model/gen_code_tables.py`` writes ``mlc_enc_tables``
(cells per block, rates, interleaver choice, puncturing and tail patterns) from
it.

Scope
-----

The encoder covers robustness modes A and B, spectrum occupancies 0 to 5 and
the standard mapping (SM) with equal error protection: one protection level
(``PROT``) over the whole multiplex frame. Hierarchical mapping is not
supported. The SDC uses 4-QAM or 16-QAM at the rate that the standard ties to
that choice, and the FAC uses 4-QAM at its fixed rate over 65 cells.

=========== ====== ============== =========================================
block       QAM    PROT           code rate per level (R0, R1, R2)
=========== ====== ============== =========================================
MSC         4      0, 1           1/4; 1/3
MSC         16     0, 1           (1/3, 2/3); (1/2, 3/4)
MSC         64     0, 1, 2, 3     (1/4, 1/2, 3/4); (1/3, 2/3, 4/5);
                                  (1/2, 3/4, 7/8); (2/3, 4/5, 8/9)
SDC         4      none           1/2
SDC         16     none           (1/3, 2/3)
FAC         4      none           3/5
=========== ====== ============== =========================================

``PROT`` 2 and 3 act as 1 for 4-QAM and 16-QAM, ``MSC_QAM`` 3 acts as
64-QAM and occupancies 6 and 7 act as 5. The 4-QAM MSC rates are those that the
standard gives for 4-QAM in its MSC rate table.

Ports
-----

================== ====== ======================================================
port               dir    meaning
================== ====== ======================================================
cfg_mode_b         in     robustness mode (0 A, 1 B), active copy from spi_regs
cfg_occ[2:0]       in     spectrum occupancy
cfg_msc_qam[1:0]   in     MSC constellation
cfg_sdc_qam        in     SDC constellation
cfg_prot[1:0]      in     MSC protection level
rd_valid           in     FIFO word available
rd_ready           out    word taken in this cycle
rd_data[31:0]      in     FIFO word (sof, chan, count, three bytes)
mux_strobe         in     multiplex-frame boundary, swaps the banks
frame_start        in     transmission-frame start, opens a FAC slot
sf_start           in     super-frame start, opens an SDC slot
enc_rd_en          in     read of the finished bank
enc_rd_addr[9:0]   in     word address
enc_rd_data[63:0]  out    read data, two cycles after the request
enc_frame_ok       out    the finished bank holds a complete frame
sf_rd_en           in     FAC or SDC label request
sf_rd_chan         in     0 SDC, 1 FAC
sf_rd_index[10:0]  in     cell index within the block
sf_rd_label[5:0]   out    label, three cycles after the request
st_late_frame      out    one-cycle pulse per late block
bist_*             in/out memory BIST bus, ``bist_sel[1]`` and ``bist_sel[2]``
                          select ``u_enc_mem0`` and ``u_enc_mem1``,
                          ``bist_dout0`` and ``bist_dout1`` go to their collars
================== ====== ======================================================

Coding
------

A block starts at a byte with ``sof`` of its channel. Its bits are taken most
significant bit first. The configuration is sampled at that byte and held for
the block. Of the block's bits, the first L are used, where L is the sum of the
information bits of its levels. Bits past L in the last byte are padding and
are ignored, so the server sends ceil(L / 8) bytes.

Energy dispersal adds the sequence of X^9 + X^5 + 1 to the L bits, the register
set to all ones at the start of every block. The sequence starts with
0000 0111 1011 1110.

The scrambled bits are split into the levels in order: the first M0 bits go to
level 0, the next M1 to level 1 and the next M2 to level 2. For the MSC and SDC
with N cells per block and a level rate RX/RY,

   M_p = RX floor((2N - 12) / RY),    r_p = (2N - 12) - RY floor((2N - 12) / RY).

The FAC carries 72 bits.

Each level is coded by the rate-1/4 mother code with constraint length 7 and the
generators 133, 171, 145 and 133 (octal, over a_i to a_i-6), starting from the
zero state. Each level is followed by six zero tail bits. The information bits
are punctured with the level's pattern, and the tail bits of the MSC and SDC
with the tail pattern r_p, which keeps 12 + r_p of the 24 tail bits. The FAC
tail goes on with the 3/5 data pattern, which gives 130 bits. Every level then
holds exactly 2N coded bits, emitted as b0, b1, b2, b3 of each input bit.

The bit counts L at occupancy 5 are:

======= ===== ====== ========= =========
block   QAM   PROT   mode A    mode B
======= ===== ====== ========= =========
MSC     4     0      3056      2384
MSC     4     1      4074      3178
MSC     16    0      12222     9534
MSC     16    1      15280     11920
MSC     64    0      18336     14304
MSC     64    1      21998     17162
MSC     64    2      25976     20264
MSC     64    3      28788     22456
SDC     4            840       656
SDC     16           1680      1311
FAC     4            72        72
======= ===== ====== ========= =========

The coded bits of a level are interleaved with the permutation of clause 7.3.3
over 2N bits: s is the smallest power of two not below 2N, q = s/4 - 1,
Pi(0) = 0 and Pi(i) = (t0 Pi(i-1) + q) mod s, repeated while the value is 2N or
more. Output bit i of the level is coded bit Pi(i). t0 is 21 for 4-QAM, 13 and
21 for levels 0 and 1 of 16-QAM, and 13 and 21 for levels 1 and 2 of 64-QAM,
whose level 0 is not interleaved.

Cell k takes output bits 2k (real) and 2k+1 (imaginary) of each level, placed
in the label as in the chip's label table: level p of 16-QAM and 64-QAM in
bits 5 - 2p and 4 - 2p, 4-QAM in bits 3 and 2, and zeros elsewhere.

Banks and timing
----------------

The coder handles one byte at a time and keeps a state (level, coded-bit count,
puncturing phase, encoder register and scrambler) for each channel, so the
channels can be interleaved at byte boundaries. Each information bit takes four
cycles, and each coded bit is written at once into a scratch area of the bank
with a one-bit mask. When a level is complete its tail is coded and the level is
interleaved from the scratch area into the labels: one read and one masked write
per bit, four cycles a bit. Level 0 writes the whole label field of each cell
(and bits 63 to 60, and the slots past N in the last word), so nothing of an
older frame remains. A 64-QAM frame in mode A took 240,000 to 260,000 cycles
in the run of the unit test with ``PROT`` 1 recorded with commit 69761d5.

The largest load is mode A at occupancy 5 with 64-QAM and ``PROT`` 3 (28,788
bits), together with the 16-QAM SDC block and the two FAC blocks that can fall
between two strobes. The unit test codes this set in 289,755 cycles (run recorded with commit
a02965f). At
``BB_PERIOD`` 32 the shortest time between two multiplex-frame strobes in that
mode is 573,600 cycles (multiplex frames 1 and 2, which lie in transmission
frames 1 and 2), so the coder uses 50.5% of it and keeps a margin of 49.5%.

============ ============== ====================================================
words        region         use
============ ============== ====================================================
0 to 611     MSC labels     ten labels a word, cell k in word k/10, filling bank only
612 to 803   MSC scratch    coded bits of one level, filling bank only
804 to 830   SDC scratch    both banks
831 to 833   FAC scratch    both banks
834 to 1003  SDC labels     two blocks of 85 words, both banks
1004 to 1017 FAC labels     two blocks of 7 words, both banks
============ ============== ====================================================

The SDC and FAC regions are written into both banks in the same cycle, so they
are identical in both, and each bank always serves them. The filling bank is
read for the frame builder, and the finished bank for the interleaver.

Bank access has fixed priorities. A label request on ``sf_rd_en`` in cycle t is
turned into a word address and registered, and it reads the filling bank in
cycle t + 1, ahead of the coder, so ``sf_rd_label`` is valid in cycle t + 3. On
the finished bank, ``enc_rd_en`` in cycle t wins over the coder's SDC and FAC
writes, which need both banks free in the same cycle, and ``enc_rd_data`` is
valid in cycle t + 2. The coder waits, so both read ports keep these fixed
latencies. ``sf_rd_label`` is 0 when the requested block is not valid.

Swaps and late blocks
---------------------

Every pulse opens one slot of its channel. The MSC slot is the cycle of
``mux_strobe``. The FAC and SDC slots are the cycle after ``frame_start`` and
``sf_start``, because ``spi_regs`` loads the active mode of a new super frame
at the edge that ends the ``sf_start`` cycle. At its slot a complete MSC frame
in the filling bank becomes the finished bank, and ``enc_frame_ok`` is high
until the next strobe. A complete FAC block becomes the one in use at its
slot, and likewise a complete SDC block. Each block in use stays unchanged
until the next slot of its channel. Labels read with ``sf_rd_en`` change to
the new block from the second cycle after ``frame_start`` or ``sf_start``.

Each block records the active mode (``cfg_mode_b``, ``cfg_occ``,
``cfg_msc_qam``, ``cfg_sdc_qam`` and ``cfg_prot``, all five fields for every
channel) at its first byte. A block is late at its slot when it is not
complete, or when it is complete but its recorded mode differs from the
active mode in the slot cycle. A block whose first byte would be taken in the
cycle of its own late slot is late as well. No swap takes place for a late
block: the interleaver gets ``enc_frame_ok`` low and sends a frame of label 0
in that slot, or the frame builder reads label 0 for the whole FAC or SDC
block. ``st_late_frame`` is high for one cycle after each slot cycle that
finds one or more blocks late. A late block is discarded, including the byte
in hand and every later byte of its channel up to the next ``sof``. The next
block then fills in the normal way and is used at the next slot, in its own
slot. A complete block that is dropped for its mode leaves the channel free,
so a ``sof`` byte that was waiting behind it starts the next block at once.

A new mode therefore costs every block in hand at the ``sf_start`` where it
becomes active. The FAC and SDC blocks of that super frame's first slots and
its first multiplex frame are sent as zeros with ``LATE_FRAME``, and the
blocks that start after the slot are coded in the new mode.

The unit takes no symbol strobe, and a restart of symbol 0 without
``frame_start`` leaves every block in use. When the frame timer raises
``frame_start`` twice, one or two cycles apart (frame 0 by its count, then
frame 1 on a late frame pulse), each pulse opens its own FAC slot. The second
slot cannot find the next FAC block complete, so that block is late, and the
block after it is used at the following ``frame_start``. The SDC block opened
by the first pulse stays in use for the super frame.

A byte with ``sof`` of a channel whose block is still incomplete starts a new
block there, and the incomplete block is discarded. This is how a fragment left
by ``strm_rst_n`` is removed. A byte without ``sof`` for a channel with no block
in progress is dropped, and so is every byte of channel 3.

Stalls and the content server's byte order
------------------------------------------

``rd_ready`` is low while a word is in hand. The coder holds a byte for as long
as it needs it (four cycles per information bit, and the interleaving of a
level). The only blocking stall is a byte with ``sof`` for a channel whose
previous block is complete and waiting for its pulse. That byte, and every word
behind it in the FIFO, waits until the pulse. To keep such a stall from delaying
a block that is needed, the server must follow these rules:

* Each channel leads by at most one block: the MSC frame for slot n+1 starts
  only after the ``mux_strobe`` of slot n, the FAC block for transmission frame
  n+1 only after the start of frame n, and the SDC block for super frame n+1
  only after the start of super frame n.
* Within those limits, the bytes of a block needed earlier go first.

A frame whose first byte arrives after its strobe is taken for the next slot.

Reset and configuration
-----------------------

``rst_n`` clears every block and both banks' roles (bank 0 filling, no valid
FAC or SDC block, ``enc_frame_ok`` low). The bank contents are not cleared;
they are never used before a block has been written. The configuration and
the recorded mode of a block are both taken at its first byte, so a change of
the active mode applies to blocks that start after it.

Verification
------------

``tests/units/mlc_enc/run.sh`` checks the model against figures worked by hand
(scrambler start, generator taps, pattern weights, FAC length, SDC bit counts,
small permutations), then runs the RTL in Verilator against the model. Each of
four runs (modes A and B, occupancy 5, 64-QAM and 16-QAM, SDC 4-QAM and 16-QAM)
sends eight multiplex frames, five FAC and three SDC blocks with the channels
mixed in words of one to three bytes, including a late MSC frame and a late FAC
block (the strobe comes with 5,000 of 6,118 cells' bits in hand), fragments cut
by a new ``sof``, and a frame that stalls until a strobe. Two runs add random
reads on both ports during coding. A mode-change run codes one block of each
channel in mode A, occupancy 5, then changes to mode B, occupancy 3 at a
super-frame start, and checks that the blocks in hand are sent as zeros with
``LATE_FRAME`` and the next ones are used. Two runs raise ``frame_start`` twice,
one and two cycles apart, with the next FAC block waiting behind the one in
hand, and check that it is late and that the block after it is used in the
next frame. A last run codes the largest load above and fails if it takes
longer than the shortest strobe interval at ``BB_PERIOD`` 32. The banks and
labels are compared word for word at every strobe and frame start. The
expected slot outcome comes from ``slot_labels()`` in the model.

The mode-change run and the run with the pulses one cycle apart fail on the
encoder before the mode record. There the stale blocks were used, and the
FAC block that started in the cycle of the second slot was kept and used one
frame late, which left the FAC channel a block behind the server for good.
