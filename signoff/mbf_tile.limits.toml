# mbf_tile: the element tile, a hardened partition placed four times in vryheid_mbf.
# Port budgets, drivers and loads of the tile follow the project's budget table and are not held here.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the planned 15,000 cells of one tile

[limits]
ir_drop_pct = 1.5                  # half of the block's 3% per rail; the top level takes the other half

[routing]
top_layer = "Metal5"               # tiles route signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # tile grid on Metal5 and TopMetal1

# Core clock: 103 MHz in functional mode, 25 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Outline at RTL freeze: the routed tile (272,338 um2 of cells, 1,055,785 um2 of SRAMs)
# at 52% utilization needs a 2,554,083 um2 core, 1,792.32 x 1,425.06 um in a 1,800 x 1,432.62 um outline.
# The bound leaves three rows for growth.
[[goal]]
figure = "die_area_um2"
max = 2600000
