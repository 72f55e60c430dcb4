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

# NEW CELLS
# Each cell is created with its connections, as {pin net} pairs. A net given
# by name is created when it does not exist yet.
set new_cells {}
proc add_cell {name master connections} {
  set master_cell [$::db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $master_cell $name]
  foreach {pin net} $connections {
    if {[string match {*_p_odb__dbNet} $net]} {
      set target $net
    } else {
      set target [$::block findNet $net]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $::block $net]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $target
  }
  lappend ::new_cells $inst
  return $inst
}

proc reconnect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  $iterm connect $net
}

# RELEASED SIGNALS
set sync_previous [control_register {sync_previous$_DFF_PN0_}]
set sync_level_net [register_output {u_sync_in.q$_DFF_PN0_}]
set sync_previous_net [register_output {sync_previous$_DFF_PN0_}]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  set address($bit) [register_output "request_address\\\[$bit\\\]\$_DFF_PN0_"]
}
set execute [register_output {execute$_DFF_PN0_}]
set request_write [register_output {request_write$_DFF_PN0_}]
set request_data_0 [register_output {request_data\[0\]$_DFF_PN0_}]
set read_data_0 [control_register {spi_read_data\[0\]$_DFF_PN0_}]
set read_data_16 [control_register {spi_read_data\[16\]$_DFF_PN0_}]
set read_data_0_next [pin_net $read_data_0 D]
set read_data_16_next [pin_net $read_data_16 D]

# The new register is clocked and scan-enabled like sync_previous, on group
# B's free-running core clock, and reset with irq by the core reset.
set clock_net [pin_net $sync_previous CLK]
set scan_enable_net [pin_net $sync_previous SCE]
set core_reset_net [pin_net [control_register {irq$_DFF_PN0_}] RESET_B]

# SYNC EDGE GATE
# The one logic cell that reads both the synchronized level and
# sync_previous computes the inverted rising edge, with the level on B and
# sync_previous on A_N.
set edge_gates {}
foreach iterm [$sync_level_net getITerms] {
  set inst [$iterm getInst]
  foreach other [$sync_previous_net getITerms] {
    if {[$other getInst] eq $inst && [$iterm isInputSignal] && [$other isInputSignal]} {
      lappend edge_gates $inst
    }
  }
}
set edge_gates [lsort -unique $edge_gates]
if {[llength $edge_gates] != 1} {
  error "eco: [llength $edge_gates] cells read both sync_level and sync_previous, expected 1"
}
set edge_gate [lindex $edge_gates 0]
set edge_gate_name [$edge_gate getName]
if {[[$edge_gate getMaster] getName] ne "sg13g2_nand2b_1"
    || [[$edge_gate findITerm B] getNet] ne $sync_level_net
    || [[$edge_gate findITerm A_N] getNet] ne $sync_previous_net} {
  error "eco: edge gate $edge_gate_name is not nand2b with the level on B and sync_previous on A_N"
}

# SCAN CHAIN LINK
# The new register follows sync_previous in its chain.
set scan_next {}
foreach iterm [$sync_previous_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend scan_next [[$iterm getInst] getName]
  }
}
if {[llength $scan_next] != 1} {
  error "eco: sync_previous feeds [llength $scan_next] scan inputs, expected 1"
}
set scan_next [lindex $scan_next 0]

# SYNC_FALLING
set sync_falling_name [control_register {sync_falling$_DFFE_PN0P_}]
set sync_falling_net [control_register sync_falling]
set sync_falling [add_cell $sync_falling_name sg13g2_sdfrbpq_1 [list \
  CLK $clock_net RESET_B $core_reset_net SCE $scan_enable_net \
  SCD $sync_previous_net D eco1_sync_falling_next Q $sync_falling_net]]
reconnect $scan_next SCD $sync_falling_net

# ADDRESS 0x0018 OR 0x0019
# Bits 14 to 5, 2 and 1 low, bits 4 and 3 high.
add_cell u_eco1_address_zero_high sg13g2_nor4_1 [list \
  A $address(14) B $address(13) C $address(12) D $address(11) Y eco1_address_zero_high]
add_cell u_eco1_address_zero_middle sg13g2_nor4_1 [list \
  A $address(10) B $address(9) C $address(8) D $address(7) Y eco1_address_zero_middle]
add_cell u_eco1_address_zero_low sg13g2_nor4_1 [list \
  A $address(6) B $address(5) C $address(2) D $address(1) Y eco1_address_zero_low]
add_cell u_eco1_address_miss sg13g2_nand4_1 [list \
  A eco1_address_zero_high B eco1_address_zero_middle C eco1_address_zero_low D $address(4) \
  Y eco1_address_miss]
add_cell u_eco1_address_hit sg13g2_nor2b_1 [list \
  A eco1_address_miss B_N $address(3) Y eco1_address_hit]

# ADDRESS 0x0019
# Bit 0 of the address feeds this one gate, since its register already
# drives six loads and the kit allows eight.
add_cell u_eco1_sync_ctrl_hit sg13g2_and2_1 [list \
  A eco1_address_hit B $address(0) X eco1_sync_ctrl_hit]

# READ DATA BIT 16
# REVISION's bit 16 at 0x0018
add_cell u_eco1_revision_miss sg13g2_nand2b_1 [list \
  A_N eco1_sync_ctrl_hit B eco1_address_hit Y eco1_revision_miss]
add_cell u_eco1_read_data_16 sg13g2_nand2b_1 [list \
  A_N $read_data_16_next B eco1_revision_miss Y eco1_read_data_16_next]
reconnect $read_data_16 D eco1_read_data_16_next

# READ DATA BIT 0
# REVISION's bit 0 at 0x0018, sync_falling at 0x0019
add_cell u_eco1_bit_0_value sg13g2_nand2b_1 [list \
  A_N $sync_falling_net B eco1_sync_ctrl_hit Y eco1_bit_0_value]
add_cell u_eco1_bit_0_miss sg13g2_nand2_1 [list \
  A eco1_address_hit B eco1_bit_0_value Y eco1_bit_0_miss]
add_cell u_eco1_read_data_0 sg13g2_nand2b_1 [list \
  A_N $read_data_0_next B eco1_bit_0_miss Y eco1_read_data_0_next]
reconnect $read_data_0 D eco1_read_data_0_next

# SYNC_CTRL WRITE
add_cell u_eco1_sync_ctrl_write sg13g2_and3_1 [list \
  A eco1_sync_ctrl_hit B $execute C $request_write X eco1_sync_ctrl_write]
add_cell u_eco1_sync_falling_mux sg13g2_mux2_1 [list \
  A0 $sync_falling_net A1 $request_data_0 S eco1_sync_ctrl_write X eco1_sync_falling_next]

# EDGE POLARITY
# Both inputs of the edge gate are inverted while sync_falling is set, which
# turns the rising edge into the falling one.
add_cell u_eco1_sync_level_polarity sg13g2_xor2_1 [list \
  A [$sync_level_net getName] B $sync_falling_net X eco1_sync_level_polarity]
add_cell u_eco1_sync_previous_polarity sg13g2_xor2_1 [list \
  A [$sync_previous_net getName] B $sync_falling_net X eco1_sync_previous_polarity]
reconnect $edge_gate_name B eco1_sync_level_polarity
reconnect $edge_gate_name A_N eco1_sync_previous_polarity

# FANOUT
# Every net that a new cell reads stays within the kit's fanout of eight.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $net eq $clock_net || $net eq $scan_enable_net || $net eq $core_reset_net} {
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

puts "eco: [llength $new_cells] cells added, edge gate $edge_gate_name, scan link $sync_previous -> $sync_falling_name -> $scan_next"

# STARTING PLACES
# Each new cell starts at the mean place of the released cells on its signal
# nets. The cells that only meet other new cells are placed in a second pass.
proc signal_net {net} {
  return [expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]}]
}
set placed_new {}
foreach pass {1 2} {
  foreach inst $new_cells {
    if {$inst in $placed_new} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_net $net] || $net eq $clock_net || $net eq $scan_enable_net || $net eq $core_reset_net} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($other_inst in $new_cells && $other_inst ni $placed_new)} {
          continue
        }
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed_new $inst
    set start_place([$inst getName]) [list $x $y]
  }
}
if {[llength $placed_new] != [llength $new_cells]} {
  error "eco: [expr {[llength $new_cells] - [llength $placed_new]}] new cells have no released neighbour"
}

# CHANGED CELLS
set changed_cells {}
set resized_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend changed_cells $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
    lappend resized_names $name
    puts "eco: resized $name from [dict get $masters_before $name] to [[$inst getMaster] getName]"
  }
}
foreach inst $changed_cells {
  if {$inst ni $new_cells && [$inst getName] ni $resized_names} {
    puts "eco: repair added [$inst getName] [[$inst getMaster] getName]"
    set start_place([$inst getName]) [$inst getLocation]
  } elseif {[$inst getName] in $resized_names} {
    set start_place([$inst getName]) [$inst getLocation]
  }
}
set removed_cells 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: removed $name $master"
    incr removed_cells
  }
}

# ROOM FOR THE NEW CELLS
# Decap and fill cells within 15 um of a new or resized cell's starting
# place are taken out. Every other cell is locked, so that only the new and
# resized cells move.
set reach [expr {15 * $microns}]
set removed_places {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_decap_* $master] && ![string match sg13g2_fill_* $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach new $changed_cells {
    set new_box [$new getBBox]
    if {[$box xMin] < [$new_box xMax] + $reach && [$box xMax] > [$new_box xMin] - $reach
        && [$box yMin] < [$new_box yMax] + $reach && [$box yMax] > [$new_box yMin] - $reach} {
      lappend removed_places [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
      break
    }
  }
}
foreach place $removed_places {
  odb::dbInst_destroy [$block findInst [lindex $place 0]]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# DECAPS AND FILL BACK
# A removed decap or fill cell returns where no new cell now stands. Fill
# cells close the gaps that are left.
set restored 0
foreach place $removed_places {
  lassign $place name master x y orient
  set master_cell [$db findMaster $master]
  set x_end [expr {$x + [$master_cell getWidth]}]
  set y_end [expr {$y + [$master_cell getHeight]}]
  set free 1
  foreach inst $changed_cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x_end && [$box xMax] > $x && [$box yMin] < $y_end && [$box yMax] > $y} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master_cell $name]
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
