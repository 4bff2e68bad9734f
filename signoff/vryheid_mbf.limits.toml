# vryheid_mbf: the top level, four mbf_tile instances with the sequencer, profile, summing and APB logic.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the planned 13,000 cells of the top level's own logic

[limits]
ir_drop_pct = 1.5                  # half of the block's 3% per rail; each tile takes the other half

[routing]
top_layer = "TopMetal1"            # the top routes signals up to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 carries power only

# Clocks: core 103 MHz, APB 50 MHz asynchronous, both shifted at 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Port budgets in functional mode, against the mean clock arrival at the registers
[[timing.port]]
name = ["adc_*"]                   # ADC samples and strobe; the front-end tiles abut
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["tx_*"]                    # pulser codes and fire strobe; the front-end tiles abut
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["pt_in_*"]                 # pass-through bus from the station a tile away
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["pt_out_*"]                # pass-through bus to the station a tile away
modes = ["func"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["beam_*"]                  # output stream to the cable serializer
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["apb_*"]                   # APB3 on pclk
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Electrical environment of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, decode latency and pass-through latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_word_interval_cycles"      # longest gap between output words of a last firing
max = 4

[[goal]]
figure = "bench_max_decode_latency_cycles"     # strobe cycle to beam_valid cycle, zero delay
max = 15

[[goal]]
figure = "bench_max_passthrough_cycles_max"    # longest pass-through latency in a run
max = 4

[[goal]]
figure = "bench_min_passthrough_cycles_min"    # shortest pass-through latency in a run
min = 4

# Outline at RTL freeze: four tiles at 52% utilization in a row, with the north strip and margin
# rows of the routed top, give a 7,320 x 1,742.58 um die (4.2 to 1). The bound leaves three tile rows for growth.
[[goal]]
figure = "die_area_um2"
max = 12840000
