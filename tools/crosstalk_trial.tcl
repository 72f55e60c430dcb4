set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/libraries.tcl
source $flow_dir/timing_report.tcl
read_corner_libraries
read_db $::env(TIMING_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source $flow_dir/modes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_corner_spefs $::env(SPEF_SLOW) $::env(SPEF_FAST)

# STATE STORE A_DIN[42]
set pin [get_pins {u_core.u_state_store.u_ram.u_macro/A_DIN[42]}]
set net [get_nets -of_objects $pin]
foreach driver [get_pins -of_objects $net -filter "direction == output"] {
  set cell [get_cells -of_objects $driver]
  puts [format "crosstalk: A_DIN\[42\] driven by %s (%s)" [get_full_name $cell] [get_property $cell ref_name]]
}
foreach scene {func_slow func_fast} {
  report_checks -to $pin -path_delay max -scenes $scene -fields {slew cap} -digits 3
}

# ESTIMATE
# Slew repair names the nets into blocks whose slew switching neighbours
# could raise over its aim. It is tried and taken back.
begin_trial
repair_design
end_trial -undo
