# ===========================================================================
# mcs_top.common.toml
# Sign-off settings of the top before and after the ECO
# ===========================================================================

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
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
reason = "access fields loaded only from flits that the node takes outside its ring reset, before the request rises, and held until the core has captured them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_read_data"]
reason = "read data held stable while the synchronized acknowledge is high"

# ---------------------------------------------------------------------------
# Power and IR drop
# ---------------------------------------------------------------------------
# The chip's grid continues the TopMetal2 straps across the west and east
# edges, so the grid is fed at both ends of every strap. The points stand in
# mcs_top.supply.toml, which scripts/supply_sources.py writes from the final
# database. Each partition counts with the power of its own run.
[power]
mode = "func"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------
# The extra rules run on one core and take over an hour on this die, so
# they are left out as at a release of a design of this size.
[decks]
extra_rules = false
