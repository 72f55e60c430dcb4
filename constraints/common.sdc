# CORE PERIOD
# The core clock's period and the bound of one core period. The 117.5 MHz
# part has 8.51 ns and a bound of 8.5 ns. The 130 MHz grade sets both to
# 7.69 ns through the environment: CORE_PERIOD_NS and CORE_BOUND_NS, which
# its flow and its sign-off modes give. Without them the constraints are the
# 117.5 MHz part's.
set core_period 8.51
set core_bound 8.5
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}
if {[info exists ::env(CORE_BOUND_NS)]} {
  set core_bound $::env(CORE_BOUND_NS)
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# RESET
# rst_n has no timing relation to any clock. Every domain releases it through
# its own synchronizer, and in test mode, where it drives the flop resets
# directly, the tester changes it only while the scan clock is stopped. The
# bound keeps the reset tree within one core period.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SYNC INPUT
# sync_in is asynchronous and enters through a two-flop synchronizer. The bound
# keeps the path to its first stage within one core period.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports sync_in]
set_false_path -hold -from [get_ports sync_in]

# SPI SELECT
# spi_cs_n clears the SPI frame logic asynchronously and enables the spi_miso
# pad. The host lowers it while spi_sclk is low, before the first rising edge,
# and reads spi_miso from the 17th edge on, so both paths are bounded instead
# of timed against spi_clk. The enable is bounded at the pad's input, because a
# bound that ends at the port would take the 40 ns output delay off it.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports spi_cs_n] -to [all_registers]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
set_false_path -hold -from [get_ports spi_cs_n]
