{
  "top": "barberry_exc",
  "files": [
    "rtl/cell_ilv.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clkrst.sv",
    "rtl/frame_bld.sv",
    "rtl/frame_bld_cfg_rom.sv",
    "rtl/frame_bld_gain_rom.sv",
    "rtl/frame_bld_pos_rom.sv",
    "rtl/frame_bld_trig_rom.sv",
    "rtl/frame_tmr.sv",
    "rtl/hb_interp.sv",
    "rtl/ifft.sv",
    "rtl/ifft_cmul.sv",
    "rtl/ifft_engine.sv",
    "rtl/ifft_kernel.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/ifft_twiddle_rom.sv",
    "rtl/in_fifo.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/mlc_enc.sv",
    "rtl/mlc_enc_tables.sv",
    "rtl/rst_sync.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_2048x64.sv",
    "rtl/strm_if.sv",
    "rtl/sync_2ff.sv",
    "rtl/upconv.sv",
    "rtl/upconv_cic.sv",
    "rtl/upconv_mult.sv",
    "rtl/upconv_nco.sv",
    "rtl/upconv_prefix_add.sv",
    "rtl/upconv_sine.sv",
    "rtl/exc_core.sv",
    "rtl/barberry_exc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.574,
      "target_ns": 11.574
    },
    {
      "port": "strm_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "strm_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barberry_tb",
    "files": [
      "tb/barberry_tb.sv",
      "tb/dac_monitor.sv",
      "tb/jtag_driver.sv",
      "tb/spi_master.sv",
      "tb/strm_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=frames",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=spi",
      "+test=jtag,format",
      "+test=bist",
      "+test=sync",
      "+test=shift",
      "+test=shift_groups",
      "+test=config_b5 +windows=1",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/barberry.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}