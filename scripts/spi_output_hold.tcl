source [file dirname [info script]]/../flow/libraries.tcl
foreach lib $corner_libs(fast) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
read_spef $::env(SPEF_FAST)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SPI_MISO AFTER THE CLOCK EDGE
# The shortest delay from the spi_sclk pad to the spi_miso pad at the fast
# corner, without uncertainty or derates, and the edge of spi_sclk that
# launches it. The host's hold after its sampling edge is this delay plus the
# clock's low time when the launching edge is the falling one.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]
report_checks -path_delay min -to [get_ports spi_miso] -format full_clock_expanded -digits 3
set json_file [file join [file dirname $::env(HOLD_DB)] spi_output_hold.json]
report_checks -path_delay min -to [get_ports spi_miso] -format json > $json_file
set channel [open $json_file r]
set json [read $channel]
close $channel
if {![regexp {"source_clock_edge": "(rise|fall)"} $json -> edge] ||
    ![regexp {"data_arrival_time": ([-0-9.e+]+)} $json -> arrival]} {
  error "no spi_miso path in $json_file"
}
set period [get_property [get_clocks spi_clk] period]
set launch [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
set delay [expr {$arrival * 1e9 - $launch}]
puts [format "spi_miso: %.3f ns from the %s edge of spi_sclk at its pad to the spi_miso pad" $delay $edge]
if {$edge eq "fall"} {
  puts [format "spi_miso: host hold after its sampling rising edge = spi_sclk high time + %.3f ns" $delay]
} else {
  puts [format "spi_miso: host hold after its sampling rising edge = %.3f ns" $delay]
}
