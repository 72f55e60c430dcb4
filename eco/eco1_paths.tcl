set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/libraries.tcl
source $flow_dir/timing_report.tcl
read_corner_libraries
read_db $::env(TIMING_DB)
read_sdc $::env(SDC)
source $flow_dir/modes.tcl
read_corner_spefs $::env(SPEF_SLOW) $::env(SPEF_FAST)

# CHANGED ENDPOINTS
# The registers whose data or scan input the ECO changed, and the ends that
# release 1.0 left under the 0.1 ns hold margin.
set endpoints {
  {u_core.u_control.sync_falling$_DFFE_PN0P_/D}
  {u_core.u_control.sync_falling$_DFFE_PN0P_/SCD}
  {u_core.u_control.request_data\[15\]$_DFF_PN0_/SCD}
  {u_core.u_control.spi_read_data\[0\]$_DFF_PN0_/D}
  {u_core.u_control.spi_read_data\[16\]$_DFF_PN0_/D}
  {u_core.u_control.status\[3\]$_DFF_PN0_/D}
  {u_core.u_control.key_count\[0\]$_DFFE_PN1P_/D}
  {u_core.u_control.key_count\[23\]$_DFFE_PN1P_/D}
  {u_core.u_state_store.u_ram.u_macro/A_DIN[5]}
  {u_core.u_correlator.table_row\[43\].row_value\[7\]$_DFF_PN0_/SCD}
  {u_core.u_correlator.table_row\[23\].row_value\[15\]$_DFF_PN0_/SCD}
}
puts [format "%-52s %-13s %8s %8s" endpoint scene setup hold]
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  if {[llength $pin] != 1} {
    error "eco paths: no pin $endpoint"
  }
  foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
    set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes $scene] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0]
    set setup_text [expr {$setup eq "" ? "none" : [format %.3f [expr {[$setup slack] * 1e9}]]}]
    set hold_text [expr {$hold eq "" ? "none" : [format %.3f [expr {[$hold slack] * 1e9}]]}]
    puts [format "%-52s %-13s %8s %8s" $endpoint $scene $setup_text $hold_text]
  }
}
