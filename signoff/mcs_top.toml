# ===========================================================================
# mcs_top.toml
# Sign-off configuration of the top level
# ===========================================================================

include = ["signoff/mcs_top.limits.toml", "signoff/mcs_top.supply.toml", "signoff/mcs_top.common.toml"]
design  = "designs/mcs_top.json"
patience = 4

[files]
synth = "build/mcs_top/synth/mcs_top.v"
def   = "build/mcs_top/final/mcs_top.def"
gds   = "build/mcs_top/final/mcs_top.gds"

# ---------------------------------------------------------------------------
# Hardened partition
# ---------------------------------------------------------------------------
[[macro]]
name = "mcs_chan"
lef  = "build/mcs_chan/abstract/mcs_chan.lef"
gds  = "build/mcs_chan/final/mcs_chan.gds"
lib  = { slow = "build/mcs_chan/abstract/mcs_chan_slow.lib", typical = "build/mcs_chan/abstract/mcs_chan_typ.lib", fast = "build/mcs_chan/abstract/mcs_chan_fast.lib" }
