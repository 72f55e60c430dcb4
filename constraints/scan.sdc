source [file join [file dirname [info script]] common.sdc]

# CLOCKS
# Group A flops take the rising edge of scan_clk and group B flops, behind the
# clock inverter, the falling edge.
create_clock -name scan_clk -period 25.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Test mode: the ADC and SPI trees and group B are fed from clk_core through
# their muxes, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# SCAN CHAINS
set scan_inputs [get_ports scan_in*]
set_input_delay -clock scan_clk -max 12.0 $scan_inputs
set_input_delay -clock scan_clk -min 2.0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay -clock scan_clk -max 12.0 $scan_outputs
set_output_delay -clock scan_clk -min -2.0 $scan_outputs

# FUNCTIONAL PORTS
# The tester changes the functional inputs only while the scan clock is
# stopped, so they have no budget against scan_clk. The bound keeps their
# paths within one core period.
set functional_inputs [get_ports {adc_data* spi_mosi}]
set_max_delay $core_bound -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

# The tester compares the functional outputs only at the end of a pattern, so
# they have no budget against scan_clk either. Group B launches irq and the
# keys on the falling edge, half a period after the scan outputs change.
set functional_outputs [get_ports {adc_cnv adc_gain* spi_miso irq tx_key*}]
set_max_delay $core_bound -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
