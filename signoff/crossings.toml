# resets in function and BIST

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clkrst.stagger"]
modes = ["func", "bist"]
reason = "the stagger counter is held at 0 outside shift mode, so its next state equals its reset value and the unsynchronized release of rst_n cannot change it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clkrst.g_group*.u_rst_sync.*", "u_core.u_clkrst.u_strm_ptr_rst.*", "u_core.u_clkrst.u_strm_byte_rst.*"]
modes = ["func", "bist"]
reason = "rst_n is asserted at once and released through a two-stage rst_sync in each group clock and two on strm_clk"

[[crossing]]
scheme = "reset"
from = ["strm_rst_n"]
modes = ["func", "bist"]
reason = "strm_rst_n clears the stream side's byte state through rst_sync u_strm_byte_rst on strm_clk, and reaches core_clk only as data into sync_2ff u_strm_rst_core"

[[crossing]]
scheme = "reset"
from = ["u_core.u_mbist.busy"]
to = ["u_core.u_clkrst.u_strm_ptr_rst.*", "u_core.u_clkrst.u_strm_byte_rst.*"]
modes = ["func", "bist"]
reason = "a BIST run resets the stream side with the core side, so that the FIFO pointers stay equal; the BIST busy register, which also holds the functional units, asserts both strm_clk reset synchronizers at once and they release it after two strm_clk edges"

[[crossing]]
scheme = "other"
from = ["u_core.u_clkrst.g_group*.u_rst_sync.sync"]
to = ["u_core.u_spi_regs.*"]
modes = ["func", "bist"]
reason = "the SPI shift side has no release synchronizer because spi_sclk stops between frames. spi_cs_n is high across the release of rst_n and for at least 3 core cycles after it (interface chapter, Resets), and no spi_sclk edge comes while it is high, while the synchronized release follows rst_n by about two core cycles (23 ns)"

[[crossing]]
scheme = "other"
from = ["u_core.u_clkrst.g_group*.u_rst_sync.sync"]
to = ["u_core.u_jtag_tap.start_req"]
modes = ["func", "bist"]
reason = "start_req keeps its reset value 0 except at an Update-DR of BIST_CTRL with RUN set, and it feeds only its own toggle and the core_clk synchronizer u_start_sync, so a release in that jtag_tck cycle can only take or drop that one request"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "jtag_trst_n must rise while jtag_tms is high, so the controller stays in Test-Logic-Reset and every TAP register but the first stage of u_status_sync keeps its reset value at the first jtag_tck edge"

# resets in test mode

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode every reset synchronizer is bypassed and rst_n comes straight from the tester, which must hold it high through shift and capture and change it only while the clocks are stopped"

# stream FIFO

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_strm_if.wr_gray", "u_core.u_strm_if.rd_gray"]
modes = ["func", "bist"]
reason = "4-bit Gray pointers of the 8-entry stream FIFO, one bit changing per byte written or read, each into a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_strm_if.entry"]
modes = ["func", "bist"]
reason = "the core side reads only entries below the synchronized write pointer, which were written at least two core_clk edges earlier, and the stream side rewrites an entry only after the synchronized read pointer has passed it"

# SPI register port

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.*"]
to = ["scan_lockup_*"]
modes = ["func", "bist"]
reason = "the lockup latch carries only scan data, from the flop that the stitch puts ahead of it, into the SCD pin of the SPI output register, which no flop selects while test_mode is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.rd_req", "u_core.u_spi_regs.wr_req", "u_core.u_spi_regs.rd_ack"]
modes = ["func", "bist"]
reason = "toggle request and acknowledge between spi_sclk and core_clk, each into a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.req_addr", "u_core.u_spi_regs.wr_data"]
modes = ["func", "bist"]
reason = "address and write data are loaded with or before the request toggle and held until the next frame; the core takes them only in the cycle of rd_pulse or wr_pulse from the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.rd_hold"]
modes = ["func", "bist"]
reason = "rd_hold is loaded in the cycle that toggles the acknowledge and held until the next read request; shift_out takes it at the end of the dummy byte only while the synchronized acknowledge equals rd_req"

# TAP and BIST

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.start_req"]
gated_by = ["strm_valid"]
reason = "toggle request from jtag_tck into a two-stage sync_2ff on core_clk; the second stage is a scan flop whose scan input is the first stage itself (the stitch joins them), so the scan enable from strm_valid, timed in capture, selects between two copies of the first stage's output and gates nothing else"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_jtag_tap.ctrl"]
reason = "CHECK and the macro index are written at the Update-DR that toggles start_req and held for at least four jtag_tck cycles; the core takes them only on the pulse from the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done", "u_core.u_mbist.fail", "u_core.u_mbist.busy"]
reason = "BIST status levels (DONE, FAIL and BUSY) into a two-stage sync_2ff on jtag_tck; the FAIL bits settle at least two core cycles before DONE rises"
