# ===========================================================================
# settings.tcl
# Settings of the ECO on the routed channel partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Guard
# ---------------------------------------------------------------------------
# The new cells keep the name of the patch's instance ahead of their own.
set guard_instance          u_window.u_faw_guard

# Each guard input bit is joined to a frozen net, found by register name:
# q takes the register's output net, d the net on its data pin. An output
# bit takes over the data pin of its register. Bit i of a port pairs with
# bit i plus the offset of the register, so faw_second is the second count
# (bits 10 to 19) of the flat faw_count.
set guard_ports {
    {slot_left       q    slot_left_q              0}
    {slot_next_kind  q    slot_next_kind_q         0}
    {faw_second      q    u_bank_timer.faw_count   10}
    {fill_next       d    u_window.entry_fill      0}
    {fill_guarded    pin  u_window.entry_fill      0}
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Fill is taken out only this far around each new cell, so every other site
# keeps its filler.
set fill_clearance          12.0

# Guard inputs further than this from their frozen driver get a buffer
set buffer_reach            60.0
set eco_buffer              sg13g2_buf_8
set eco_inverter            sg13g2_inv_1
set repair_clearance        2.0
set placement_passes        20
set eco_filler_prefix       ECO_FILLER_

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The frozen layout meets setup and hold on its extracted wires, which the
# session reads, so repair at zero margin touches only what the change moved.
set eco_setup_margin        0.0
set eco_hold_margin         0.0
set sizing_passes           3

# ---------------------------------------------------------------------------
# Change limit
# ---------------------------------------------------------------------------
# Share of the frozen partition's cells, fill aside, that added, removed and
# resized cells together must stay under
set changed_cells_limit     0.05
