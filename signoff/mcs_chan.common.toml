# ===========================================================================
# mcs_chan.common.toml
# Sign-off settings of the partition before and after the ECO
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mcs_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcs_chan.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the partition (Port budgets, section 1)
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["rq_*", "slot_*", "cfg_*", "cr_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["ntc_*"]
modes     = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = ["dfi_*"]
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]
load_ff   = 10

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["dfi_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------------------
# Memories and inserted logic
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's table memories, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# ---------------------------------------------------------------------------
# Power and IR drop
# ---------------------------------------------------------------------------
# The grid is fed where the top's TopMetal2 straps cross the TopMetal1
# supply pins, 19 points on each pin, and not along the whole pin. All four
# places have the same crossings. The points stand in mcs_chan.supply.toml,
# which scripts/supply_sources.py writes from the top's final database.
[power]
mode = "func"
