Release 2.0: a new base with spare cells
========================================

Release 2.0 is built from RTL again. Release 1.1's function (``CTRL`` bit
1, ``OFFSET_BINARY``) is part of the sources, the core holds spare cells
for metal-only fixes, and the flow constraint that timed the tester's scan
enable into the SPI registers against ``spi_sclk`` is put right. The die,
floorplan, pads, supply grid and DAC stage are those of release 1.0.

What changed and why
--------------------

- Sources (commit 78ee8a4). The ECO's RTL, model, unit-test and bench
  patches are applied to ``rtl/``, ``model/``, ``tests/units/``, ``tb/``
  and ``design.json``, so no patch has to be carried; the lock holds
  release 1.1's bench. ``make vectors`` with the merged model rewrote
  ``tests/cases/*.hex`` byte for byte; ``make units`` (every unit test) and
  ``make bench`` (3 of 3, twelve runs) passed. The ECO's folder, its
  configuration, make file, CI steps, self-test case and hand-off option
  left main in the same commit.
- Spare cells (commits 90333f3 and 2844062): 38 clusters placed after
  global placement, as the floorplan chapter derives. A later fix can then
  be made in the metal layers alone, without new base layers.
- The flow SDC (commit 90333f3): a false path from ``core_clk`` through
  ``strm_valid`` to ``spi_sclk``. In test mode the SPI registers take the
  group clock through the SPI clock multiplexer, whose test input the flow
  SDC disables, and ``shift.sdc`` times that path for sign-off; against
  ``spi_sclk`` the scan enable's ``core_clk`` input delay met the crossing's
  bound instead, a path that no mode has (-0.188 ns at global route in
  release 1.0). At global route of this base, ``report_checks -from
  strm_valid -to [get_clocks spi_sclk]`` finds no path; the scan enable's
  path into the SPI registers' own ``core_clk`` register ``cfg_bb_period``
  reads +1.769 ns.
- A second electrical repair after legalization in the placement stage
  (commit 90333f3), and a slew repair on the extracted wires in the ECO
  stage's last step (commits e80f7f6 and b1f506f), each for a miss found on
  the way (below).

The IFFT is unchanged (design review A2: the locked ``spi`` run binds a
mode-B transform to about 6,398 cycles), and the RTL is otherwise as
frozen.

The spare cells
---------------

``flow/scripts/spares.tcl`` adds them in the placement stage, after global
placement and before electrical repair; the floorplan chapter derives the
count and the places. After global placement the design has 52,895 logic
cells, which gives round(0.01 x 52,895 / 14) = 38 clusters.

========================= =========================================== =======
cell                      function                                    count
========================= =========================================== =======
``sg13g2_nand2_1``        NAND2, two a cluster                        76
``sg13g2_nor2_1``         NOR2, two a cluster                         76
``sg13g2_inv_1``          inverter, two a cluster                     76
``sg13g2_xor2_1``         XOR2                                        38
``sg13g2_mux2_1``         MUX2                                        38
``sg13g2_a21oi_1``        AOI21                                       38
``sg13g2_o21ai_1``        OAI21                                       38
``sg13g2_buf_1``          buffer, two a cluster                       76
``sg13g2_sdfrbpq_1``      scan flop with reset, two a cluster         76
``sg13g2_tielo``          tie cell, four a cluster (29 inputs)        152
========================= =========================================== =======

532 spare cells and 152 tie cells take 9,928 um2. Each gate and flop has
the drive strength that the design uses most (size 1 in every family);
buffers, which only repair adds, take size 1, the size of 4,815 of the
6,345 buffers in release 1.0's final database.

Eight clusters sit at the control logic, each at the median of its unit's
registers after global placement; 30 are spread over the cell area, each at
the grid point farthest from every cluster before it. Each spare flop takes
the clock of the group clock gate, and the reset, of the functional
register nearest its cluster's point. The places are those written to
``build/flow/spares.txt`` and read back from the final database by ``make
spares`` (the centre of each cluster's cells):

======== ====== ====== ========= ===== =============
cluster  x (um) y (um) place     group reset
======== ====== ====== ========= ===== =============
spare_00 1733   2041   spi_regs  2     grst_n[2]
spare_01 1614   1842   frame_tmr 0     unit_rst_n[0]
spare_02 899    1877   mlc_enc   0     unit_rst_n[0]
spare_03 1314   1967   cell_ilv  1     unit_rst_n[1]
spare_04 1401   1802   frame_bld 3     unit_rst_n[3]
spare_05 1139   902    ifft      0     unit_rst_n[0]
spare_06 1563   2100   mbist     2     grst_n[2]
spare_07 1720   2170   jtag_tap  2     grst_n[2]
spare_08 2706   1144   spread    2     unit_rst_n[2]
spare_09 426    2469   spread    1     unit_rst_n[1]
spare_10 2026   747    spread    0     unit_rst_n[0]
spare_11 2547   1904   spread    3     unit_rst_n[3]
spare_12 2107   1506   spread    2     unit_rst_n[2]
spare_13 1666   1105   spread    1     unit_rst_n[1]
spare_14 2267   2185   spread    3     unit_rst_n[3]
spare_15 1106   1545   spread    0     unit_rst_n[0]
spare_16 746    2267   spread    3     unit_rst_n[3]
spare_17 1506   747    spread    1     unit_rst_n[1]
spare_18 2226   1065   spread    2     unit_rst_n[2]
spare_19 2507   784    spread    2     unit_rst_n[2]
spare_20 2786   1624   spread    2     unit_rst_n[2]
spare_21 2067   1903   spread    3     unit_rst_n[3]
spare_22 2386   1345   spread    2     unit_rst_n[2]
spare_23 866    1065   spread    0     unit_rst_n[0]
spare_24 1746   1545   spread    1     unit_rst_n[1]
spare_25 2308   1703   spread    2     unit_rst_n[2]
spare_26 1306   1106   spread    2     unit_rst_n[2]
spare_27 1786   865    spread    0     unit_rst_n[0]
spare_28 946    746    spread    0     unit_rst_n[0]
spare_29 826    1624   spread    0     unit_rst_n[0]
spare_30 466    2184   spread    1     unit_rst_n[1]
spare_31 1866   1745   spread    1     unit_rst_n[1]
spare_32 1946   1028   spread    1     unit_rst_n[1]
spare_33 2067   1226   spread    1     unit_rst_n[1]
spare_34 2506   1545   spread    2     unit_rst_n[2]
spare_35 1226   2184   spread    1     unit_rst_n[1]
spare_36 1986   2146   spread    3     unit_rst_n[3]
spare_37 1426   1546   spread    3     unit_rst_n[3]
======== ====== ====== ========= ===== =============

The run
-------

The flow ran in the project's build folder at eight threads: synthesis to
global route at commit 90333f3, from placement again at commit 2844062 (the
spares' supply pins), the ECO stage's ``mend`` step and ``final`` again at
commits e80f7f6 and b1f506f (see "What failed on the way"). Every other
stage's inputs were unchanged, so its database is the one that make would
build from a clean checkout of commit b1f506f; that checkout's run has not
been made. Sign-off then ran variant func and variant shift one after the
other at 14 jobs, each with ``--record`` (not ``--release``), then the
power and IR runs of capture, BIST and the typical corner, and the project
checks on the final database.

============================== ============================================================
run                            result
============================== ============================================================
sign-off, variant func         SIGNOFF PASS barberry_exc-func: 29 passed; not applicable:
                               frozen, rebuilt, levels, faults, record (``--record`` wrote
                               24 figures), 38 minutes
sign-off, variant shift        SIGNOFF PASS barberry_exc-shift: 29 passed; the same list
                               not applicable; 37 minutes
``make measure``               17 passed, 0 failed
``make scan-sim``              8 passed, 0 failed
``make xcheck-netlist``        6 passed, 0 failed
``make bist-sim``              2 passed, 0 failed
``make dac-timing``            65 passed, 0 failed
``make spares``                0 failed: 684 cells in 38 clusters, none moved or resized
                               since placement; clock leaves of 3 to 8 sinks
``make fill-timing``           **7 passed, 1 failed**: setup -0.210 ns at ``spi_miso``,
                               func, slow corner, with the fill extracted as grounded
                               metal (11.58% more wire capacitance); see below
``make handoff``               15 of 15 views written, 0 failures
``make pinout``                ``build/pinout.rst`` equals ``doc/pinout.rst`` but for its
                               source line
power and IR, capture, slow    105.1 mW, 0.74% on VDD: pass (2 of 2)
============================== ============================================================

The miss of ``make fill-timing`` is open. The SPI output path
(``shift_out[31]`` on the falling edge of ``spi_sclk`` to ``spi_miso``,
half a period less the 40 ns output delay) runs about 1 mm from the SPI
registers to the pad in this placement; sign-off reads it at +0.316 ns,
and the fill's capacitance as an upper bound takes it to -0.210 ns.
Release 1.0 placed that logic nearer the pad (+0.134 ns worst with the
fill). It was found after the flow had ended and is not fixed in this run.

Capture power. Release 1.0 drew 89.6 mW in the capture window, release 1.1
94.0 mW, and this base 105.1 mW. Compared cell by cell with sign-off's
instance power (``power/instances.tsv`` of each run), release 1.1's extra
4.4 mW lies in two pads: ``dac_data[5]`` (+3.63 mW, one more change of the
8 pF pad in the 23 ns window) and ``irq`` (+0.72 mW); the core rail moved
by 0.05 mW. Chain 5, whose scan output is ``dac_data[5]``, is one flop
longer in release 1.1 (the new ``CTRL`` flop), so the bench's pattern sits
one place further along it; that is the likely cause, not traced further.
In this base the pads draw 30.5 mW against release 1.0's 16.4 mW: five DAC
pads change once more in the window and one once less (3.63 mW each), as
the chains, stitched by place on a new placement, hold the bench's pattern
in other flops; logic draws +3.7 mW, the SRAMs -2.9 mW, the clock tree
+0.3 mW and the spare flops' clock pins 0.23 mW. The drop stays 0.74%
against the limit of 1.6%.

Setup and hold, worst of each mode and corner, from sign-off ``slack``
(the func variant times all four modes):

============================== ============================ =================================
figure                         release 1.1 (commit 5000ab8) release 2.0 base (commit b1f506f)
============================== ============================ =================================
setup / hold, func, slow       +0.474 / +0.315 ns           +0.305 / +0.309 ns
setup / hold, func, typical    +1.676 / +0.186 ns           +1.599 / +0.184 ns
setup / hold, func, fast       +2.348 / +0.103 ns           +2.317 / +0.091 ns
setup / hold, shift, slow      +1.019 / +0.324 ns           +0.576 / +0.335 ns
setup / hold, shift, typical   +3.241 / +0.192 ns           +3.011 / +0.192 ns
setup / hold, shift, fast      +3.796 / +0.101 ns           +3.660 / +0.092 ns
setup / hold, capture, slow    +0.768 / +0.324 ns           +0.576 / +0.335 ns
setup / hold, capture, typical +3.267 / +0.187 ns           +3.012 / +0.192 ns
setup / hold, capture, fast    +4.287 / +0.060 ns           +4.231 / +0.092 ns
setup / hold, bist, slow       +0.474 / +0.315 ns           +0.305 / +0.309 ns
setup / hold, bist, typical    +1.676 / +0.186 ns           +1.599 / +0.184 ns
setup / hold, bist, fast       +2.348 / +0.103 ns           +2.317 / +0.091 ns
============================== ============================ =================================

Power and IR drop on VDD (sign-off ``power`` and ``ir``; all pass):

================ ========================= =========================
mode, corner     release 1.1               release 2.0 base
================ ========================= =========================
func, slow       86.0 mW, 0.59%            86.4 mW, 0.55%
shift, slow      38.0 mW, 0.23%            38.1 mW, 0.22%
capture, slow    94.0 mW, 0.75%            105.1 mW, 0.74%
bist, slow       81.7 mW, 0.73%            82.0 mW, 0.73%
func, typical    106.5 mW, 0.59%           107.0 mW, 0.56%
shift, typical   45.9 mW, 0.22%            46.1 mW, 0.22%
================ ========================= =========================

Beside release 1.1:

========================================= ===================== ======================
figure                                    release 1.1           release 2.0 base
========================================= ===================== ======================
cells synthesized, placed                 62,505, 65,311        62,505, 65,954
spare and tie cells                       none                  532 and 152 (9,928 um2)
cell area, utilization                    963,071 um2, 54.0%    973,402 um2, 54.2%
wire length                               3,379,226 um          3,358,894 um
core clock insertion delay, slow          3.005 ns              2.910 ns
clock-pin slew, typical                   75.1 ps               94.2 ps
scan chains, groups                       701 to 713, 1.64%     701 to 713 (1.71%), 1.64%
hold-buffer area                          0.91%                 0.71%
DAC margins, slow setup and fast hold     0.434, 0.292 ns       0.265, 0.266 ns
run time                                  228 min, clean        flow about 90 min at
                                          checkout, both        eight threads; sign-off
                                          variants side by side 38 + 37 min at 14 jobs,
                                                                one after the other
========================================= ===================== ======================

The worst setup path is the DAC window at ``dac_data[15]`` (+0.305 ns),
then ``spi_miso`` (+0.316 ns); the worst hold is +0.091 ns (func and bist,
fast corner). ``make dac-timing``: ``dac_data`` changes 1.221 to 3.470 ns
after ``dac_clk`` at the slow corner and 0.305 to 1.427 ns at the fast one,
inside 0 to 4.054 ns, with a setup margin of 0.265 ns and a hold margin of
0.266 ns (ratio 1.00; release 1.0 and 1.1: 0.434 and 0.292 ns).

Fitness trial
-------------

Not part of the release: ``make spare-trial`` (``scripts/spares/trial.tcl``)
on a copy of the final database of commit 2844062, at four threads beside
sign-off. The spare NAND2 ``spare_00_nand2_0`` of the cluster by the SPI
registers took, on its inputs, the two signal nets driven nearest to it
(``u_core/u_collar_fft1/_117_``, driver 4.3 um away, and
``u_core/u_spi_regs/_0007_``, 8.6 um away) in place of its tie, and its
output went to the D pin of ``spare_00_dff_0``, whose Q stays open, so the
chip's function is unchanged. Only the touched nets lost their wires (the
two nets, the new net and two tie nets); global and detailed routing ran
incrementally, with 0 router violations after 4 min 44 s and 0 antenna
violations. The GDS was made as the flow makes it, and ``signoff run
signoff/barberry_exc_spare_trial.toml --only frozen,routing,drc`` (its own
``--out``), whose ``[frozen]`` keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline`` from the base, gave:

========== ============================================================
check      result
========== ============================================================
frozen     5 of 5 passed: 0 cells added, removed, moved or resized;
           ``base_layers`` the same (cells, places and fill)
routing    6 of 6 passed: 0 router violations; 21 nets routed again
           (the five touched and 16 neighbours that the router moved)
drc        3 of 3 passed: 0 markers
========== ============================================================

The verdict is SIGNOFF PARTIAL, as for any ``--only`` run. Nothing failed,
so the base needed no change for it. The trial ran on the database before
the last ``mend`` fix (two buffers added, see below); it was not run again
on the final database.

What failed on the way
----------------------

Each of these stopped a run or failed a check, and was fixed at its cause
before the run recorded below.

- CI of commit 78ee8a4 (the merged sources, before the spares): 19 passed,
  1 failed. ``make placement-timing`` read -0.584 ns against the bound of
  -0.579 ns on the SPI output path (``shift_out[31]`` to ``spi_miso``). The
  merged RTL placed differently from release 1.0: global placement had put
  the inverter that drives the ``spi_miso`` pad in the channel above the
  SRAM row by the pad, and legalization moved it 267 um along that channel,
  so the NAND ahead of it drove 0.245 pF at a 2.27 ns slew, over the
  2.51 ns limit less the 20% margin. Legalization moved other pad-side
  cells by up to 619 um. The placement stage now repairs once more after
  legalization: +0.577 ns, 4 of 4 within the bound, and CI of commit
  90333f3 passed, 20 of 20, in 23 minutes.
- The first placement with spares stopped in ``spares.tcl``: before repair
  the design has no buffer, so the most-used buffer size could not be read.
  Buffers take size 1, the size of most buffers in release 1.0's final
  database.
- Sign-off of the first database (flow of commit 90333f3, variant func,
  ``--record``) ended SIGNOFF FAIL with 26 passed and three failed:

  - ``grid`` and ``ir``: 1,216 supply pins of the 608 spare gates and tie
    cells were on no supply net, since ``global_connect`` leaves
    ``dont_touch`` cells alone and they were made ``dont_touch`` first.
    ``spares.tcl`` now connects them before; ``make spares`` checks every
    spare's supply pins (it reports the 1,216 on that database) and the
    checks' self-test has a broken case for it.
  - ``electrical``: 2.607 ns at the slow corner (limit 2.507 ns) on a frame
    builder net driven by an ``sg13g2_o21ai_1``, which has no stronger
    size; the router had taken the net round the SRAM rows. The ECO stage's
    last step (``mend``) checked only capacitance on the extracted wires.

  Everything else passed in that run, ``structure``, ``equiv``, ``rtl``,
  ``lvs``, ``drc`` and ``gatesim`` among them, with the 684 spare cells in
  place and no ``[[allow]]`` entry for them (design review S1). The flow
  ran again from placement (commit 2844062); the places of all 38 clusters
  came out the same.
- The first fix of the slew miss did not work. Commit 2844062 ran
  ``repair_design`` at a 10% margin in ``mend``, but ``repair_design``
  reads no extracted parasitics (``EST-0027``, wire load models): it
  buffered one other net and left this one, and sign-off of that database
  (variant func) failed ``electrical`` again with the same 2.607 ns, with
  28 of 29 checks passed (``grid`` and ``ir`` now pass). ``mend`` now reads
  the slews itself on the extracted wires: a driver over the limit less
  10% takes the next stronger size of its family, or, where the family has
  none, an ``sg13g2_buf_4`` at its place takes over its loads. It found the
  frame builder net (2.890 ns on the flow's extraction) and one IFFT net
  (2.314 ns), both driven by ``sg13g2_o21ai_1``, and inserted two buffers.
  Since the steps of the ECO stage before ``mend`` have the same inputs,
  ``mend`` alone was run on that stage's ``eco_route.odb`` and the stage's
  stamp written as make computes it (make then found the stage's inputs
  unchanged); ``final`` ran through make.
- Sign-off func of that database (commit e80f7f6) passed ``electrical``
  (37 of 37) and ``grid``, but ``slack`` failed hold at the fast corner by
  17 ps in func and bist: the buffer on the IFFT net, which read 2.314 ns,
  under the limit but over it less 10%, sped up the path from
  ``even_re_q[14]`` to the SRAM pin ``A_DIN[62]``. ``mend`` now works at a
  5% margin, which the flow's extraction still covers (it read 2.890 ns
  where sign-off read 2.607 ns on the frame builder net): only that net is
  buffered. ``mend`` alone and ``final`` ran again (commit b1f506f), and the
  sign-off run was stopped and started again on the new database.
- The variant shift of the sign-off of commit 2844062 ran beside variant func and the spare
  cells' fitness trial, whose DRC run took the rest of the memory; the
  out-of-memory killer stopped it (exit 137). The variants now run one
  after the other, and nothing large runs beside two variants.
