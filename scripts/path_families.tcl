# DESIGN
# A database with a clock tree is timed with propagated clocks, one without
# it with ideal clocks.
source [file dirname [info script]]/../flow/libraries.tcl
read_corner_libraries
read_db $::env(FAMILY_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
}

switch $::env(FAMILY_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef -corner slow $::env(FAMILY_SPEF_SLOW)
  }
  default {
    error "path_families: FAMILY_PARASITICS must be placement, global_routing or extracted"
  }
}

# FAMILIES
# SRAM reads start at a macro's output, SRAM inputs end at one, then ports
# and crossings. Other paths go by the unit of their endpoint.
proc pin_family {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    return macro
  }
  set name [get_full_name $cell]
  if {[regexp {^u_core\.(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

set count [expr {[info exists ::env(FAMILY_PATHS)] ? $::env(FAMILY_PATHS) : 5000}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "path_families: no timed path"
}
set families {}
foreach path $paths {
  set slack [expr {[$path slack] * 1e9}]
  set start [$path startpoint]
  set end [$path endpoint]
  set from [pin_family $start]
  set to [pin_family $end]
  if {$from eq "macro"} {
    set family "sram read"
  } elseif {$to eq "macro"} {
    set family "sram input"
  } elseif {$from eq "port" || $to eq "port"} {
    set family ports
  } elseif {[$path startpoint_clock] ne [$path endpoint_clock]} {
    set family crossing
  } else {
    set family $to
  }
  if {![dict exists $families $family]} {
    dict set families $family [dict create endpoints 0 failing 0 worst $slack tns 0.0 \
      start [get_full_name $start] end [get_full_name $end]]
  }
  dict with families $family {
    incr endpoints
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
}
puts [format "path families: %d endpoints read, worst %.3f ns" [llength $paths] [expr {[[lindex $paths 0] slack] * 1e9}]]
puts [format "%-18s %9s %8s %9s %10s  %s" family endpoints failing "worst ns" "tns ns" "worst path"]
foreach family [lsort [dict keys $families]] {
  dict with families $family {
    puts [format "%-18s %9d %8d %9.3f %10.3f  %s -> %s" $family $endpoints $failing $worst $tns $start $end]
  }
}
