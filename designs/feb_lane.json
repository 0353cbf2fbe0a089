{
  "top": "feb_lane",
  "files": [
    "rtl/feb_butterfly.sv",
    "rtl/feb_chirp_gen.sv",
    "rtl/feb_clock_gate.sv",
    "rtl/feb_cmul.sv",
    "rtl/feb_fft_seq.sv",
    "rtl/feb_fit.sv",
    "rtl/feb_interp.sv",
    "rtl/feb_lane.sv",
    "rtl/feb_lane_bist.sv",
    "rtl/feb_lane_ctrl.sv",
    "rtl/feb_peak_search.sv",
    "rtl/feb_sine_rom.sv",
    "rtl/feb_sram_1p.sv",
    "rtl/feb_win_load.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "fornax_feb_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/feb_ahb_port.sv",
      "rtl/feb_claim_table.sv",
      "rtl/feb_core_regs.sv",
      "rtl/feb_dispatcher.sv",
      "rtl/feb_mbist.sv",
      "rtl/feb_reset_sync.sv",
      "rtl/feb_result_packer.sv",
      "rtl/feb_ring.sv",
      "rtl/feb_ring_writer.sv",
      "rtl/feb_sram_2p.sv",
      "rtl/feb_sync.sv",
      "rtl/feb_tap.sv",
      "rtl/feb_xbar.sv",
      "rtl/fornax_feb.sv",
      "tb/feb_tb_pkg.sv",
      "tb/feb_ahb_master.sv",
      "tb/feb_result_checker.sv",
      "tb/feb_stream_driver.sv",
      "tb/feb_tap_driver.sv",
      "tb/fornax_feb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide_down",
      "+test=strong_late",
      "+test=half_bin",
      "+test=slot_order",
      "+test=malformed",
      "+test=early_release",
      "+test=missing_up",
      "+test=claim_expiry",
      "+test=resets",
      "+test=regs",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/feb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/feb_lane/config.mk",
    "sdc": [
      "constraints/feb_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
