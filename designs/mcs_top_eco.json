{
  "top": "mcs_top",
  "files": [
    "build/eco/src/rtl/mcs_clock_gate.sv",
    "build/eco/src/rtl/mcs_sram_2p_256x64.sv",
    "build/eco/src/rtl/mcs_chan_pkg.sv",
    "build/eco/src/rtl/mcs_chan_ecc_encode.sv",
    "build/eco/src/rtl/mcs_chan_ecc_decode.sv",
    "build/eco/src/rtl/mcs_chan_timing_counter.sv",
    "build/eco/src/rtl/mcs_chan_queue_write.sv",
    "build/eco/src/rtl/mcs_chan_queue_read.sv",
    "build/eco/src/rtl/mcs_chan_faw_guard.sv",
    "build/eco/src/rtl/mcs_chan_window.sv",
    "build/eco/src/rtl/mcs_chan_bank_timer.sv",
    "build/eco/src/rtl/mcs_chan_slot_fit.sv",
    "build/eco/src/rtl/mcs_chan_selector.sv",
    "build/eco/src/rtl/mcs_chan_maintenance.sv",
    "build/eco/src/rtl/mcs_chan_registers.sv",
    "build/eco/src/rtl/mcs_chan_dfi.sv",
    "build/eco/src/rtl/mcs_chan.sv",
    "build/eco/src/rtl/mcs_sync.sv",
    "build/eco/src/rtl/mcs_reset_sync.sv",
    "build/eco/src/rtl/mcs_sram_1p_256x32.sv",
    "build/eco/src/rtl/mcs_top_budget.sv",
    "build/eco/src/rtl/mcs_top_credit.sv",
    "build/eco/src/rtl/mcs_top_intake.sv",
    "build/eco/src/rtl/mcs_top_sequencer.sv",
    "build/eco/src/rtl/mcs_top_regs.sv",
    "build/eco/src/rtl/mcs_ring_port.sv",
    "build/eco/src/rtl/mcs_ring_node.sv",
    "build/eco/src/rtl/mcs_top.sv"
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
      "build/eco/src/model/mcs_model_pkg.sv",
      "build/eco/src/tb/mcs_tb_scoreboard_pkg.sv",
      "build/eco/src/tb/mcs_tb_dram_check.sv",
      "build/eco/src/tb/mcs_tb_window_check.sv",
      "build/eco/src/tb/mcs_tb_faw_check.sv",
      "build/eco/src/tb/mcs_tb_notice_check.sv",
      "build/eco/src/tb/mcs_tb_issue_check.sv",
      "build/eco/src/tb/mcs_tb_refresh_rule.sv",
      "build/eco/src/tb/mcs_tb_budget_check.sv",
      "build/eco/src/tb/mcs_tb_phy.sv",
      "build/eco/src/tb/mcs_tb_req_driver.sv",
      "build/eco/src/tb/mcs_tb_ring_master.sv",
      "build/eco/src/tb/mcs_tb_faw_case.sv",
      "build/eco/src/tb/mcs_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/mcs_model_pkg.sv",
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
