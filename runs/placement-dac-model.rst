Placement timing with the forwarded clock's pad
===============================================

The placement report (``make flow-reports REPORT_STAGE=place``) times the
placed chip in each mode at one corner, with ideal clocks, estimated wires,
5% derates, 3% setup uncertainty and every flop a scan flop behind its group
gate. Until now the 16 DAC outputs read about -2.0 ns there. The DAC window
is counted from ``dac_clk`` at its pin, and with ideal clocks ``dac_clk``
reached the pin with no delay, while the data took the full delay of its own
``sg13g2_IOPadOut16mA`` into 8 pF::

    u_core/u_upconv/dac_data[0]$_DFF_PN0_/Q     0.311
    u_pad_dac_data_0/pad                        5.706
    clock dac_clk, network delay (ideal)        0.000
    data required time                          3.707   slack -1.999

Setting ``dac_clk`` alone to propagated in the SDC changed nothing, since the
timer takes a generated clock's source latency from its master, which stays
ideal. The report now computes the one delay that the placed netlist already
holds on the forwarded clock's path, the rising arc of the ``dac_clk`` pad
into the board load, and sets it, at the early derate of 0.95, as
``dac_clk``'s source latency. The register tree that follows at clock tree
synthesis is common to the DAC registers and to ``dac_clk`` up to its branch,
so both sides still leave it out. After the tree the branch leads the DAC
registers by about 1.1 ns, which the final timing and the DAC timing report
include.

Database ``build/flow/place.odb`` of the whole run of commit f2bd518 (RTL of
bd12351), report script of commit 9daac09:

============================== =============== ===============
figure (ns)                    without model   with model
============================== =============== ===============
dac_clk pad, slow / fast       not read        3.960 / 1.680
func, slow: worst setup        -1.999          +0.246
func, slow: TNS                -23.435         0.000
func, slow: worst DAC output   -1.999          +1.763
func, slow: ``spi_miso``       +0.990          +0.990
func, fast: worst setup        not read        +2.909
shift, slow / fast: setup      not read        +0.669 / +2.875
============================== =============== ===============

The worst setup path is now a register path of the IFFT engine
(``u_ifft/u_engine/pick[1]``), and every endpoint is within the bound of
-0.58 ns (5% of the period). Hold at this stage (-0.450 ns slow, -0.192 ns
fast in func) is before any hold repair and is not judged here.
