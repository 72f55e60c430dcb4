source [file dirname [info script]]/../flow/libraries.tcl
read_corner_libraries
read_db $::env(TRACE_DB)
read_sdc $::env(SDC)
source [file dirname [info script]]/../flow/modes.tcl

# PARASITICS OF THE STAGE
switch $::env(TRACE_PARASITICS) {
  placement {
    source $::env(TRACE_RC)
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(TRACE_RC)
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    foreach mode {func shift capture} {
      read_spef -corner ${mode}_slow $::env(TRACE_SPEF_SLOW)
      read_spef -corner ${mode}_fast $::env(TRACE_SPEF_FAST)
    }
  }
}

# PATH
report_checks -path_delay max -scenes func_slow -from [get_pins $::env(TRACE_FROM)] -to [get_pins $::env(TRACE_TO)] \
  -fields {cap slew fanout} -digits 3
foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    puts [format "worst %s %s %.3f" $scene $delay [expr {[$path slack] * 1e9}]]
  }
}
