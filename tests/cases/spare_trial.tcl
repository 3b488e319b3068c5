# ===========================================================================
# spare_trial.tcl
# Trial change: a spare inverter pair and a spare flip-flop
# ===========================================================================

# ---------------------------------------------------------------------------
# Inverter pair
# ---------------------------------------------------------------------------
# The pair goes between the gate that drives _09560_ and its one load, so
# the logic stays the same. The net has 1.06 ns of setup slack at the slow
# corner.
new_net trial_inverted
new_net trial_restored
join_spare spare_11_inv_0 A _09560_
join_spare spare_11_inv_0 Y trial_inverted
join_spare spare_11_inv_2 A trial_inverted
join_spare spare_11_inv_2 Y trial_restored
move_pin _25793_ A trial_restored

# ---------------------------------------------------------------------------
# Flip-flop
# ---------------------------------------------------------------------------
# The clock comes straight from an ungated leaf 47 um away. The rst_n tree
# has no leaf with a free place, so the cluster's spare buffer takes the
# reset from a branch 54 um away.
new_net trial_reset
join_spare spare_11_buf_0 A rst_n_tree_3_07195
join_spare spare_11_buf_0 X trial_reset
join_spare spare_11_dff_0 CLK clknet_leaf_142_clk
join_spare spare_11_dff_0 RESET_B trial_reset
join_spare spare_11_dff_0 D trial_restored
