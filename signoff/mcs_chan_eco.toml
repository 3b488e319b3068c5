# ===========================================================================
# mcs_chan_eco.toml
# Sign-off configuration of the channel partition after the ECO
# ===========================================================================

include = ["signoff/mcs_chan.limits.toml", "signoff/mcs_chan.supply.toml", "signoff/mcs_chan.common.toml"]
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
# 23,891 cells of release 1.0.1. The release 1.1 partition (run C9) holds
# 25,155 cells with its spares, whose 5% (1,257) is looser, so the goal
# stays at 1,194.
[[goal]]
figure = "changed_cells"
value  = "cells_added + cells_removed + cells_resized"
max    = 1194
