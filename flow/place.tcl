set build_dir $::env(BUILD_DIR)
source [file dirname [info script]]/libraries.tcl
read_corner_libraries
read_db $build_dir/4_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# TIE CELLS
# Synthesis leaves one tie cell for all constant pins, the SRAMs' included.
# Each pin gets its own tie cell beside it, so that the SRAMs' tied test and
# mask pins do not leave their channels. The new tie cells are named after
# their loads.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# CAPTURE REGISTERS AND TIE CELLS IN THE CHANNELS
# Each SRAM's read data is captured by a register at its pins, since the
# access takes 6.4 ns of the 8.51 ns period. The registers are held in the
# channel that the pins face: the sample buffers' between the two south rows,
# the history banks' and the state store's between the two north rows.
# A channel region keeps out every cell that is not a member, so the SRAMs'
# own tie cells join the groups too. Left out, those of the inner rows were
# placed over the far edge of their SRAM, with each tied pin's wire led round
# the SRAM.
proc macro_channel {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getType] == "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "place: no macro matches $pattern"
  }
  set bottoms [lsort -integer -unique [lmap box $boxes {lindex $box 1}]]
  if {[llength $bottoms] != 2} {
    error "place: the macros of $pattern do not stand in two rows"
  }
  set lower_top 0
  set upper_bottom 0
  set x_min [lindex $boxes 0 0]
  set x_max [lindex $boxes 0 2]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 == [lindex $bottoms 0]} {
      set lower_top [expr {max($lower_top, $y1)}]
    } else {
      set upper_bottom $y0
    }
    set x_min [expr {min($x_min, $x0)}]
    set x_max [expr {max($x_max, $x1)}]
  }
  return [list $x_min $lower_top $x_max $upper_bottom]
}

proc hold_in_channel {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "place: no cell for region $name"
  }
  puts "place: $count cells held in $name"
}

hold_in_channel south_channel [macro_channel u_core.u_sample_buffer.u_ram_*] \
  {u_core.u_sample_buffer.capture_data* u_core.u_sample_buffer.u_ram_*.u_macro_*}
hold_in_channel north_channel [macro_channel {u_core.u_[hs][it]*.u_*.u_macro}] \
  {u_core.u_history.capture_* u_core.u_state_store.read_data* u_core.u_history.u_bank_*.u_macro_* u_core.u_state_store.u_ram.u_macro_*}

# SPARE CELLS
# Only in a layout that carries spare clusters (release 1.3). They are fixed
# on the grid before global placement, so that the placer works round them.
set spares [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)}]
if {$spares} {
  source [file dirname [info script]]/scan_common.tcl
  source [file dirname [info script]]/spares.tcl
  spare_clusters_place
}

# GLOBAL PLACEMENT
# The free core is more than twice the cell area, so the placer works at a
# density that keeps each unit together rather than spread over the core.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
write_db $build_dir/5_1_global_place.odb

# SPARE FLOP CLOCKS
if {$spares} {
  spare_flops_connect
  spare_list_write $build_dir/spare_cells.txt
}

# SCAN CHAIN STITCH
set stitch_script [file dirname [info script]]/scan_stitch.tcl
if {$::env(SCAN) && [file exists $stitch_script]} {
  source $stitch_script
} else {
  puts "no scan stitch script, netlist unchanged"
}

# ELECTRICAL REPAIR
# The pads drive and load the ports directly, so no port gets a buffer.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_place.odb
