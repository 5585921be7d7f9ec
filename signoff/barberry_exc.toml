include = ["signoff/barberry_exc.limits.toml", "signoff/power_$variant.toml", "signoff/crossings.toml"]
name = "barberry_exc-$variant"
design = "design.json"
patience = 6

[vars]
variant = "func"
# the specification's targets are at the slow corner; the typical one is kept for the record
power_corner = "slow_1p08V_125C"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# corners: kit cells plus the pad library at the matching core supply

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

# memories

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# board load on the DAC pads

[[timing.macro_pin]]
name = ["u_pad_dac_data_*/pad", "u_pad_dac_clk/pad"]
reason = "the DAC and board present 8 pF, over the output pad's Liberty limit of 2.1 pF at the slow corner but inside its delay tables (15 pF)"

# scan, stitched after placement on the shared stream and DAC pads

[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched after placement; in function test_mode is 0 and the pads carry their own signals"

# port budgets that the specification's interface chapter adds

[[timing.port]]
name = ["frame_sync"]
input_ns = [2.0, 5.787]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["jtag_tdo"]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["strm_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["strm_ready", "spi_miso", "jtag_tdo", "irq"]
load_ff = 2000.0

# tester timing in test mode: inputs 40% into the core period, outputs at its end

[[timing.port]]
name = ["strm_clk", "spi_sclk", "strm_sof", "strm_chan*", "spi_mosi", "spi_cs_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.63]

[[timing.port]]
name = ["strm_data*", "strm_valid"]
modes = ["capture"]
input_ns = [0.0, 4.63]

[[timing.port]]
name = ["strm_ready", "spi_miso", "dac_clk", "dac_data*"]
modes = ["capture"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["strm_ready", "spi_miso", "dac_clk", "dac_data[8]", "dac_data[9]", "dac_data[10]", "dac_data[11]", "dac_data[12]", "dac_data[13]", "dac_data[14]", "dac_data[15]"]
modes = ["shift"]
output_ns = [0.0, 0.0]

# scan ports, 40% into the 46.296 ns shift period of their group clock

[[timing.port]]
name = ["strm_data*"]
modes = ["shift"]
input_ns = [0.0, 18.5]

[[timing.port]]
name = ["dac_data[0]", "dac_data[1]", "dac_data[2]", "dac_data[3]", "dac_data[4]", "dac_data[5]", "dac_data[6]", "dac_data[7]"]
modes = ["shift"]
output_ns = [0.0, 18.5]

# the SPI output register in the test modes

[[timing.offset]]
name = ["u_core/u_spi_regs/shift_out*"]
reason = "the SPI output register shifts on the falling edge of the SPI clock; in the test modes that clock is core_clk through the SPI clock multiplexer, whose branch is balanced on spi_sclk for function, so the register is clocked about 1 ns after the core leaves, and spi_miso is strobed in capture by its own register's edge"

# the stagger counter in capture

[[timing.offset]]
name = ["u_core/u_clkrst/stagger*"]
reason = "the stagger counter decodes the enables of the four group clock gates, so it runs on the ungated core_clk ahead of them and is clocked about 1.4 ns before the registers behind the gates at the slow corner; in capture its only port input is the scan enable from strm_valid, whose path to it is timed at its own clock arrival in the capture slack reports"

# scan lockup latch ahead of the falling-edge SPI output register

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the bit for the falling-edge SPI shift register at the head of chain 3, so that it takes the bit of the previous shift cycle"

# second bench: every configuration the tables hold, the power workload of
# bist, and UNDERRUN past 16 bits

[[extra_bench]]
top = "barberry_tb"
files = ["tb/barberry_tb.sv", "tb/dac_monitor.sv", "tb/jtag_driver.sv", "tb/spi_master.sv", "tb/strm_source.sv"]
plusargs = ["+test=configs_0", "+test=configs_1", "+test=configs_2", "+test=configs_3", "+test=bist_peak", "+test=underrun_wrap"]

# unreachable table entries
[[coverage.exclude]]
module = "mlc_enc_tables"
text = ["4'd0, 2'd0, 3'd0};"]
reason = "rows for levels at or above the constellation's level count, and the default row; the encoder asks only for levels below that count"

# unreachable table entries
[[coverage.exclude]]
module = "mlc_enc_tables"
text = ["{2'd0, 2'd3, ", "{2'd2, 2'd3, ", "{2'd1, 2'd2, ", "{2'd1, 2'd3, "]
reason = "MSC_QAM 3 reaches the encoder as 2, and the SDC constellation is {0, SDC_QAM}, so these qam codes never occur"

# unreachable table entries
[[coverage.exclude]]
module = "mlc_enc_tables"
text = ["{2'd0, 2'd0, 2'd2, ", "{2'd0, 2'd0, 2'd3, ", "{2'd0, 2'd1, 2'd2, ", "{2'd0, 2'd1, 2'd3, ", "{2'd2, 2'd0, 2'd2, ", "{2'd2, 2'd0, 2'd3, ", "{2'd2, 2'd1, 2'd2, ", "{2'd2, 2'd1, 2'd3, "]
reason = "PROT 2 and 3 reach the encoder as 1 with 4-QAM and 16-QAM"

# unreachable table entries
[[coverage.exclude]]
module = "mlc_enc_tables"
text = ["occ_used = (occ > 3'd5)", "default: keep = 4'b0000;", "default: begin", "{4'd7, 3'd", "{4'd9, 3'd", "{4'd10, 3'd", "{4'd11, 3'd"]
reason = "OCC reaches the encoder clamped to 5; no puncturing phase runs past the pattern's last; no level table row gives a rate code above 8; the tail pattern index r_p of every reachable block size and rate is 0 to 6 or 8"

# unreachable table entries
[[coverage.exclude]]
module = "frame_bld"
text = ["occ_q <= (cfg_occ > 3'd5)", "msc_qam_q <= (cfg_msc_qam == 2'd3)"]
reason = "spi_regs already maps OCC 6 and 7 to 5 and MSC_QAM 3 to 2"

# unreachable table entries
[[coverage.exclude]]
module = "frame_bld_trig_rom"
text = ["9'd7: begin", "9'd9: begin", "9'd11: begin", "9'd13: begin", "9'd19: begin", "9'd25: begin", "9'd31: begin", "9'd59: begin", "9'd67: begin", "9'd69: begin", "9'd79: begin", "9'd81: begin", "9'd85: begin", "9'd89: begin", "9'd95: begin", "9'd99: begin", "9'd105: begin", "9'd257: begin", "9'd258: begin", "9'd259: begin", "9'd262: begin", "9'd263: begin", "9'd265: begin", "9'd267: begin", "9'd269: begin", "9'd271: begin", "9'd273: begin", "9'd274: begin", "9'd277: begin", "9'd279: begin", "9'd281: begin", "9'd283: begin", "9'd285: begin", "9'd286: begin", "9'd287: begin", "9'd289: begin", "9'd291: begin", "9'd292: begin", "9'd293: begin", "9'd297: begin", "9'd298: begin", "9'd299: begin", "9'd300: begin", "9'd301: begin", "9'd302: begin", "9'd305: begin", "9'd306: begin", "9'd307: begin", "9'd310: begin", "9'd311: begin", "9'd315: begin", "9'd316: begin", "9'd317: begin", "9'd319: begin", "9'd321: begin", "9'd323: begin", "9'd325: begin", "9'd326: begin", "9'd327: begin", "9'd329: begin", "9'd330: begin", "9'd331: begin", "9'd334: begin", "9'd335: begin", "9'd336: begin", "9'd337: begin", "9'd339: begin", "9'd341: begin", "9'd342: begin", "9'd345: begin", "9'd346: begin", "9'd347: begin", "9'd349: begin", "9'd350: begin", "9'd351: begin", "9'd353: begin", "9'd354: begin", "9'd355: begin", "9'd357: begin", "9'd359: begin", "9'd361: begin", "9'd362: begin", "9'd363: begin", "9'd366: begin", "9'd369: begin", "9'd370: begin", "9'd371: begin", "9'd373: begin", "9'd374: begin", "9'd375: begin", "9'd377: begin", "9'd378: begin", "9'd379: begin", "9'd381: begin", "9'd382: begin", "default: begin"]
reason = "phases of the whole first octant that no frequency, time or gain reference of modes A and B at occupancies 0 to 5 uses (ETSI ES 201 980, clause 8.4)"


# layout decks
# Over 10,000 cells a release runs the kit's main rules without the extra
# ones, and so does every run here: the extra front-end rules ran for over an
# hour flat on the whole die without finishing.
[decks]
extra_rules = false
