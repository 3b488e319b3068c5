# ===========================================================================
# settings.tcl
# Layout settings of the top level by stage
# ===========================================================================

set design              mcs_top
set threads             4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set site                CoreSite
set chan_master         mcs_chan
set table_master        RM_IHPSG13_1P_256x32_c2_bm_bist

set tie_ports           {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# Cells that placement and repair must not add
set dont_use_cells      {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
                         sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                         sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Four partitions in a row along the south edge, channel 0 westmost. The die
# width follows from the partition outline and the height from the aspect.
set aspect              2.0
set side_margin         60.48
set channel_width       30.24
set core_margin         {17.28 18.90}
set dfi_band_rows       4
set north_strip_min     400.0
set track_pitch         {0.48 0.42}

# Fuse keep-out in the north-east corner, as shares of the die
set keepout_share       {0.20 0.25}

# Row halo around macros, and the free band under the SRAM pins
set macro_halo          {5.04 3.78}
set table_pin_halo      10.0
set table_metal1_gap    0.5

# Table SRAMs side by side at the middle of the north edge, pins south
set table_gap           30.24
set table_orientation   R0

# Pins
set pin_layer           Metal4
set pin_layer_across    Metal3
set pin_size            {0.20 0.72}
set pin_group_width     240.0
set pin_clearance       20.0
set ring_pin_span       300.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# TopMetal2 lines stay at most 5 um wide
set ring_width          4.0
set ring_spacing        2.0
set ring_offset         2.0
set rail_width          0.44
set strap_width         4.0
set strap_pitch         75.6
set top_strap_width     4.0
set top_strap_pitch     60.0
set top_strap_spacing   5.0
set table_strap_width   2.0
set table_strap_pitch   20.0
set table_strap_offset  5.0
set table_grid_halo     2.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_enable         scan_en
set scan_inputs         scan_in
set scan_outputs        scan_out
set scan_first_chain    16
set scan_chains         {clk 2 ring_clk 1}
set scan_band           40.0
set scan_twins          {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
                         sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                         sg13g2_dfrbp_1  sg13g2_sdfrbp_1
                         sg13g2_dfrbp_2  sg13g2_sdfrbp_2}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set signal_layers       {Metal2 TopMetal1}
# The top logic gathers over the middle partitions, and its nets fan out from
# there to all four. At 0.60 one Metal3 edge in that cluster overflowed in
# global routing.
set place_density       0.50
set capture_depth       22.68
set slack_target        -0.36

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# One cluster per 240 um grid cell that holds top logic, pulled toward the
# nearest of these blocks. Each cluster carries two diodes for a spare that
# a change joins to a partition output.
# The read capture registers under each table SRAM stand for its ports.
set spare_groups        {u_budget u_intake u_credit u_sequencer.capture_0 u_sequencer.capture_1
                         u_ring_node u_ring_port}
set spare_pitch         240.0
set spare_pull          0.5
set spare_clearance     12.0
set spare_min_cells     40
set spare_row_width     30.0
set spare_kinds         {inv   sg13g2_inv_1     4
                         nand  sg13g2_nand2_1   2
                         nor   sg13g2_nor2_1    2
                         aoi   sg13g2_a21oi_1   1
                         oai   sg13g2_o21ai_1   1
                         mux   sg13g2_mux2_1    1
                         xnor  sg13g2_xnor2_1   1
                         buf   sg13g2_buf_8     1
                         dff   sg13g2_dfrbp_1   2
                         diode sg13g2_antennanp 2}
set spare_tie           sg13g2_tielo/L_LO
set spare_tie_fanout    8

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# The cells' fanout limit of 8 holds on clock nets too. The partitions' clock
# pins are sinks with the insertion delay of their timing views, which the
# tree builder balances against the top registers.
set clock_cluster_size      8
set clock_max_slew          0.150
set clock_max_skew          0.150
set clock_root_buffer       sg13g2_buf_8

# A spare flip-flop at the end of 200 um of clock wire takes an ungated leaf
# of the smallest buffer past the clock-path limit at slow, and one of the
# smallest inverter to within 0.015 ns of it, so those leaf drivers are
# resized after the tree.
set clock_leaf_resize       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}

# Branches of the top's tree run up to 400 um along the strip. A tree cell
# whose sinks see more than 0.220 ns at the slow corner with placement
# estimates is taken one size up, which leaves room below the clock-path
# limit of 0.350 ns for the routed wires.
set clock_branch_resize     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                             sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4
                             sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
set clock_branch_slew       0.220

# The tree builder's trunk to the four partitions spans about 3,000 um of
# wide Metal5 on one buffer of the largest size. Routed, its far sinks saw
# 0.352 ns at slow, while placement estimates read under 0.220 ns, so any
# clock net wider than this is split between two copies of its driver.
set clock_split_span        2000.0

# Scan enable and the two synchronized resets span the die
set fanout_tree_ports       {scan_en}
set reset_synchronizers     {u_core_reset_sync u_ring_reset_sync}
set reset_inverter          sg13g2_inv_2
set fanout_tree_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_tree_size        8

# The table SRAMs' inputs need more hold than the corner's own estimate
# shows: their write data lost 0.10 ns of hold from the global-route
# estimate to the extracted fast corner.
set hold_margin             0.15

# The global-route estimate gives the table SRAMs' write data longer wires
# than the router does, and the SRAM's hold time rises as the slew at its pin
# falls (0.24 ns at 0.12 ns, 0.34 ns at 0.03 ns, fast corner). One write data
# pin lost 0.17 ns of hold from that estimate to the extracted layout, so
# the route's hold repair gives the SRAM clock pins 0.10 ns more than the
# specification's hold uncertainty of 0.05 ns. Other endpoints keep the
# margin above.
set table_hold_uncertainty  0.15
set setup_margin            0.0

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Metal1 carries only short hops next to pins, and Metal2 is kept light for
# pin access. Metal3 keeps more of its tracks than in the partition, because
# it carries most of the long east-west routes to the partitions.
set route_layers            {Metal1 TopMetal1}
set layer_adjustments       {Metal1 0.80 Metal2 0.65 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Setup on global-route estimates read 0.35 ns better than on the extracted
# layout at slow, so repair on those estimates aims that much past zero.
set route_setup_margin      0.35
# Metal1 capacitance of those estimates, in pF/um
set metal1_capacitance      1.6E-04

# Diodes at the partition edges, and the margin of antenna repair
set antenna_diode           sg13g2_antennanp
set antenna_offset          4.0
set antenna_margin          10

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------
# Decap cells break the Metal1 spacing rule of the kit, so the rows get
# plain fill only.
set filler_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Route repair
# ---------------------------------------------------------------------------
# The router can jog an output pin's Metal1 into the opening of a C-shaped
# pin and land its Via1 there, 0.165 um from the pin's own bar. The kit's
# Metal1 spacing rule (M1.b, 0.18 um) counts that notch, and the router's own
# check does not, because both shapes are on one net. The repair stage blocks
# Metal1 over the opening of each listed pin and routes its net again. The
# opening is given in the cell's own coordinates, from its LEF.
set pin_openings            {sg13g2_buf_4/X {1.005 1.225 1.765 1.995}}
set route_repair_pins       {scan_en_tree_0_292592/X}

# ---------------------------------------------------------------------------
# Grid check
# ---------------------------------------------------------------------------
# TopMetal2 lines wider than the limit that run side by side for longer than
# the run keep the spacing (TM2.bR)
set wide_width              5.0
set wide_run                50.0
set wide_spacing            5.0
set table_supply_pins       {VDD! VDDARRAY! VSS!}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
set abstract_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
