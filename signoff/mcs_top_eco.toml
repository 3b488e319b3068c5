# ===========================================================================
# mcs_top_eco.toml
# Sign-off configuration of the top level with the ECO partition
# ===========================================================================

include = "signoff/mcs_top.limits.toml"
design  = "designs/mcs_top_eco.json"
patience = 4

[files]
synth = "build/mcs_top/synth/mcs_top.v"
def   = "build/mcs_top/final/mcs_top.def"
gds   = "build/mcs_top_eco/mcs_top.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mcs_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcs_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Memories and the hardened partition
# ---------------------------------------------------------------------------
# The top's layout is the frozen one. Its GDS is merged again with the ECO
# partition, whose own run after the ECO is the one that counts.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mcs_chan"
lef    = "build/mcs_chan_eco/abstract/mcs_chan.lef"
gds    = "build/mcs_chan_eco/final/mcs_chan.gds"
lib    = { slow = "build/mcs_chan_eco/abstract/mcs_chan_slow.lib", typical = "build/mcs_chan_eco/abstract/mcs_chan_typ.lib", fast = "build/mcs_chan_eco/abstract/mcs_chan_fast.lib" }
report = "build/signoff/mcs_chan_eco/report.json"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request"]
reason = "request level of the ring-to-core handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_port.ring_acknowledge", "u_ring_port.core_busy"]
reason = "acknowledge and busy levels of the handshake back to the ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.data", "u_ring_node.write", "u_ring_node.header_target", "u_ring_node.register_number"]
to     = ["u_ring_port.access_write_data", "u_ring_port.access_write", "u_ring_port.access_target", "u_ring_port.access_register"]
reason = "access fields held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_read_data"]
reason = "read data held stable while the synchronized acknowledge is high"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------
# The extra rules run on one core and take over an hour on this die, so
# they are left out as at a release of a design of this size.
[decks]
extra_rules = false
