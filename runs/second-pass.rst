Second pass: ECO stage, fill, rows at the macros and the whole sign-off run
==========================================================================

This pass took the RTL changes of ``runs/rtl-changes-and-placement.rst``
through every stage to a GDS and ran ``make signoff`` on it. Three runs
decided something on the way. Each flow run after the first was made in a
clean checkout of one commit (a git worktree with an empty ``build/``), since
the first one's synthesis read RTL files that were being edited in the
working tree, and was stopped at the clock tree.

First check on the ECO database (commit 9de9757)
------------------------------------------------

The ECO stage, now part of ``make``, ran on the routed database of commit
9de9757 and sign-off ran on it without the decks (configuration of commit
296fd96). Setup +0.264 ns and hold +0.081 ns over all modes and corners,
107.0 mW and the IR drop passed, gate-level simulation passed its 18 runs
(synthesized and final netlists, three random starts and all ones), and
crossings failed only on the scan lockup latch, whose preceding flop the new
stitch had changed. The misses that the next run was built to remove::

    slew/func/slow_1p08V_125C: 15 pins over; worst
      u_core/u_ifft/u_fft_mem1/u_macro/A_BIST_ADDR[9] 2.85 ns (at most 0.5952)
    fanout/func/slow_1p08V_125C: 4 pins over; worst
      u_core/u_ifft/u_fft_mem0/load_slew4527/X 14 (at most 8)
    slew/func/typ_1p20V_25C: 225.32 ps (at most 150),
      u_core/u_frame_tmr/hb_strobe$_DFF_PN0_/CLK; 3 of 5801 pins over
    port_skew/capture/slow_1p08V_125C/core_clk: 0.55011 ns (at most 0.5),
      u_core/u_ifft/u_fft_mem0/bist_dout[9]$_DFF_P_/CLK at 2.844, mean 2.294

- The BIST address reaches the south SRAMs over about 1.1 mm. The ECO's
  ``repair_design`` on the extracted parasitics put a ``sg13g2_buf_1`` at
  the far end of that wire, because the net it created had no parasitics and
  looked free. The ECO now repeats the repair on placement estimates, and
  global routing repairs slew on routed lengths before setup.
- Each of the four buffers drives 14 byte-mask pins of one SRAM, which
  ``repair_design`` leaves alone. The ECO hands half the loads of any buffer
  over the fanout limit to a twin beside it.
- ``hb_strobe`` hung on an inner node of the tree 700 um from its driver,
  with no leaf below that node within the 150 um that the ECO allowed. The
  ECO now looks for a leaf of the whole group tree within 400 um.
- The capture-mode port registers include the chain tails, which drive the
  DAC pads in test mode. The ECO moves a tail clocked more than 0.35 ns from
  the mean arrival to the tree node nearest the mean.

Partial check of commit 9fe7013
-------------------------------

With the registers held once and the new fill, sign-off ran on the GDS and
database of commit 9fe7013 without the function group. ``rtl`` passed (27 of
19,285 points on random cycles), ``crossings`` passed, and DRC and LVS
passed on the whole die for the first time: the rows cut at the macros
removed the Metal1 faults, and the fill met every density rule. DRC took 48
minutes and LVS 60, with the extra rules left out as at a release.

Three misses remained and led to the ECO of commit 37df138: clock-pin slew
353 ps on the encoder collar's flops, hung 850 um from their driver; hold
-5.7 ps at the fast corner on ``strm_data[2]`` under the sign-off SDC; 329 fF
on one frame-builder gate and 69.8 fF on an SRAM read-data pin after hold
buffers joined those nets. The ECO now repairs hold under the sign-off
constraints of func too, and ends with a slew and capacitance repair on
placement estimates. The stitch of this run also showed the scan groups 3.7%
apart (the IFFT engine lost 36 flops), which moved the three IFFT collars to
group 0 (commit bd12351).

The bench's reset run failed from some random start states on this and on
older RTL (13 of seeds 1 to 24), and with seed 11 on the RTL as the mutant
check reads it. The bench held every reset low from time 0, so a
synchronized reset that started low never fell, and the registers on
``spi_sclk`` and ``jtag_tck``, whose clocks stop in reset, kept their start
values in simulation. The bench now starts with the resets released and
asserts them once (commit f055d67); seeds 1 to 100 pass.

Whole run (commit f2bd518)
--------------------------

In a clean checkout of commit f2bd518 (RTL of commit bd12351, flow of commit
37df138), ``make eco`` ran from synthesis to the ECO stage in 62 minutes at
eight threads, and ``make signoff SIGNOFF_FLAGS=--record`` wrote the GDS and
ran every check, the power variants and the project's scripts. The variant
files of commit 222d515, which name the capture and BIST workloads as
plusargs, were checked out before the variant runs; nothing else changed.

============================ =============================================
stage                        result
============================ =============================================
placement (flow SDC)         -1.540 ns on the scan enable before the stitch
clock tree                   +0.044 ns setup, -0.052 ns hold
global route                 +0.022 ns, hold +0.030 ns, 0 overflow
detailed route               0 violations, 0 antenna nets
ECO                          4 fanout splits, 5 clock sinks moved, 51 hold
                             buffers, 73 repair buffers; 0 violations
final                        3,403,336 um2 of cells and macros (54%)
============================ =============================================

The sign-off run ended in ``SIGNOFF FAIL``: 27 checks passed, ``electrical``
failed and ``routing`` stayed open on its pending row::

    capacitance/func/slow_1p08V_125C: 2 pins over; worst
      u_core/u_frame_bld/ld_done$_DFF_PN0_/Q 316.7 fF (at most 300),
      fanout9408/X 314.2 fF (at most 300)

The ECO's last repair runs on placement estimates, which put both nets under
its margin, and hold buffers had joined them. A capacitance repair on the
extracted parasitics is the fix; it was not run, because another ECO round
and whole run did not fit the session.

===================================== =========================================
figure                                whole run
===================================== =========================================
setup, worst (ns)                     +0.296 (func, capture, BIST; slow)
hold, worst (ns)                      +0.068 (shift, capture; fast)
clock-pin slew, typical (ps)          100.9 (limit 150)
port skew, core_clk (ns)              0.126 func, 0.271 capture (limit 0.5)
DRC                                   0 markers
LVS                                   0 opens, 0 shorts, 281,126 instances
RTL comparison                        pass, 27 of 19,285 points on random runs
gate-level simulation                 18 of 18
coverage, lines / branches            99.4% / 99.3%
mutants, all / control                26 of 30 / 18 of 20
power func / shift / capture / BIST   106.2 / 45.8 / 104.2 / 105.4 mW
IR drop func / shift / capture / BIST 0.56% / 0.22% / 0.71% / 0.76%
synthesized cells                     62,484
===================================== =========================================

The project's scripts on the final database: ``make measure`` 16 passed
(utilization 54.0%, insertion 2.935 ns at the slow corner, chains 699 to 713,
groups 1.93% apart, hold buffers 0.76% of cell area, TopMetal2 spacing 5.00
um), ``make scan-sim`` 8 of 8 chains, ``make xcheck-netlist`` 6 passed with
0 unknown samples, ``make bist-sim`` 2 passed, ``make dac-timing`` 64 passed
(``runs/dac-timing.rst``).

The pictures of this run are ``runs/second-pass-placed.png`` (placement
density) and ``runs/second-pass-routed.png`` (wires on Metal2 to Metal5).
