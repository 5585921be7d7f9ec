Frame builder
=============

The frame builder (``frame_bld``) fills the IFFT load bank with one OFDM
symbol per ``sym_strobe``. It walks the carriers of the active robustness mode
from k = -N/2 to N/2-1 at one carrier per cycle, decides the kind of each cell
from the frame tables, fetches a label where the cell carries data, maps it to a
constellation point and writes the point to bin k mod N (N = 1152 in mode A,
1024 in mode B). Every bin is written exactly once per symbol, bins outside the
occupied range and the unused carriers with 0. ``ld_done`` follows the last
write.

The DRM facts (carrier ranges, reference cells, FAC positions, cell counts and
QAM mappings) are those of ETSI ES 201 980, "Digital Radio Mondiale (DRM);
System specification", clauses 7 and 8, for robustness modes A and B and
spectrum occupancies 0 to 5. They are held as data in ``model/drm_tables.py``,
and ``model/gen_frame_tables.py`` writes the four table ROMs
(``frame_bld_cfg_rom``, ``frame_bld_gain_rom``, ``frame_bld_pos_rom`` and
``frame_bld_trig_rom``) from it. The bit-exact model is
``model/frame_bld.py``.

Ports
-----

================== ====== ======================================================
port               dir    meaning
================== ====== ======================================================
cfg_mode_b         in     robustness mode (0 A, 1 B), active copy from spi_regs
cfg_occ[2:0]       in     spectrum occupancy, 6 and 7 are taken as 5
cfg_msc_qam[1:0]   in     MSC constellation: 0 4-QAM, 1 16-QAM, 2 and 3 64-QAM
cfg_sdc_qam        in     SDC constellation: 0 4-QAM, 1 16-QAM
sym_strobe         in     build symbol ``sym_index`` of frame ``frame_index``
sym_index[3:0]     in     symbol within the transmission frame, 0 to 14
frame_index[1:0]   in     transmission frame within the super frame, 0 to 2
frame_start        in     with ``sym_strobe``: a new transmission frame opens
n_mux[12:0]        out    MSC cells per multiplex frame
n_sdc[10:0]        out    SDC cells per super frame
n_l[3:0]           out    dummy cells at the end of the super frame
mux_strobe         out    one cycle before the first MSC cell of a multiplex frame
sf_rd_en           out    FAC or SDC label request
sf_rd_chan         out    0 SDC, 1 FAC
sf_rd_index[10:0]  out    cell index within the FAC or SDC block
sf_rd_label[5:0]   in     label, three cycles after the request
msc_ready          in     the interleaver's output multiplex frame can be read
msc_rd_en          out    MSC label request
msc_rd_index[12:0] out    cell index within the multiplex frame
msc_rd_label[5:0]  in     label, three cycles after the request
ld_wr_en           out    load bank write
ld_wr_bin[10:0]    out    IFFT bin
ld_wr_re[15:0]     out    real part, two's complement
ld_wr_im[15:0]     out    imaginary part, two's complement
ld_done            out    one cycle, in the cycle after the last write of a symbol
================== ====== ======================================================

Every output is reset. ``n_mux``, ``n_sdc`` and ``n_l`` follow the mode inputs
two cycles after they change, which is three cycles after ``sf_start``.

Cell kinds
----------

Each carrier k of symbol s in transmission frame f is given the first kind in
this list that applies:

1. Unused: k outside kmin to kmax of the occupancy, or an unused carrier
   (k = -1, 0, 1 in mode A, k = 0 in mode B). Value 0.
2. Time reference: s = 0 and k in the time reference table (clause 8.4.3).
3. Frequency reference: k in the frequency reference table (clause 8.4.2).
4. Gain reference: k = k0 + x (s mod y) + x y p for an integer p (clause
   8.4.4), with x, y, k0 = 4, 5, 2 in mode A and 2, 3, 1 in mode B.
5. FAC: k in the FAC table for symbol s (clause 8.5.2).
6. SDC: f = 0 and s = 0 or 1.
7. MSC: every other cell.

The time and frequency reference phases take precedence over the gain
reference formula where the positions coincide. The phase index of a gain
reference is

  theta = (4 Z[n][m] + p W[n][m] + p^2 (1 + s) Q) mod 1024, with n = s mod y and m = floor(s / y),

and every reference cell has the value a exp(j 2 pi theta / 1024), with a =
sqrt(2) for time, frequency and ordinary gain references and a = 2 for the gain
references on the four boosted carriers of the occupancy (kmin, kmin + x, kmax -
x and kmax).

FAC cells take labels 0 to 64 of the frame's FAC block in carrier order, symbol
by symbol. SDC cells take labels 0 to N_SDC - 1 of the super frame's SDC block.
The MSC cells of a super frame, in symbol and carrier order, are the three
multiplex frames end to end followed by N_L dummy cells: MSC cell i of the super
frame is cell i mod N_MUX of multiplex frame floor(i / N_MUX) while i < 3
N_MUX.

Frame tables
------------

The counts below are computed by the model from the position rules, and the
unit test checks them against the standard's tables (3 N_MUX + N_L and N_SDC).
The multiplex-frame boundary that falls inside frame 1 is the MSC cell of frame
1 at which multiplex frame 1 begins.

==== === ==== ==== ===== ===== === ========= ============= ==============
mode occ kmin kmax N_SDC N_MUX N_L MSC in f0 MSC in f1, f2 boundary in f1
==== === ==== ==== ===== ===== === ========= ============= ==============
A    0   2    102  167   1259  1   1148      1315          111
A    1   2    114  190   1422  2   1296      1486          126
A    2   -102 102  359   2632  1   2393      2752          239
A    3   -114 114  405   2959  0   2689      3094          270
A    4   -98  314  754   5464  2   4962      5716          502
A    5   -110 350  846   6118  0   5554      6400          564
B    0   1    91   130   966   2   880       1010          86
B    1   1    103  150   1110  0   1010      1160          100
B    2   -91  91   282   2051  0   1863      2145          188
B    3   -103 103  322   2337  2   2123      2445          214
B    4   -87  279  588   4249  0   3857      4445          392
B    5   -99  311  662   4774  1   4333      4995          441
==== === ==== ==== ===== ===== === ========= ============= ==============

Cell values
-----------

A unit-power cell has an RMS of 4096. The constellation levels per axis are
rounded to the nearest integer and indexed by the label bits of
``doc/units.rst`` (b5 first):

=========== =================== =====================================================
QAM         index, real (imag)  level for index 0, 1, 2, ...
=========== =================== =====================================================
4-QAM       b3 (b2)             2896, -2896
16-QAM      b5 b3 (b4 b2)       3886, -1295, 1295, -3886
64-QAM      b5 b3 b1 (b4 b2 b0) 4424, -632, 1896, -3160, 3160, -1896, 632, -4424
=========== =================== =====================================================

FAC cells are 4-QAM, SDC cells use the SDC constellation and MSC cells the MSC
constellation. The first dummy cell is (u, u) and the second (u, -u), where u is
the unit level of the MSC constellation (2896, 1295 or 632). The 4-QAM value
follows the same rule and has not been checked against the standard.

A reference cell is read from a first-octant table of 129 entries per amplitude
(5792.62 and 8192 LSB), T[j] = (round(A cos(2 pi j / 1024)), round(A sin(2 pi j
/ 1024))) for j = 0 to 128, rounding halves up. With q = theta[9:8] and r =
theta[7:0], (c, s) = T[r] for r up to 128, and the swapped pair of T[256 - r]
otherwise. The cell is (c, s), (-s, c), (-c, -s) or (s, -c) for q = 0 to 3.
Every reference value is the exactly rounded a exp(j 2 pi theta / 1024), which
the unit test checks for all 1024 phases.

Timing
------

The unit takes the symbol and frame index on ``sym_strobe`` and the mode one
cycle later, when the active mode registers of ``spi_regs`` have been loaded by
``sf_start``. A mode applied at ``sf_start`` therefore takes effect from symbol
0 of that super frame. Three setup cycles load the tables, then one carrier
enters the pipeline per cycle:

===== ===========================================================================
stage work
===== ===========================================================================
0     carrier and bin counters, gain reference offset and phase recursion
1     range, FAC and reference position decode
2     cell kind, label index counters, multiplex-frame stall
3     ``sf_rd_*`` and ``msc_rd_*`` requests
4     octant reduction of the reference phase
5     reference table
6     reference quadrant, FAC, SDC and MSC labels valid
7     labels registered
8     QAM mapping, ``ld_wr_*`` registered
===== ===========================================================================

Without a stall, ``ld_done`` is asserted N + 12 cycles after the ``sym_strobe``
cycle (1164 in mode A, 1036 in mode B).

When the first MSC cell of a multiplex frame reaches stage 2, the stages 0 to 2
stop and ``mux_strobe`` is raised for one cycle. ``msc_ready`` is ignored in the
strobe cycle and the cycle after it, and from the next cycle on the unit waits
for it to be high. The cell's ``msc_rd_en`` is asserted two cycles after the
first cycle with ``msc_ready`` high. The first MSC cell of every super frame is
preceded by a strobe in the same way. At most one boundary falls in a symbol,
because N_MUX exceeds the MSC cells of any symbol, so a symbol takes N + 16
cycles plus the interleaver's time to raise ``msc_ready``. At ``BB_PERIOD`` 32
(40,960 cycles) this leaves 39,780 cycles in mode A for the interleaver.

Counters and special cases
--------------------------

The FAC and SDC indices and the multiplex-frame position are reloaded at the
start of every symbol 0, from the cell counts of the preceding frames of the
super frame, so the unit recovers from a realigned frame at the next frame
start. A ``sym_strobe`` that arrives before ``ld_done`` cuts the symbol short:
the pipeline is cleared and the new symbol is started without ``ld_done`` for
the old one. The label counters then stay where the cut symbol left them until
the next symbol 0, and the wait for ``msc_ready`` continues into the new
symbol.

The unit keeps the index of the multiplex frame that the interleaver outputs
(the one of the last strobe). Only ``frame_start`` marks a new frame, and a
``sym_strobe`` with ``sym_index`` 0 but without it restarts symbol 0 of the
same frame. The rules are:

* A strobe is raised before an MSC cell when the cell is the first of its
  multiplex frame, or the first MSC cell issued since the last
  ``frame_start``, and its multiplex frame is not the one in use.
* ``frame_start`` with ``frame_index`` 0 forgets the frame in use, so the first
  MSC cell of every super frame is strobed.
* A restarted symbol 0 reloads the counters of the frame's start, reads the
  FAC and SDC blocks in use again from label 0, and raises no strobe for a
  multiplex frame already in use. After a restart past a boundary, the MSC
  cells before the boundary are read from the newer multiplex frame in use,
  and the boundary is not strobed again.
* When frame 1 opens one or two cycles after frame 0 (``frame_start`` twice),
  frame 0 builds no cell, and frame 1 strobes multiplex frame 0 at its first
  MSC cell, so the super frame still has three strobes.

The rules give at most one strobe per multiplex frame between two super-frame
starts and restore the normal sequence at the next ``frame_start`` with
``frame_index`` 0. A strobe is raised only after ``msc_ready`` has answered the
previous one, so the interleaver writes are never cut by this unit.

Verification
------------

``tests/units/frame_bld/run.sh`` checks the tables and runs the RTL in Verilator
with label sources that return a fixed pattern of the channel, block and index,
and an interleaver stand-in that drops ``msc_ready`` on ``mux_strobe`` and raises
it several thousand cycles later. Every bin of every symbol is compared with
``build_symbol()``, together with the multiplex-frame strobes, ``ld_done``, and
``n_mux``, ``n_sdc`` and ``n_l``.

============= ============================================ ============ =============
run           modes                                        super frames longest build
============= ============================================ ============ =============
mode_a_occ5   A, occupancy 5, 64-QAM MSC, 16-QAM SDC       1            6168 cycles
mode_b_occ5   B, occupancy 5, 16-QAM MSC, 4-QAM SDC        1            6040 cycles
mode_change   A occupancy 4 (N_L 2), then B occupancy 3    2            10168 cycles
              with 4-QAM MSC, applied at ``sf_start``
============= ============================================ ============ =============

A fourth run (``restarts_a3``, mode A, occupancy 3, 64-QAM, symbols of 16,384
cycles) replaces the stand-in timer with a script of 132 symbol strobes: a
restart of symbol 0 of frame 1 after its multiplex-frame boundary, frame 1
opened two cycles after frame 0, a restart of symbol 0 of frame 0 after its
strobe, and frame 1 opened one cycle after frame 0. The FAC and SDC stand-ins
return the block counted by ``frame_start``, and the expected strobes come from
``MuxState`` in the model. It expects 11 strobes and fails on the unit that
reloaded its strobe state at every symbol 0.

The four runs and the table checks gave 1,206 passed, 0 failed, in the run
recorded with commit 962c28a. The longest
builds are measured from the cycle before ``sym_strobe`` and include an
``msc_ready`` delay of 5,000 cycles (9,000 in the mode change
run).

Size
----

In a run recorded with commit 962c28a, synthesized alone with Yosys
(``read_slang``, ``synth -flatten``, ``abc -D 9000``
mapped to the SG13G2 slow library), the unit has 3,281 cells, of which 570 are
flip-flops, and about 52,700 um2 of cell area before scan. OpenSTA at the slow
corner, without wires, scan or buffering, gives a worst register-to-register
arrival of 6.4 ns (slack 4.96 ns).
