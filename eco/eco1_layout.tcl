set build_dir $::env(BUILD_DIR)
set eco_dir $::env(ECO_DIR)
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/libraries.tcl
source $flow_dir/timing_report.tcl
read_corner_libraries
read_db $build_dir/8_final.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source $flow_dir/modes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# TIMING AS AT SIGN-OFF
# Release 1.0's final layout is timed on its extraction (flow/extract.tcl),
# as the 7_eco stage times the routed layout, so that the repairs below
# start from sign-off's slacks.
read_corner_spefs $::env(SPEF_SLOW) $::env(SPEF_FAST)
report_scene_slack before

set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# LOOKUP
# Release 1.0's registers are found by the names that synthesis gave them.
# Anything missing or unexpected stops the script.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\[ [ \\] ]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc control_register {name} {
  return "u_core.u_control.$name"
}

proc register_output {name} {
  return [pin_net [control_register $name] Q]
}

# CELLS AND CONNECTIONS BEFORE
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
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

# The incremental global router follows every change from here on.
global_route -start_incremental

# REPAIRS
# The 7_eco stage's repairs, on release 1.0's extracted wires and before the
# new logic goes in. Slew repair gives the state store SRAM's A_DIN[42] a
# stronger driver, which release 1.0's 7_eco stage could not fit beside the
# hold buffer, so that switching neighbours no longer put its slew over the
# repairs' aim. Hold repair takes the ends under the 0.1 ns margin 20 ps
# past it: release 1.0's repair met the margin on estimated wires and the
# routed wires then took up to 4 ps back. Setup has over 0.4 ns above its
# margin; a miss stops the script, since setup repair on this layout moved
# released cells onto decap cells in a trial.
set setup_margin 0.3
set hold_margin 0.1
repair_design
source $::env(ECO_HOLD_REPAIR)
lassign [report_scene_slack repaired] worst_setup worst_hold
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
  error "eco: setup $worst_setup or hold $worst_hold below its margin after repair"
}

# NEW LOGIC
# The fan-in cones of the changed registers come from the patched RTL's
# synthesis, spliced into release 1.0's netlist with the new register after
# sync_previous in its chain (scripts/splice_cones.py). The netlist update
# keeps every released cell that still serves, adds what the cones need
# beyond them, and removes the gates that no longer drive anything.
set masters_repaired [dict create]
foreach inst [$block getInsts] {
  dict set masters_repaired [$inst getName] [[$inst getMaster] getName]
}
set sync_previous [control_register {sync_previous$_DFF_PN0_}]
set sync_falling_name [control_register {sync_falling$_DFFE_PN0P_}]
set sync_previous_net [register_output {sync_previous$_DFF_PN0_}]
source $::env(ECO_NETLIST_UPDATE)

# NEW REGISTER
# The netlist update hangs sync_falling on any buffered copy of its clock,
# scan enable and reset. It goes onto sync_previous's clock leaf and scan enable
# instead, since it stands beside that register in group B's chain 5, and
# onto the core reset net of irq, whose buffer has room for a load.
set sync_falling [find_inst $sync_falling_name]
if {[[$sync_falling getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
  error "eco: $sync_falling_name is a [[$sync_falling getMaster] getName]"
}
foreach {pin net} [list CLK [pin_net $sync_previous CLK] SCE [pin_net $sync_previous SCE] \
                     RESET_B [pin_net [control_register {irq$_DFF_PN0_}] RESET_B]] {
  set iterm [$sync_falling findITerm $pin]
  if {[$iterm getNet] ne $net} {
    puts "eco: $sync_falling_name/$pin moved from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
  }
}
if {[[$sync_falling findITerm SCD] getNet] ne $sync_previous_net} {
  error "eco: $sync_falling_name does not follow sync_previous in its chain"
}
set sync_falling_net [[$sync_falling findITerm Q] getNet]
set scan_next {}
foreach iterm [$sync_falling_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend scan_next [[$iterm getInst] getName]
  }
}
if {[llength $scan_next] != 1} {
  error "eco: sync_falling feeds [llength $scan_next] scan inputs, expected 1"
}
set scan_next [lindex $scan_next 0]

# CHANGED CELLS
set new_cells {}
set changed_cells {}
set resized_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend changed_cells $inst
    if {![dict exists $masters_repaired $name]} {
      lappend new_cells $inst
      puts "eco: netlist added $name [[$inst getMaster] getName]"
    } else {
      puts "eco: repair added $name [[$inst getMaster] getName]"
    }
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
    lappend resized_names $name
    puts "eco: resized $name from [dict get $masters_before $name] to [[$inst getMaster] getName]"
  }
  if {$inst in $changed_cells} {
    set start_place($name) [$inst getLocation]
  }
}
set removed_cells 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: removed $name $master"
    incr removed_cells
  }
}
puts "eco: [llength $new_cells] cells from the netlist, [expr {[llength $changed_cells] - [llength $new_cells] - [llength $resized_names]}] from repair, [llength $resized_names] resized, $removed_cells removed; scan link $sync_previous -> $sync_falling_name -> $scan_next"

# FANOUT
# Every net that a new cell reads, clock, scan enable and reset too, stays
# within the kit's fanout of eight.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      error "eco: net [$net getName] drives $loads inputs, more than 8"
    }
  }
}

# ROOM FOR THE NEW CELLS
# Decap and fill cells within 15 um of a new or resized cell are taken out,
# every other cell is locked so that only those cells move, and the decap
# and fill cells then return where no new cell now stands.
proc legalize_cells {cells} {
  set reach [expr {15 * $::microns}]
  set removed_places {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_decap_* $master] && ![string match sg13g2_fill_* $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach new $cells {
      set new_box [$new getBBox]
      if {[$box xMin] < [$new_box xMax] + $reach && [$box xMax] > [$new_box xMin] - $reach
          && [$box yMin] < [$new_box yMax] + $reach && [$box yMax] > [$new_box yMin] - $reach} {
        lappend removed_places [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        break
      }
    }
  }
  foreach place $removed_places {
    odb::dbInst_destroy [$::block findInst [lindex $place 0]]
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set restored 0
  foreach place $removed_places {
    lassign $place name master x y orient
    set master_cell [$::db findMaster $master]
    set x_end [expr {$x + [$master_cell getWidth]}]
    set y_end [expr {$y + [$master_cell getHeight]}]
    set free 1
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMin] < $x_end && [$box xMax] > $x && [$box yMin] < $y_end && [$box yMax] > $y} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $::block $master_cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  puts "eco: [llength $removed_places] decap and fill cells taken out, $restored put back"
}
legalize_cells $changed_cells

# SLEW OF THE NEW NETS
# The new logic's nets are repaired once its cells stand legally, and any
# cell that this adds or resizes is placed the same way.
set masters_placed [dict create]
foreach inst [$block getInsts] {
  dict set masters_placed [$inst getName] [[$inst getMaster] getName]
}
repair_design
set repaired_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_placed $name] || [dict get $masters_placed $name] ne [[$inst getMaster] getName]} {
    lappend repaired_cells $inst
    if {![dict exists $masters_placed $name]} {
      puts "eco: slew repair added $name [[$inst getMaster] getName]"
      set start_place($name) [$inst getLocation]
      lappend changed_cells $inst
    } else {
      puts "eco: slew repair resized $name from [dict get $masters_placed $name] to [[$inst getMaster] getName]"
      if {$inst ni $changed_cells} {
        set start_place($name) [$inst getLocation]
        lappend changed_cells $inst
      }
    }
  }
}
if {[llength $repaired_cells] > 0} {
  legalize_cells $repaired_cells
}

foreach inst $changed_cells {
  lassign [$inst getLocation] x y
  lassign $start_place([$inst getName]) start_x start_y
  set moved [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($microns)}]
  puts [format "eco: placed %-45s %-18s at %8.2f %8.2f, %5.2f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($microns)}] [expr {$y / double($microns)}] $moved]
}

# NETS TO REROUTE
# Nets with a new, removed or moved pin lose their wires.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental
puts "eco: $rerouted nets with changed pins to route"

# DETAILED ROUTE
detailed_route \
  -output_drc $eco_dir/eco_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -verbose 1
if {[check_antennas -report_file $eco_dir/eco_antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route \
    -output_drc $eco_dir/eco_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1
  check_antennas -report_file $eco_dir/eco_antenna.rpt
}

# SCAN CHAIN DEFINITION
# Chain 5 gains the new register after sync_previous, and its element numbers
# after that move up by one.
set chains_in [open $build_dir/scan_chains.txt r]
set chains_out [open $eco_dir/scan_chains.txt w]
set chain ""
set inserted 0
set previous_entry [string map {[ \\[ ] \\]} $sync_previous]
set new_entry [string map {[ \\[ ] \\]} $sync_falling_name]
while {[gets $chains_in line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out count]} {
    if {$chain == 5} {
      set count [expr {$count + 1}]
    }
    puts $chains_out "chain $chain $scan_in $scan_out $count"
    set shift 0
    continue
  }
  if {[regexp {^\s+(\d+) (\S+) (\S+)(.*)$} $line -> index kind name rest]} {
    set index [expr {$index + $shift}]
    puts $chains_out [format "  %d %s %s%s" $index $kind $name $rest]
    if {$chain == 5 && $name eq $previous_entry} {
      puts $chains_out [format "  %d flop %s%s" [expr {$index + 1}] $new_entry $rest]
      set shift 1
      incr inserted
    }
    continue
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
if {$inserted != 1} {
  error "eco: sync_previous found $inserted times in chain 5 of the chain definition"
}

# VIEWS
set core_fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set pad_fill {sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_Corner bondpad_70x70}
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_def $eco_dir/8_final.def
write_verilog -remove_cells [concat $core_fill $pad_fill] $eco_dir/8_final.v
write_verilog -include_pwr_gnd -remove_cells $core_fill $eco_dir/8_final_power.v
write_db $eco_dir/8_final.odb
