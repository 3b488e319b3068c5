{
  "top": "mcs_top",
  "files": [
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_sram_2p_256x64.sv",
    "rtl/mcs_chan_pkg.sv",
    "rtl/mcs_chan_ecc_encode.sv",
    "rtl/mcs_chan_ecc_decode.sv",
    "rtl/mcs_chan_timing_counter.sv",
    "rtl/mcs_chan_queue_write.sv",
    "rtl/mcs_chan_queue_read.sv",
    "rtl/mcs_chan_window.sv",
    "rtl/mcs_chan_bank_timer.sv",
    "rtl/mcs_chan_slot_fit.sv",
    "rtl/mcs_chan_selector.sv",
    "rtl/mcs_chan_maintenance.sv",
    "rtl/mcs_chan_registers.sv",
    "rtl/mcs_chan_dfi.sv",
    "rtl/mcs_chan.sv",
    "rtl/mcs_sync.sv",
    "rtl/mcs_reset_sync.sv",
    "rtl/mcs_sram_1p_256x32.sv",
    "rtl/mcs_top_budget.sv",
    "rtl/mcs_top_credit.sv",
    "rtl/mcs_top_intake.sv",
    "rtl/mcs_top_sequencer.sv",
    "rtl/mcs_top_regs.sv",
    "rtl/mcs_ring_port.sv",
    "rtl/mcs_ring_node.sv",
    "rtl/mcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcs_tb",
    "files": [
      "model/mcs_model_pkg.sv",
      "tb/mcs_tb_scoreboard_pkg.sv",
      "tb/mcs_tb_dram_check.sv",
      "tb/mcs_tb_window_check.sv",
      "tb/mcs_tb_notice_check.sv",
      "tb/mcs_tb_issue_check.sv",
      "tb/mcs_tb_refresh_rule.sv",
      "tb/mcs_tb_budget_check.sv",
      "tb/mcs_tb_phy.sv",
      "tb/mcs_tb_req_driver.sv",
      "tb/mcs_tb_ring_master.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=latency +verilator+quiet",
      "+test=resets +start=both +verilator+rand+reset+2 +verilator+seed+7 +verilator+quiet",
      "+test=order +verilator+quiet",
      "+test=fit +verilator+quiet",
      "+test=owner +verilator+quiet",
      "+test=windows +verilator+quiet",
      "+test=notice +verilator+quiet",
      "+test=init +verilator+quiet",
      "+test=refusals +verilator+quiet",
      "+test=random +seed=1 +start=ring +verilator+rand+reset+2 +verilator+seed+11 +verilator+quiet",
      "+test=random +seed=2 +start=core +verilator+rand+reset+2 +verilator+seed+12 +verilator+quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcs_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "mcs_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mcs_top/settings.tcl",
    "sdc": [
      "constraints/mcs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_hit_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
