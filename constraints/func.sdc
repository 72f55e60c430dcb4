source [file join [file dirname [info script]] common.sdc]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional operation: the clock muxes pass the pad clocks, the reset
# synchronizers are in use and every scan enable is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ADC INTERFACE
set adc_inputs [get_ports adc_data*]
set_input_delay -clock adc_clk -max 13.0 $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

set adc_outputs [get_ports {adc_cnv adc_gain*}]
set_output_delay -clock adc_clk -max 13.0 $adc_outputs
set_output_delay -clock adc_clk -min 0.0 $adc_outputs

# SPI INTERFACE
set_input_delay -clock spi_clk -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_clk -min 40.0 [get_ports spi_mosi]
set_output_delay -clock spi_clk -max 40.0 [get_ports spi_miso]

# spi_miso changes after the falling edge, and the host samples it at the
# rising edge. The minimum delay checks 10 ns of hold at the host after that
# edge, which covers the hold of common mode 0 hosts and board skew.
set_output_delay -clock spi_clk -min -10.0 [get_ports spi_miso]

# INTERRUPT AND TRANSMIT KEYS
# Valid within 10 ns of the clk_core pad edge that launched them: the
# maximum output delay is the period less 10 ns (-1.49 ns at 8.51 ns, -2.31
# ns at 7.69 ns). The minimum stays at 0, since the requirement bounds only
# the latest arrival.
set key_outputs [get_ports {irq tx_key*}]
set_output_delay -clock clk_core -max [format %.2f [expr {$core_period - 10.0}]] $key_outputs
set_output_delay -clock clk_core -min 0.0 $key_outputs

# ADC FRAMES INTO THE CORE
# The frame toggle enters a two-flop synchronizer on clk_core, and the hold
# register is copied only after the synchronized toggle has changed, so it has
# been stable for two core cycles by then. Both are bounded to one core period
# instead of being timed against the unrelated ADC clock.
set frame_receivers [get_cells {u_core.u_adc_cdc.u_toggle_sync.stage_1* u_core.u_adc_cdc.frame_samples*}]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks adc_clk] -to $frame_receivers
set_false_path -hold -from [get_clocks adc_clk] -to $frame_receivers

# ADC CONTROL FROM THE CORE
# Each gain bit enters a two-flop synchronizer on the ADC clock, and the ADC
# reset bit acts on the ADC reset synchronizer's clear. Both come from core
# registers that change only on a host write.
set adc_control_receivers [get_cells {u_core.u_adc_rx.u_gain_sync_*.stage_1* u_core.u_clock_reset.u_reset_sync_adc.stage_*}]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to $adc_control_receivers
set_false_path -hold -from [get_clocks clk_core] -to $adc_control_receivers

# SPI REQUESTS INTO THE CORE
# The request toggle enters a two-flop synchronizer on clk_core. Read flag,
# address and write data are taken by a clock gate that the synchronized toggle
# opens, and they have held for two core cycles by then.
set request_receivers [get_cells {u_core.u_control.u_sync_request.stage_1* u_core.u_control.request_write* u_core.u_control.request_address* u_core.u_control.request_data*}]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks spi_clk] -to $request_receivers
set_false_path -hold -from [get_clocks spi_clk] -to $request_receivers

# CORE INTO SPI
# The core's soft reset flag enters a two-flop synchronizer on the SPI clock.
# The read data is loaded into the MISO shift register at the 24th edge, and
# the core has held it since before the end of the 800 ns turnaround.
set spi_receivers [get_cells {u_core.u_spi_slave.u_sync_core_reset.stage_1* u_core.u_spi_slave.miso_shift*}]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to $spi_receivers
set_false_path -hold -from [get_clocks clk_core] -to $spi_receivers

# SCAN PORTS
# The board holds the scan inputs low in functional operation, as it does
# test_mode and scan_en.
set_case_analysis 0 [get_ports scan_in*]

# Before scan insertion the netlist has no scan flops, and the scan outputs
# are tied low.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins] > 0} {
  # scan_out shows the last flop of each chain and is not read in functional
  # operation. The bound keeps its path within one core period.
  set scan_outputs [get_ports scan_out*]
  set_max_delay $core_bound -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs

  # With scan_en held low every scan flop takes D and ignores its scan input
  # (SCD), which the timer would still check. Where a chain passes between the
  # unrelated core, ADC and SPI clocks, those paths would be timed as crossings,
  # so every scan input keeps only a bound of one core period. The proof that
  # no SCD path is functional is the equivalence check of the scan-inserted
  # netlist with the RTL, with scan_en held at 0.
  set_max_delay $core_bound -ignore_clock_latency -to $scan_data_pins
  set_false_path -hold -to $scan_data_pins
}

# GROUP B SCAN ENABLE
# The register that samples scan_en for group B holds 0 from the first clock
# edge on, since scan_en is held low. Without this its output would be timed
# into every group B scan enable, across the ADC and SPI clocks as well.
set_case_analysis 0 [get_pins -hierarchical u_core.u_clock_reset.scan_en_b_reg*/Q]
