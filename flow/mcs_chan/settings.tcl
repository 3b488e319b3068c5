# ===========================================================================
# settings.tcl
# Layout settings of the channel partition by stage
# ===========================================================================

set design                  mcs_chan
set threads                 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set site                    CoreSite
set queue_macro             RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters           [list $queue_macro]
set tie_ports               {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# Cells that placement and repair must not add
set dont_use_cells          {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
                             sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                             sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core was sized from the synthesized cells with room for the tree,
# repair and hold buffers, its height held at most and its width down to
# the SRAMs and their side channels. The growth from the scan netlist to
# the routed cells was measured at 1.127 on the first routed partition at
# depth 2, against the plan's 1.2 estimate. The derivation is still
# printed, but the core stays at the frozen size of release 1.1.
set utilization             0.52
set growth                  1.13
set core_height             1198.26
set frozen_core             {962.88 1168.02}
set core_margin             {10.08 11.34}

# Queue memories, stacked at the south with their pins to the north
set macro_orientation       MX
set macro_band              60.0
set macro_halo              10.0

# Side channels beside the memories, kept sparse for the routes south
set side_channel            120.0
set channel_density         40

# Pins
set pin_layer               Metal4
set pin_size                {0.20 0.72}
set pin_pitch_tracks        4
set pin_gap_tracks          40
set dfi_pin_pitch_tracks    3
set dfi_pin_order           {cke_p0 cke_p1 cs_n_p0 cs_n_p1 odt_p0 odt_p1 ras_n_p0 ras_n_p1
                             cas_n_p0 cas_n_p1 we_n_p0 we_n_p1 bank_p0 bank_p1
                             address_p0 address_p1 init_start init_complete}
set west_pin_groups         {cfg_ rq_ cr_}
set middle_pin_group        {clk rst_n scan_en scan_in scan_out}
set east_pin_groups         {slot_ ntc_}

# Routing
set signal_layers           {Metal2 Metal5}
set track_pitch             {0.48 0.42}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_enable             scan_en
set scan_inputs             scan_in
set scan_outputs            scan_out
set scan_chains             {clk 4}
set scan_band               20.0
set scan_twins              {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
                             sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                             sg13g2_dfrbp_1  sg13g2_sdfrbp_1
                             sg13g2_dfrbp_2  sg13g2_sdfrbp_2}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_layer              Metal1
set rail_width              0.44
set strap_layer             TopMetal1
set strap_width             3.2
set strap_pitch             60.48
set strap_offset            12.0
set supply_pin_layer        TopMetal1

# Straps across the memories' upright supply pins
set macro_strap_layer       Metal5
set macro_strap_width       2.0
set macro_strap_pitch       20.0
set macro_strap_offset      5.0

# A narrow halo of the memory grid keeps the vias of the rails beside it
set macro_grid_halo         {1.0 1.0}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density           0.60
set slack_target            -0.36

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# One cluster per 120 um grid cell that holds logic, pulled toward the
# nearest of these blocks. The flip-flops are plain ones with every input
# tied low, so they sit on no chain and load no clock net.
# Clusters keep out of the 60 um band over the memories' pins, where the
# hold buffers of their inputs stand. Closer in, they cost the write data
# pins most of their hold margin at the fast corner.
set spare_groups            {u_selector u_window u_bank_timer u_slot_fit u_queue_read u_queue_write
                             u_maintenance u_dfi}
set spare_pitch             120.0
set spare_pull              0.4
set spare_clearance         60.0
set spare_min_cells         100
set spare_row_width         30.0
set spare_kinds             {inv  sg13g2_inv_1   4
                             nand sg13g2_nand2_1 2
                             nor  sg13g2_nor2_1  2
                             aoi  sg13g2_a21oi_1 1
                             oai  sg13g2_o21ai_1 1
                             mux  sg13g2_mux2_1  1
                             xnor sg13g2_xnor2_1 1
                             buf  sg13g2_buf_8   1
                             dff  sg13g2_dfrbp_1 2}
set spare_tie               sg13g2_tielo/L_LO
set spare_tie_fanout        8

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# The cells' fanout limit of 8 holds on clock nets too, so the leaf clusters
# stay at 8 sinks. The slew aim is sign-off's typical-corner limit at the
# clock pins. The extracted tree exceeds it at slow and stays well below the
# constraints' clock-path limit there.
set clock_cluster_size      8
set clock_max_slew          0.150
set clock_max_skew          0.150

# A spare flip-flop at the end of 200 um of clock wire takes an ungated leaf
# of the smallest buffer past the clock-path limit at slow, and one of the
# smallest inverter to within 0.015 ns of it, so those leaf drivers are
# resized after the tree.
set clock_leaf_resize       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}

# Scan enable and the synchronized reset reach every flip-flop. The upper
# levels of their trees span the core and take stronger buffers.
set fanout_tree_ports       {scan_en rst_n}
set fanout_tree_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_tree_size        8

# The memories' inputs need more hold than the corner's own estimate shows.
# Their write data lost 0.075 ns from global route to the extracted layout
# once the clock slew limit and the spares were in, so the margin matches
# the top's.
set hold_margin             0.15
set setup_margin            0.0

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Capacity taken off each layer. Metal2 is kept light for pin access, which
# speeds up the detailed route.
set layer_adjustments       {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
# Setup on global-route estimates read 0.37 ns better than on the extracted
# layout at slow, so repair on those estimates aims that much past zero.
set route_setup_margin      0.35

set antenna_diode           sg13g2_antennanp
set antenna_margin          10

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------
# Decap cells break the Metal1 spacing rule of the kit, so the rows get
# plain fill only.
set filler_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Layers that the abstract blocks over the whole outline
set abstract_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
