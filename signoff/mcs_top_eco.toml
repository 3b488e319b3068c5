# ===========================================================================
# mcs_top_eco.toml
# Sign-off configuration of the top level with the ECO partition
# ===========================================================================

include = ["signoff/mcs_top.limits.toml", "signoff/mcs_top.supply.toml", "signoff/mcs_top.common.toml"]
design  = "designs/mcs_top_eco.json"
patience = 4

[files]
synth = "build/mcs_top/synth/mcs_top.v"
def   = "build/mcs_top/final/mcs_top.def"
gds   = "build/mcs_top_eco/mcs_top.gds"

# ---------------------------------------------------------------------------
# Hardened partition
# ---------------------------------------------------------------------------
# The top's layout is the frozen one. Its GDS is merged again with the ECO
# partition, whose own run after the ECO is the one that the levels check reads.
[[macro]]
name   = "mcs_chan"
lef    = "build/mcs_chan_eco/abstract/mcs_chan.lef"
gds    = "build/mcs_chan_eco/final/mcs_chan.gds"
lib    = { slow = "build/mcs_chan_eco/abstract/mcs_chan_slow.lib", typical = "build/mcs_chan_eco/abstract/mcs_chan_typ.lib", fast = "build/mcs_chan_eco/abstract/mcs_chan_fast.lib" }
report = "build/signoff/mcs_chan_eco/report.json"
