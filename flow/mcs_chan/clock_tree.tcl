# ===========================================================================
# clock_tree.tcl
# Clock tree, fanout trees and repair at both corners
# ===========================================================================

source flow/common/open.tcl
source flow/common/fanout_tree.tcl
source flow/common/clock_gates.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)
set reports [file dirname $env(STAGE_RECORD)]

# ---------------------------------------------------------------------------
# Scan enable and reset trees
# ---------------------------------------------------------------------------
# Placement repair left these nets as long chains of buffers and inverter
# pairs. They are rebuilt as balanced trees of compact groups.
foreach port $fanout_tree_ports {
    build_fanout_tree $port $fanout_tree_buffers $fanout_tree_size
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
place_clock_gates
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
    -max_slew $clock_max_slew -max_skew $clock_max_skew
report_cts -out_file $reports/4_1_cts.rpt
resize_ungated_leaves $clock_leaf_resize
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $env(SHIFT_SDC) $env(FUNC_SDC) $hold_margin

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_timing clock_tree $env(STAGE_RECORD)
report_cell_area clock_tree $env(STAGE_RECORD)
report_clock_skew -digits 3 > $reports/4_1_skew.rpt
report_clock_latency_summary clock_tree $env(STAGE_RECORD)
report_clock_gates $reports/4_1_clock_gates.rpt
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/4_1_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/4_1_hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow > $reports/4_1_worst_path.rpt

save_checkpoint $env(STAGE_OUTPUT)
