Cell interleaver
================

The cell interleaver (``cell_ilv``) applies the MSC long interleaving of ETSI
ES 201 980, "Digital Radio Mondiale (DRM); System specification", clause 7.6,
with depth D = 5 multiplex frames. Cell i of output frame n is cell Pi(i) of
input frame n - (i mod 5), where Pi is the permutation of clause 7.3.3 with
t0 = 5 over N_MUX cells (s the smallest power of two not below N_MUX,
q = s/4 - 1, Pi(0) = 0, Pi(i) = (5 Pi(i-1) + q) mod s, repeated while the value
is N_MUX or more). Input frames before the first one after reset, frames that
the encoder did not complete in time, and frames written before a change of
N_MUX count as all label 0. The bit-exact model is ``model/cell_ilv.py``.

Storage
-------

The labels are held in two ``sram_2048x64`` banks (``u_ci_mem0`` and
``u_ci_mem1``), ten labels a word in the same layout as the encoder banks
(label i in bits 6(i mod 10)+5 to 6(i mod 10) of word i/10, bits 63 to 60
zero). There are six frame slots of 640 words, slots 0 to 2 in ``u_ci_mem0``
and 3 to 5 in ``u_ci_mem1``, each at word 640 (slot mod 3). A slot needs at most
612 words (6,118 cells in mode A at occupancy 5), so six frames take 36,708 of
the 40,960 label places.

Each slot holds one input frame already permuted: slot word w, field f holds
cell Pi(10w + f) of that frame. Output frame n then reads cell i from the slot
of frame n - (i mod 5), at position i. Five slots hold the frames that the
current output frame needs, and the sixth is written with the next frame, so
the frame being read is never overwritten.

Ports
-----

================== ====== ======================================================
port               dir    meaning
================== ====== ======================================================
n_mux[12:0]        in     MSC cells per multiplex frame, sampled after the strobe
mux_strobe         in     multiplex-frame boundary
enc_rd_en          out    read of the encoder's finished bank
enc_rd_addr[9:0]   out    word address
enc_rd_data[63:0]  in     read data, two cycles after the request
enc_frame_ok       in     the finished bank holds a complete frame
msc_ready          out    the output frame can be read
msc_rd_en          in     label request
msc_rd_index[12:0] in     cell index within the output frame
msc_rd_label[5:0]  out    label, three cycles after the request
bist_*             in/out memory BIST bus, ``bist_sel[3]`` and ``bist_sel[4]``
                          select ``u_ci_mem0`` and ``u_ci_mem1``
================== ====== ======================================================

Operation
---------

After ``rst_n`` the unit clears both banks, one word a cycle in each, for 2,048
cycles, so every slot reads as label 0. ``msc_ready`` is low until the first
frame after reset has been written. A strobe during the clear is held and its
frame is written when the clear ends, so every strobe is answered by
``msc_ready`` and the frame builder cannot wait for it forever.

In the cycle after ``mux_strobe`` the unit samples ``enc_frame_ok`` and
``n_mux`` and starts writing the new frame into the next slot (slot numbers
count 0 to 5 and wrap). The permutation generator makes two steps a cycle, so a
value of N_MUX or more costs a cycle only when two follow each other. For each
output position i in turn it reads the encoder's word Pi(i)/10, takes field
Pi(i) mod 10 two cycles later and writes it to position i of the slot with the
6-bit field mask. With ``enc_frame_ok`` low the encoder is not read and every
label written is 0. An eight-entry queue between the encoder read and the bank
write absorbs the cycles in which an output read uses the same bank.

``msc_ready`` falls in the cycle after ``mux_strobe`` and rises in the cycle
after the last label of the new frame is written. Only then does the output
frame change to the new one, so a read between the strobe and ``msc_ready``
still returns the previous output frame. The write takes N_MUX cycles plus
about 6% for skipped values, about 6,500 cycles in mode A at occupancy 5
(6,800 in the unit test recorded with commit 69761d5, with output reads in a
quarter of the cycles). The
strobes must be at least 8,000 cycles apart. A strobe during a write starts the
new frame in the same slot, and the unfinished frame is lost.

Output reads
------------

``msc_rd_en`` with ``msc_rd_index`` k in cycle t gives ``msc_rd_label`` in cycle
t + 3. In cycle t the index is split into k/10, k mod 10 and k mod 5, and the
slot (newest slot minus k mod 5, modulo 6) gives the bank and the word address,
which are registered. A read in the cycle that completes a frame already uses
the new newest slot. In cycle t + 1 the read is issued from these registers,
ahead of any label write to the same bank. The field is selected from the
registered read data in cycle t + 3. Indices of N_MUX or more return whatever
the slot holds there.

Both divisions by 10 (this one and the encoder word address of the frame write)
are computed as q = (3277 floor(x / 2)) >> 14, which is exact below 8,192, with
3277 = 4 x 819 + 1 and 819 = 3 x 273, so that they take four adders each. k mod 5
is the sum of the hexadecimal digits of k modulo 5, computed beside the
quotient.

Changes of N_MUX
----------------

Each slot has a valid flag, and a read from a slot whose flag is clear gives
label 0. The flags are cleared by ``rst_n``. When the ``n_mux`` sampled after a
strobe differs from that of the frame before, the new frame retires the
history: in the cycle after its last label is written, when the output frame
changes, its own slot becomes the only valid one. Until then reads return the
previous output frame in full. A strobe that cuts such a write short passes
the change on to the frame that replaces it. The first output frame after a
change of N_MUX is therefore the new frame at every fifth cell and label 0
elsewhere, exactly as after reset, and the history refills over the next four
frames. A change of mode that keeps N_MUX keeps the history.

Verification
------------

``tests/units/cell_ilv/run.sh`` checks the model against a permutation worked by
hand (N = 20) and the frame delays, then runs the RTL in Verilator with a
stand-in of the encoder bank. It sends nine frames in mode A (64-QAM) and eight
in mode B (16-QAM), both at occupancy 5, with one late frame each, reads every
output frame in full and compares it with the model, and checks that random
reads between each strobe and ``msc_ready`` return the previous output frame.
A third run changes N_MUX from 6,118 (mode A, occupancy 5) to 2,337 (mode B,
occupancy 3) and back, with a late frame after the second change. A fourth
run raises the first strobe 300 cycles after reset, inside the clear. Both
fail on the unit without the valid flags and the held strobe.
