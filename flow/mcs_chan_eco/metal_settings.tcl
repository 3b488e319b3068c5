# ===========================================================================
# metal_settings.tcl
# Settings of metal-only changes on the routed partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
set spare_pattern           spare_*

# Trees whose leaf nets a spare flip-flop may join: root port and the
# register pin that a leaf drives
set leaf_trees              {clk CLK rst_n RESET_B}
set tree_cells              {sg13g2_buf_* sg13g2_inv_*}
set inverter_cells          {sg13g2_inv_*}
set register_cells          {sg13g2_*df*}
set leaf_fanout_limit       8

