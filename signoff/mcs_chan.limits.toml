# mcs_chan: targets of the channel partition

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: the core that 52% utilization gives, with its margins
[[goal]]
figure = "die_area_um2"
max = 1171000

# Workload power after release 1.1.1: typical corner, functional mode, the
# bench's workload run at 137.5 MHz, about 30% below 17.18 mW
[[goal]]
figure = "power_mw"
max = 12.0
