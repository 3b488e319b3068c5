# ===========================================================================
# mcs_chan.toml
# Sign-off configuration of the channel partition
# ===========================================================================

include = ["signoff/mcs_chan.limits.toml", "signoff/mcs_chan.supply.toml", "signoff/mcs_chan.common.toml"]
design  = "designs/mcs_chan.json"
patience = 3

[files]
synth = "build/mcs_chan/1_synth/mcs_chan.v"
def   = "build/mcs_chan/final/mcs_chan.def"
gds   = "build/mcs_chan/final/mcs_chan.gds"
