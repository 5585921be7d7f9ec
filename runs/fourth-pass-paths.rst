Fourth pass: worst paths of each mode
======================================

Worst setup and hold slack of each mode at the slow and fast corners in the
whole run of commit 23f9a7e (``make signoff SIGNOFF_FLAGS=--release``),
from sign-off's timing reports (``build/signoff/func/timing/MODE/CORNER/sta.tsv``).
Register paths and port paths are listed apart. Slack in ns.

======= ====== ============ ====== ================================================= ==================================================
mode    corner check        slack  from                                              to
======= ====== ============ ====== ================================================= ==================================================
func    slow   setup        +0.768 u_core/u_frame_tmr/sym_strobe$_DFF_PN0_/Q         u_core/u_ifft/u_engine/block_base[7]$_DFFE_PN0P_/D
func    slow   hold         +0.315 u_core/u_strm_if/word_data[15]$_DFFE_PN0P_/Q      u_core/u_in_fifo/u_fifo_mem/u_macro/A_DIN[15]
func    slow   output setup +0.474 u_core/u_upconv/dac_data[15]$_DFF_PN0_/Q          dac_data[15]
func    slow   output hold  +1.268 u_core/u_upconv/dac_data[10]$_DFF_PN0_/Q          dac_data[10]
func    fast   setup        +5.511 frame_sync                                        u_core/u_frame_tmr/sync_0$_DFF_PN1_/D
func    fast   hold         +0.103 u_core/u_ifft/u_engine/seq_tw_a[8]$_SDFFE_PP0P_/Q u_core/u_ifft/u_engine/tw_index_q[8]$_DFF_P_/D
func    fast   output setup +2.348 u_core/u_upconv/dac_data[15]$_DFF_PN0_/Q          dac_data[15]
func    fast   output hold  +0.322 u_core/u_upconv/dac_data[10]$_DFF_PN0_/Q          dac_data[10]
shift   slow   setup        +2.191 u_core/u_spi_regs/bit_count[0]$_DFFE_PN0P_/Q      u_core/u_spi_regs/shift_out[2]$_DFF_NN0_/D
shift   slow   hold         +0.324 u_core/u_strm_if/wr_gray[3]$_DFF_PN0_/Q           u_core/u_strm_if/u_wr_sync/meta[3]$_DFF_PN0_/D
shift   slow   output setup +1.019 u_core/u_jtag_tap/jtag_tdo$_DFF_NN0_/Q            jtag_tdo
shift   slow   output hold  +4.453 u_core/u_spi_regs/is_read$_DFFE_PN0P_/Q           spi_miso
shift   fast   setup        +3.801 u_core/u_spi_regs/bit_count[0]$_DFFE_PN0P_/Q      u_core/u_spi_regs/shift_out[0]$_DFF_NN0_/D
shift   fast   hold         +0.101 u_core/u_frame_bld/phase2[9]$_DFFE_PN_/Q          u_core/u_frame_bld/dummy_odd5$_DFF_P_/SCD
shift   fast   output setup +4.376 u_core/u_jtag_tap/jtag_tdo$_DFF_NN0_/Q            jtag_tdo
shift   fast   output hold  +1.605 u_core/u_spi_regs/is_read$_DFFE_PN0P_/Q           spi_miso
capture slow   setup        +0.768 u_core/u_frame_tmr/sym_strobe$_DFF_PN0_/Q         u_core/u_ifft/u_engine/block_base[7]$_DFFE_PN0P_/D
capture slow   hold         +0.323 u_core/u_strm_if/wr_gray[3]$_DFF_PN0_/Q           u_core/u_strm_if/u_wr_sync/meta[3]$_DFF_PN0_/D
capture slow   output setup +1.019 u_core/u_jtag_tap/jtag_tdo$_DFF_NN0_/Q            jtag_tdo
capture slow   output hold  +5.262 u_core/u_strm_if/strm_ready$_DFF_PN0_/Q           strm_ready
capture fast   setup        +4.294 u_core/u_spi_regs/shift_out[12]$_DFF_NN0_/Q       u_core/u_spi_regs/wr_data[6]$_DFFE_PN0P_/SCD
capture fast   hold         +0.060 strm_data[4]                                      u_core/u_ifft/u_engine/tw_index_q[7]$_DFF_P_/SCD
capture fast   output setup +4.376 u_core/u_jtag_tap/jtag_tdo$_DFF_NN0_/Q            jtag_tdo
capture fast   output hold  +2.009 u_core/u_strm_if/strm_ready$_DFF_PN0_/Q           strm_ready
bist    slow   setup        +0.768 u_core/u_frame_tmr/sym_strobe$_DFF_PN0_/Q         u_core/u_ifft/u_engine/block_base[7]$_DFFE_PN0P_/D
bist    slow   hold         +0.315 u_core/u_strm_if/word_data[15]$_DFFE_PN0P_/Q      u_core/u_in_fifo/u_fifo_mem/u_macro/A_DIN[15]
bist    slow   output setup +0.474 u_core/u_upconv/dac_data[15]$_DFF_PN0_/Q          dac_data[15]
bist    slow   output hold  +1.268 u_core/u_upconv/dac_data[10]$_DFF_PN0_/Q          dac_data[10]
bist    fast   setup        +5.511 frame_sync                                        u_core/u_frame_tmr/sync_0$_DFF_PN1_/D
bist    fast   hold         +0.103 u_core/u_ifft/u_engine/seq_tw_a[8]$_SDFFE_PP0P_/Q u_core/u_ifft/u_engine/tw_index_q[8]$_DFF_P_/D
bist    fast   output setup +2.348 u_core/u_upconv/dac_data[15]$_DFF_PN0_/Q          dac_data[15]
bist    fast   output hold  +0.322 u_core/u_upconv/dac_data[10]$_DFF_PN0_/Q          dac_data[10]
======= ====== ============ ====== ================================================= ==================================================

The worst register path, func at the slow corner::

    Startpoint: u_core/u_frame_tmr/sym_strobe$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core/u_ifft/u_engine/block_base[7]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ core_clk (in)
         2  142.6968    0.4040    0.2639    0.2639 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         2  213.4467    0.0917    0.2867    0.5505 ^ wire9068/X (sg13g2_buf_16)
         2   59.0681    0.0511    0.2929    0.8434 ^ clkbuf_0_c_core_clk/X (sg13g2_buf_16)
         2   24.1826    0.0319    0.1206    0.9641 ^ clkbuf_1_0__f_c_core_clk/X (sg13g2_buf_16)
         1   17.9292    0.1289    0.2141    1.1781 ^ u_core/u_clkrst/g_group[0].u_gate/u_cell/GCLK (sg13g2_slgcp_1)
         1   17.3611    0.0329    0.1547    1.3328 ^ u_core_u_clkrst_g_group_0__u_gate_u_cell_buffer/X (sg13g2_buf_16)
         2  116.9443    0.0646    0.1257    1.4585 ^ clkbuf_0_u_core/gclk[0]/X (sg13g2_buf_16)
         4  125.0268    0.0686    0.1655    1.6241 ^ clkbuf_1_1_0_u_core/gclk[0]/X (sg13g2_buf_16)
         2   73.7322    0.0484    0.1551    1.7792 ^ clkbuf_2_3_0_u_core/gclk[0]/X (sg13g2_buf_16)
         4  107.6497    0.0615    0.1518    1.9310 ^ clkbuf_3_6_0_u_core/gclk[0]/X (sg13g2_buf_16)
         2   54.9585    0.0426    0.1506    2.0816 ^ clkbuf_5_27_0_u_core/gclk[0]/X (sg13g2_buf_16)
         5  102.4686    0.0590    0.1387    2.2203 ^ clkbuf_6_54__f_u_core/gclk[0]/X (sg13g2_buf_16)
         6   28.6238    0.0339    0.1375    2.3578 ^ clkbuf_leaf_108_u_core/gclk[0]/X (sg13g2_buf_16)
                        0.0339    0.0016    2.3594 ^ u_core/u_frame_tmr/sym_strobe$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   39.2514    0.2150    0.4800    2.8394 v u_core/u_frame_tmr/sym_strobe$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1  246.1350    0.1662    0.2687    3.1081 v u_core/u_ifft/wire9351/X (sg13g2_buf_8)
         8   66.1197    0.3451    0.5630    3.6711 v u_core/u_ifft/fanout7855/X (sg13g2_buf_1)
         8   53.1819    0.2798    0.4198    4.0909 v u_core/u_ifft/fanout7854/X (sg13g2_buf_1)
         8   36.9519    0.1993    0.3404    4.4313 v u_core/u_ifft/fanout7853/X (sg13g2_buf_1)
         2   11.5663    0.1139    0.1555    4.5868 ^ u_core/u_ifft/_1212_/Y (sg13g2_inv_1)
         5   31.6242    0.2086    0.2728    4.8596 ^ u_core/u_ifft/fanout6403/X (sg13g2_buf_1)
         1   13.1615    0.1709    0.2263    5.0859 v u_core/u_ifft/_2131_/Y (sg13g2_nand2_1)
         4  115.9142    0.3086    0.3972    5.4831 v u_core/u_ifft/fanout5801/X (sg13g2_buf_2)
         8   43.6913    0.2322    0.3996    5.8827 v u_core/u_ifft/u_engine/fanout5800/X (sg13g2_buf_1)
         5   27.9895    0.1538    0.2913    6.1740 v u_core/u_ifft/u_engine/fanout5799/X (sg13g2_buf_1)
         8   48.9902    0.2589    0.3396    6.5136 v u_core/u_ifft/u_engine/fanout5798/X (sg13g2_buf_1)
         4   20.4790    0.1913    0.2487    6.7623 ^ u_core/u_ifft/u_engine/_3193_/Y (sg13g2_inv_1)
         2   16.4936    0.3639    0.4156    7.1779 v u_core/u_ifft/u_engine/_3201_/Y (sg13g2_nand4_1)
         3   40.6449    0.3075    0.4128    7.5906 ^ u_core/u_ifft/u_engine/_4986_/Y (sg13g2_nand2_1)
         8   64.6836    0.4143    0.4908    8.0815 ^ u_core/u_ifft/u_engine/fanout3968/X (sg13g2_buf_1)
         4   27.7442    0.2259    0.3505    8.4320 v u_core/u_ifft/u_engine/_5011_/Y (sg13g2_inv_1)
         8   51.0122    0.2694    0.3731    8.8051 v u_core/u_ifft/u_engine/fanout3830/X (sg13g2_buf_1)
         2   19.4143    0.1884    0.2478    9.0529 ^ u_core/u_ifft/u_engine/_5067_/Y (sg13g2_nor2_2)
         8   72.0676    0.4582    0.4823    9.5352 ^ u_core/u_ifft/u_engine/fanout3721/X (sg13g2_buf_1)
         7   44.8131    0.2916    0.4409    9.9761 ^ u_core/u_ifft/u_engine/fanout3720/X (sg13g2_buf_1)
         5   42.7591    0.1963    0.2512   10.2274 v u_core/u_ifft/u_engine/_5068_/Y (sg13g2_inv_2)
         1    3.7439    0.0921    0.1576   10.3849 ^ u_core/u_ifft/u_engine/_5109_/Y (sg13g2_nor2_1)
         6   60.0403    0.3838    0.3896   10.7745 ^ u_core/u_ifft/u_engine/fanout3687/X (sg13g2_buf_1)
         8   55.8710    0.1886    0.3848   11.1593 ^ u_core/u_ifft/u_engine/fanout3686/X (sg13g2_buf_2)
         5   38.8716    0.2200    0.2912   11.4506 v u_core/u_ifft/u_engine/_5310_/Y (sg13g2_inv_1)
         8   66.4963    0.4433    0.4634   11.9140 ^ u_core/u_ifft/u_engine/_5376_/Y (sg13g2_nor2_2)
         1    3.4616    0.0542    0.2874   12.2014 ^ u_core/u_ifft/u_engine/_5494_/X (sg13g2_and2_1)
         1    5.4915    0.1034    0.0952   12.2966 v u_core/u_ifft/u_engine/_5495_/Y (sg13g2_o21ai_1)
         1    3.4878    0.1487    0.0878   12.3844 ^ u_core/u_ifft/u_engine/_5496_/Y (sg13g2_o21ai_1)
                        0.1487    0.0001   12.3846 ^ u_core/u_ifft/u_engine/block_base[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           12.3846   data arrival time
    
                                 11.5740   11.5740   clock core_clk (rise edge)
                                  0.0000   11.5740   clock source latency
         2  194.7150    0.5000    0.0000   11.5740 ^ core_clk (in)
         2  142.6968    0.4040    0.2387   11.8127 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         2  213.4467    0.0917    0.2594   12.0721 ^ wire9068/X (sg13g2_buf_16)
         2   59.0681    0.0511    0.2650   12.3371 ^ clkbuf_0_c_core_clk/X (sg13g2_buf_16)
         2   24.1826    0.0319    0.1091   12.4462 ^ clkbuf_1_0__f_c_core_clk/X (sg13g2_buf_16)
         1   17.9292    0.1289    0.1937   12.6399 ^ u_core/u_clkrst/g_group[0].u_gate/u_cell/GCLK (sg13g2_slgcp_1)
         1   17.3611    0.0329    0.1400   12.7799 ^ u_core_u_clkrst_g_group_0__u_gate_u_cell_buffer/X (sg13g2_buf_16)
         2  116.9443    0.0646    0.1137   12.8936 ^ clkbuf_0_u_core/gclk[0]/X (sg13g2_buf_16)
         4  161.0433    0.0834    0.1631   13.0567 ^ clkbuf_1_0_0_u_core/gclk[0]/X (sg13g2_buf_16)
         2   68.2095    0.0475    0.1490   13.2057 ^ clkbuf_2_0_0_u_core/gclk[0]/X (sg13g2_buf_16)
         4  100.3819    0.0582    0.1294   13.3350 ^ clkbuf_3_0_0_u_core/gclk[0]/X (sg13g2_buf_16)
         2   61.2117    0.0442    0.1355   13.4705 ^ clkbuf_5_1_0_u_core/gclk[0]/X (sg13g2_buf_16)
         5   96.0847    0.0568    0.1339   13.6045 ^ clkbuf_6_3__f_u_core/gclk[0]/X (sg13g2_buf_16)
         8   42.0593    0.0382    0.1139   13.7184 ^ clkbuf_leaf_275_u_core/gclk[0]/X (sg13g2_buf_16)
                        0.0382    0.0010   13.7194 ^ u_core/u_ifft/u_engine/block_base[7]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3470   13.3724   clock uncertainty
                                  0.1389   13.5113   clock reconvergence pessimism
                                 -0.3588   13.1525   library setup time
                                           13.1525   data required time
    -------------------------------------------------------------------------------------
                                           13.1525   data required time
                                          -12.3846   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7679   slack (MET)

