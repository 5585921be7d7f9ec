RTL changes and placement within the bound
==========================================

Three RTL changes came from the reports of the first sign-off pass and the
placement of the trial netlist. Each was taken through the unit tests and the
bench (9 of 9 runs) before the flow ran on it.

The encoder's end-of-level test
-------------------------------

At the placement stage with ideal clocks the encoder's channel-context path
read -1.212 ns, over the bound of -0.58 ns (5% of the period)::

    u_core/u_mlc_enc/chan[1]$_DFFE_PN0P_/Q          0.300
    ... u_tables (puncturing pattern lookup)         3.552
    ... 14-bit incrementer and comparator            7.696
    u_core/u_mlc_enc/bit_index[1]$_DFFE_PN1P_/D     12.073   slack -1.212

The lookup gives the puncturing bit ``cur_keep``, which was added to the
position and the sum compared with the registered limit in the same cycle.
``info_end`` now selects between ``pos > limit`` and ``pos >= limit``, both
from registers, by ``cur_keep``. The position stays below the budget, so
``pos + 1`` does not wrap and the two forms are equal.

Registers held once
-------------------

The RTL comparison of the first pass reported 980 registers and ``A_ADDR[9]``
of the encoder banks as different. Synthesis had merged registers that always
hold equal values, for example the IFFT engine's ten stored pass parameters
(``pass_words_last[8]`` was the same flop as ``mode_b``), three bank registers
of the encoder and an address bit that always equals the next one, and the
comparison could not pair the copies. The pass parameters are now decoded
from ``mode_b`` and the pass number, and each such value is stored once in
``ifft_engine``, ``mlc_enc``, ``strm_if``, ``frame_bld``, ``mbist``,
``hb_interp``, ``upconv_mult``, ``upconv_nco``, ``ifft`` and ``ifft_kernel``.
On a synthesized netlist of the new RTL the comparison passed (5,684 of 5,708
registers proved, 24 multiplier registers on random runs), with 5,752 flops
against 5,800.

Scan groups
-----------

The three IFFT BIST collars (five flops each) moved from group 1 to group 3.
The groups' flop counts are in ``runs/second-pass.rst``.

Rows at the macros
------------------

The floorplan's rows ran under all eight SRAMs, and with them the Metal1
supply rails (872 rail shapes over macro outlines in the routed database of
the first pass). That was the cause of the 485,671 M1.b and 215,113 M1.e
markers and of the LVS faults at the macro edges. ``cut_rows`` now stops the
rows 20 um (the halo) short of every macro and drops segments under 80 um, so
that every rail meets a TopMetal1 strap. The floorplan check counts rows in
a halo and fails on a case with one row through the north macros (368 rows
on the old database).

====================== ============ ============
rows                   before       after
====================== ============ ============
rows                   664          645
sites                  3,472,056    1,938,829
====================== ============ ============

Placement
---------

Functional mode at the slow corner, ideal clocks, estimated wires, 5% derates
and 3% setup uncertainty, every flop a scan flop behind its group gate
(``make flow-reports REPORT_STAGE=place``):

=============================================== ============ ============ ============
figure                                          first pass   9de9757      9b7480e
=============================================== ============ ============ ============
register to register, worst (ns)                -1.212       +0.454       +0.446
``spi_miso`` (ns)                               not read     -0.509       -0.559
DAC outputs, worst (ns)                         -1.991       -1.996       -1.995
TNS (ns)                                        -36.7        -23.93       -23.98
hold, slow / fast (ns)                          -0.451 /     -0.453 /     -0.449 /
                                                not read     -0.193       -0.192
shift, setup / hold at the slow corner (ns)     not read     +0.821 /     +0.868 /
                                                             +0.229       +0.228
=============================================== ============ ============ ============

The run of commit 9de9757 had the encoder change and the collar move alone;
that of 9b7480e has the registers held once as well.

Every endpoint but the 16 DAC outputs is within the bound of -0.58 ns. The
DAC outputs are timed against the forwarded ``dac_clk``, whose pad delay
(about 3.7 ns at 8 pF) the ideal clock leaves out of the required time; after
the tree the same paths meet setup (``runs/second-pass.rst``). The worst
register path is now the encoder's cell-word counter (``state[1]`` to
``cell_word[8]``).

The flow's own constraint file, which leaves the scan enable free so that
shift paths get hold repair, read -1.495 ns at this stage on the scan enable
(``strm_valid`` to the SCE pins of ``u_ifft/u_engine``). The stitch builds
that net's tree after placement, and the path meets timing from the tree
onwards.
