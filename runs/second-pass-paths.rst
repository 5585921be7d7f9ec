Worst paths of the whole run
============================

Worst setup path at the slow corner and worst hold path at the fast corner in
each mode, from the sign-off reports of the run of commit f2bd518
(``build/signoff/func/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

======= ===== ========= ======== ============================================== ==============================================
mode    check group     slack    startpoint                                     endpoint
======= ===== ========= ======== ============================================== ==============================================
func    setup core_clk  +0.2963  ``u_ifft/u_engine/mode_b``                     ``u_ifft/u_engine/gather_re[0][61]``
func    hold  core_clk  +0.0733  ``u_ifft/u_engine/even_re_q[11]``              ``u_ifft/u_fft_mem1/u_macro/A_DIN[59]``
shift   setup jtag_tck  +1.2262  ``u_jtag_tap/jtag_tdo``                        ``jtag_tdo``
shift   hold  shift_clk0 +0.0684 ``u_mlc_enc/u_enc_mem1/bist_dout[35]``         ``u_mlc_enc/u_enc_mem1/bist_dout[57]`` (SCD)
capture setup core_clk  +0.2963  ``u_ifft/u_engine/mode_b``                     ``u_ifft/u_engine/gather_re[0][61]``
capture hold  core_clk  +0.0684  ``u_mlc_enc/u_enc_mem1/bist_dout[35]``         ``u_mlc_enc/u_enc_mem1/bist_dout[57]`` (SCD)
bist    setup core_clk  +0.2963  ``u_ifft/u_engine/mode_b``                     ``u_ifft/u_engine/gather_re[0][61]``
bist    hold  core_clk  +0.0733  ``u_ifft/u_engine/even_re_q[11]``              ``u_ifft/u_fft_mem1/u_macro/A_DIN[59]``
======= ===== ========= ======== ============================================== ==============================================

Names are below ``u_core/``. The worst setup path decodes a pass parameter
from ``mode_b`` and selects the gather operand through about 15 levels, a
third of them fanout buffers of ``sg13g2_buf_1``; the clock tree's leaves and
the clock path (2.36 ns launch, 2.14 ns capture after the period) are left
out below::

    u_ifft/u_engine/mode_b$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)     0.390   2.753
    u_ifft/u_engine/fanout7778/X (sg13g2_buf_1)                 0.438   3.191
    u_ifft/u_engine/_3152_/Y (sg13g2_nor2_2)                    0.456   3.647
    u_ifft/u_engine/_3153_/Y (sg13g2_nand2_2)                   0.470   4.117
    u_ifft/u_engine/_3173_/Y (sg13g2_inv_4)                     0.295   4.412
    u_ifft/u_engine/fanout4535/X (sg13g2_buf_1)                 0.840   5.252
    u_ifft/u_engine/_3174_/Y (sg13g2_nor2_1)                    1.027   6.279
    ...
    u_ifft/u_engine/_4407_/Y (sg13g2_a21oi_1)                   1.168  10.205
    u_ifft/u_engine/fanout3721/X (sg13g2_buf_1)                 0.893  11.098
    u_ifft/u_engine/fanout3720/X (sg13g2_buf_1)                 0.630  11.728
    u_ifft/u_engine/fanout3719/X (sg13g2_buf_1)                 0.689  12.417
    u_ifft/u_engine/_4413_/X (sg13g2_mux2_1)                    0.441  12.858
    data required                                                      13.155
    slack (MET)                                                         0.296
