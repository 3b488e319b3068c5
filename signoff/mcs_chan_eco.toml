# ===========================================================================
# mcs_chan_eco.toml
# Sign-off configuration of the channel partition after the ECO
# ===========================================================================

include = "signoff/mcs_chan.limits.toml"
design  = "designs/mcs_chan_eco.json"
patience = 3

[files]
synth = "build/mcs_chan_eco/1_synth/mcs_chan.v"
def   = "build/mcs_chan_eco/final/mcs_chan.def"
gds   = "build/mcs_chan_eco/final/mcs_chan.gds"

# The ECO works on the routed partition, whose outline and pins the top
# places four times
[frozen]
start  = "build/mcs_chan/final/mcs_chan.def"
keep   = ["pins", "pin_order", "outline"]
reason = "one master serves all four places of the top, so its outline and pins stay as frozen"

# Added, removed and resized cells stay under 5% of the frozen partition's
# 23,891 cells
[[goal]]
figure = "changed_cells"
value  = "cells_added + cells_removed + cells_resized"
max    = 1194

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
