model/mcs_model_pkg.sv
tb/mcs_tb_scoreboard_pkg.sv
tb/mcs_tb_dram_check.sv
tb/mcs_tb_window_check.sv
tb/mcs_tb_notice_check.sv
tb/mcs_tb_issue_check.sv
tb/mcs_tb_refresh_rule.sv
tb/mcs_tb_budget_check.sv
tb/mcs_tb_phy.sv
tb/mcs_tb_req_driver.sv
tb/mcs_tb_ring_master.sv
tb/mcs_tb.sv
