kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # twice the planned 30,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # TopMetal1 carries the grid, TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.993              # 143 MHz, 13 times the chip rate
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0               # 40 MHz APB clock
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.21]

# PORT BUDGETS
[[timing.port]]
name = ["chip_*"]
modes = ["func"]
input_ns = [0.0, 2.8]          # front end is adjacent

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["run_en"]
modes = ["func"]
input_ns = [0.0, 3.5]          # receive controller is across the die

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 2.8]         # to the descrambler

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]            # functional ports under the tester in shift
output_pct = [0, 25]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk_core", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_symbol_cycles"     # one 8-bit decision per 104 cycles is 11 Mbit/s at 143 MHz
max = 104

[[goal]]
figure = "bench_decision_latency"  # last chip of symbol k+1 to symbol k's decision, run enable high
max = 80

# OUTLINE
[[goal]]
figure = "die_area_um2"            # the L's 1,604.16 x 1,069.74 um bounding box, fixed at RTL freeze; it never grows
max = 1716040
