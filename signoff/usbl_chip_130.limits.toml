kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
# 2% at 1.25 times the workload's power; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# one core period
max_delay_ns = 7.69

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# ADC INTERFACE
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [2.0, 13.0]
against = "pin"

[[timing.port]]
name = ["adc_cnv", "adc_gain*"]
modes = ["func"]
output_ns = [0.0, 13.0]
against = "pin"

# SPI
[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [40.0, 40.0]
output_ns = [40.0, 40.0]
against = "pin"

# KEY AND INTERRUPT
# valid within 10 ns of the clk_core pad edge: 7.69 - 10.0
[[timing.port]]
name = ["tx_key*", "irq"]
modes = ["func"]
output_ns = [0.0, -2.31]
against = "pin"

# SCAN
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [-2.0, 12.0]
against = "pin"

# BOARD
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

# THROUGHPUT
[[goal]]
figure = "bench_sweep_cycles"
max = 23500

# OUTLINE
# The 117.5 MHz part's die, so that the two are pin-compatible
[[goal]]
figure = "die_area_um2"
max = 7617600
