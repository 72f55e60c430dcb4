set build_dir $::env(BUILD_DIR)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing_report.tcl
read_corner_libraries
read_db $build_dir/7_route.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# TIMING AS AT SIGN-OFF
# The routed layout's parasitics come from the same extraction and corner
# scaling as the sign-off run's (flow/extract.tcl), so that the repair below
# starts from sign-off's slacks.
read_corner_spefs $::env(SPEF_SLOW) $::env(SPEF_FAST)
lassign [report_scene_slack before] worst_setup worst_hold

# MARGINS
# Setup keeps 0.3 ns at the slow corner, which leaves room for antenna diodes
# and a later metal change. Hold keeps the 0.1 ns that the SRAM inputs need at
# the fast corner, as in the repairs before routing.
set setup_margin 0.3
set hold_margin 0.1
set block [ord::get_db_block]

# CELLS AND CONNECTIONS BEFORE
# A net is rerouted when a pin on it is new, removed or of a resized cell.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# SRAM CLOCK TRIM
# Only where the clock tree stage clocked the SRAMs early (the 130 MHz grade)
if {[info exists ::env(SRAM_CLOCK_EARLY_NS)] && $::env(SRAM_CLOCK_EARLY_NS) ne ""} {
  source [file dirname [info script]]/sram_clock_trim.tcl
  lassign [report_scene_slack trimmed] worst_setup worst_hold
}

# REPAIR
# Slew and capacitance are repaired first, on the extracted wires, then
# setup and hold if either is below its margin.
global_route -start_incremental
repair_design
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
}

# CHANGED CELLS
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr resized
  }
}
set removed 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# NOTHING CHANGED
# The routed database is copied, since the repairs take the wires off every
# net that they try.
if {[llength $added] == 0 && $removed == 0} {
  puts "eco: no cell changed, the routed database is kept as it is"
  file copy -force $build_dir/7_route.odb $build_dir/7_eco.odb
  file copy -force $build_dir/7_route.def $build_dir/7_eco.def
  exit
}

# ROOM FOR THE CHANGED CELLS
# The decap cells fill every gap before routing. Those within 10 um of a new or
# resized cell in its row are taken out for legalization, and put back where
# their place is still free.
set microns [$block getDbUnitsPerMicron]
set reach [expr {10 * $microns}]
set decaps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    dict lappend decaps_by_row [lindex [$inst getLocation] 1] $inst
  }
}
set decaps {}
foreach inst $added {
  set box [$inst getBBox]
  if {![dict exists $decaps_by_row [$box yMin]]} {
    continue
  }
  foreach decap [dict get $decaps_by_row [$box yMin]] {
    if {[$decap getName] in $decaps} {
      continue
    }
    set decap_box [$decap getBBox]
    if {[$decap_box xMin] < [$box xMax] + $reach && [$decap_box xMax] > [$box xMin] - $reach} {
      lappend decaps [$decap getName]
    }
  }
}
# Cells in place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set decap_places {}
foreach name $decaps {
  set decap [$block findInst $name]
  lappend decap_places [list $name [[$decap getMaster] getName] {*}[$decap getLocation] [$decap getOrient]]
  odb::dbInst_destroy $decap
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

set restored 0
foreach place $decap_places {
  lassign $place name master x y orient
  set master [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  set free 1
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < $x_end && [$box xMax] > $x && [$box yMin] < $y_end && [$box yMax] > $y} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
global_connect
check_placement -verbose

# NETS TO REROUTE
# The repair already takes the wires off the nets that it tries, changed or
# not. Nets with a new, removed or resized pin lose theirs here as well.
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
global_route -end_incremental
puts "eco: [expr {[llength $added] - $resized}] cells added, $resized resized, $removed removed, $rerouted nets to reroute, [expr {[llength $decaps] - $restored}] decaps given up"

# DETAILED ROUTE
detailed_route \
  -output_drc $build_dir/7_eco_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -verbose 1
if {[check_antennas -report_file $build_dir/7_eco_antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route \
    -output_drc $build_dir/7_eco_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1
  check_antennas -report_file $build_dir/7_eco_antenna.rpt
}

write_def $build_dir/7_eco.def
write_db $build_dir/7_eco.odb
