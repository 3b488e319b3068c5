# ===========================================================================
# spare_trial.tcl
# Trial change: a spare inverter pair and a spare flip-flop
# ===========================================================================

# ---------------------------------------------------------------------------
# Inverter pair
# ---------------------------------------------------------------------------
# The pair goes between the nand of _12109_ and its one load, so the logic
# stays the same. The net has 1.06 ns of setup slack at the slow corner.
new_net trial_inverted
new_net trial_restored
join_spare spare_39_inv_0 A _12109_
join_spare spare_39_inv_0 Y trial_inverted
join_spare spare_39_inv_1 A trial_inverted
join_spare spare_39_inv_1 Y trial_restored
move_pin _28631_ B1 trial_restored

# ---------------------------------------------------------------------------
# Flip-flop
# ---------------------------------------------------------------------------
# The nearest ungated leaf with a free place is 503 um away, so the
# cluster's spare buffer takes the clock from a tree net 23 um away.
new_net trial_clock
join_spare spare_39_buf_0 A clknet_5_7__f_clk
join_spare spare_39_buf_0 X trial_clock
join_spare spare_39_dff_0 CLK trial_clock
join_spare spare_39_dff_0 RESET_B rst_n_tree_0_3678256
join_spare spare_39_dff_0 D trial_restored
