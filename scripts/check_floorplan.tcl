set flow_dir [file normalize [file dirname [info script]]/../flow]

set utilization_target 53.0
set utilization_tolerance 2.0
set row_height 3.78
set allowed_orientations {R0 MX}
set facing_least_pct 50.0
set chain_count 8
set signal_layers {Metal1 Metal5}
set grid_layers {TopMetal1 TopMetal2}

set signal_pads(west) {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]
  adc_clk adc_cnv adc_gain[0] adc_gain[1] adc_gain[2] adc_gain[3]}
set signal_pads(east) {spi_sclk spi_cs_n spi_mosi spi_miso irq sync_in tx_key[0] tx_key[1]}
set signal_pads(south) {clk_core rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set signal_pads(north) {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# Supply pads per side: VDD, VSS, IOVDD, IOVSS
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set supply_pads(west) {1 1 2 2}
set supply_pads(east) {2 2 1 1}
set supply_pads(south) {2 2 1 1}
set supply_pads(north) {1 1 2 2}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures 0
proc row {item value limit ok} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-40s %-30s %-24s %s" $item $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

puts ""
puts "Floorplan of [file tail $::env(CHECK_DB)]"
puts [format "%-40s %-30s %-24s %s" item value limit result]

# CORE
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
row "core square" [format "%.2f x %.2f um" $core_width $core_height] "sides within $row_height um" \
  [expr {abs($core_width - $core_height) <= $row_height}]

# UTILIZATION
# Standard cells and macros over the core, fill and decap cells left out
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] == 0 || $cell_area == 0.0} {
  error "check_floorplan: no macros or no standard cells in $::env(CHECK_DB)"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
row "utilization" [format "%.1f %% (cells %.3f mm2)" $utilization [expr {$cell_area / 1e6}]] \
  [format "%.0f +- %.0f %%" $utilization_target $utilization_tolerance] \
  [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]

# MACROS
# Orientation, the edge that holds the signal pins, and the share of the
# connected cells that lie on that side of the macro's centre line.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {([$pin_box yMin] + [$pin_box yMax]) / 2.0 > $centre} {
      incr above
    } else {
      incr below
    }
  }
  if {$above > 0 && $below > 0} {
    return both
  }
  return [expr {$above > 0 ? "north" : "south"}]
}

proc facing_share {inst edge} {
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set cells [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    # The clock pin shares its net with a whole clock domain before the tree
    # is built, which says nothing of where the macro's logic sits.
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] getType] eq "BLOCK"} {
        continue
      }
      dict set cells [$cell getName] $cell
    }
  }
  if {[dict size $cells] == 0} {
    return -1
  }
  set facing 0
  dict for {name cell} $cells {
    set cell_box [$cell getBBox]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
    if {($edge eq "north" && $y > $centre) || ($edge eq "south" && $y < $centre)} {
      incr facing
    }
  }
  return [expr {100.0 * $facing / [dict size $cells]}]
}

foreach inst $macros {
  regsub {^u_core\.(.*)\.u_macro$} [$inst getName] {\1} name
  set orientation [$inst getOrient]
  row "orientation $name" $orientation [join $allowed_orientations /] [expr {$orientation in $allowed_orientations}]
  set edge [pin_edge $inst]
  set share [facing_share $inst $edge]
  row "pins face logic $name" [format "%s edge, %.0f %% of cells" $edge $share] \
    [format "one edge, over %.0f %%" $facing_least_pct] [expr {$edge ne "both" && $share > $facing_least_pct}]
}

# KEEP-OUTS
# The flow cuts the rows around each macro by the halo of its cut_rows call.
# No row and no standard cell may lie inside that halo.
set macro_script $flow_dir/macros.tcl
set handle [open $macro_script]
set text [read $handle]
close $handle
if {![regexp {cut_rows\s+-halo_width_x\s+([0-9.]+)\s+-halo_width_y\s+([0-9.]+)} $text -> halo_x halo_y]} {
  error "check_floorplan: no cut_rows halo in $macro_script"
}
set keep_outs {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set rows_inside 0
foreach site_row [$block getRows] {
  set row_box [box_microns [$site_row getBBox]]
  foreach keep_out $keep_outs {
    if {[overlaps $row_box $keep_out]} {
      incr rows_inside
    }
  }
}
set cells_inside 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || ![$inst isPlaced]} {
    continue
  }
  set cell_box [box_microns [$inst getBBox]]
  foreach keep_out $keep_outs {
    if {[overlaps $cell_box $keep_out]} {
      incr cells_inside
    }
  }
}
row "macro halo" "$halo_x x $halo_y um" "above 0" [expr {$halo_x > 0 && $halo_y > 0}]
row "rows inside halos" $rows_inside 0 [expr {$rows_inside == 0}]
row "cells inside halos" $cells_inside 0 [expr {$cells_inside == 0}]

# PADS
proc side_of {inst} {
  global core_x0 core_y0 core_x1 core_y1
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$y1 <= $core_y0} {
    return south
  }
  if {$y0 >= $core_y1} {
    return north
  }
  if {$x1 <= $core_x0} {
    return west
  }
  if {$x0 >= $core_x1} {
    return east
  }
  return core
}

proc pad_of_port {port_name} {
  set term [[ord::get_db_block] findBTerm $port_name]
  if {$term eq "NULL"} {
    return ""
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set listed {}
foreach side {west east south north} {
  set wrong {}
  foreach port $signal_pads($side) {
    lappend listed $port
    set pad [pad_of_port $port]
    if {$pad eq ""} {
      lappend wrong "$port (no pad)"
    } elseif {[side_of $pad] ne $side} {
      lappend wrong "$port ([side_of $pad])"
    }
  }
  row "signal pads $side" "[expr {[llength $signal_pads($side)] - [llength $wrong]}] of [llength $signal_pads($side)] [lrange $wrong 0 2]" \
    "all on $side" [expr {[llength $wrong] == 0}]
}
set unlisted {}
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getName] ni $listed} {
    lappend unlisted [$term getName]
  }
}
row "ports outside the pad plan" "[llength $unlisted] [lrange $unlisted 0 2]" 0 [expr {[llength $unlisted] == 0}]

foreach side {west east south north} {
  foreach master $supply_masters {
    set count($side,$master) 0
  }
}
set supply_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $supply_masters} {
    set side [side_of $inst]
    if {$side eq "core"} {
      error "check_floorplan: supply pad [$inst getName] lies in the core"
    }
    incr count($side,$master)
    incr supply_total
  }
}
foreach side {west east south north} {
  set found {}
  foreach master $supply_masters {
    lappend found $count($side,$master)
  }
  row "supply pads $side" [join $found /] "[join $supply_pads($side) /] VDD/VSS/IOVDD/IOVSS" \
    [expr {$found eq $supply_pads($side)}]
}

# ROUTING LAYERS
# Every layer range that the flow's scripts give the router must lie within
# Metal1 to Metal5.
proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan: no layer $name"
  }
  return [$layer getRoutingLevel]
}
set lowest [routing_level [lindex $signal_layers 0]]
set highest [routing_level [lindex $signal_layers 1]]
set ranges {}
foreach script [lsort [glob $flow_dir/*.tcl]] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match low high} [regexp -all -inline -- {-(?:signal|clock)\s+(\w+)-(\w+)} $text] {
    lappend ranges [list [file tail $script] $low $high]
  }
  foreach {match option layer} [regexp -all -inline -- {-(bottom|top)_routing_layer\s+(\w+)} $text] {
    lappend ranges [list [file tail $script] $layer $layer]
  }
}
if {[llength $ranges] == 0} {
  error "check_floorplan: no routing layer setting in $flow_dir"
}
set outside {}
foreach range $ranges {
  lassign $range script low high
  if {[routing_level $low] < $lowest || [routing_level $high] > $highest} {
    lappend outside "$script $low-$high"
  }
}
row "signal routing layers" "[llength $ranges] settings, [llength $outside] outside [lrange $outside 0 1]" \
  [join $signal_layers -] [expr {[llength $outside] == 0}]

# GRID
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "check_floorplan: no net $net_name"
  }
  foreach layer $grid_layers {
    set shapes($net_name,$layer,RING) 0
    set shapes($net_name,$layer,STRIPE) 0
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set kind [$shape getWireShapeType]
      if {[info exists shapes($net_name,$layer,$kind)]} {
        incr shapes($net_name,$layer,$kind)
      }
    }
  }
  foreach layer $grid_layers {
    row "grid $net_name $layer" "ring $shapes($net_name,$layer,RING), straps $shapes($net_name,$layer,STRIPE)" \
      "ring and straps" [expr {$shapes($net_name,$layer,RING) > 0 && $shapes($net_name,$layer,STRIPE) > 0}]
  }
}

# SCAN CHAINS
# The chain definition gives each chain's flop count, then its elements in
# shift order.
set chain_file $::env(SCAN_CHAINS)
set handle [open $chain_file]
set chains {}
set chain_of [dict create]
set duplicates {}
set current -1
while {[gets $handle line] >= 0} {
  if {[regexp {^#} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> current scan_in scan_out flops]} {
    dict set chains $current [dict create in $scan_in out $scan_out stated $flops flops 0 elements {}]
    continue
  }
  if {$current >= 0 && [regexp {^\s+(\d+) (flop|latch) (\S+) ([AB])( \S+)?$} $line -> position kind name group tree]} {
    set name [string map {\\ {}} $name]
    dict with chains $current {
      lappend elements $name
      if {$kind eq "flop"} {
        incr flops
      }
    }
    if {$kind eq "flop"} {
      if {[dict exists $chain_of $name]} {
        lappend duplicates $name
      }
      dict set chain_of $name $current
    }
    continue
  }
  close $handle
  error "check_floorplan: unparsed line in $chain_file: $line"
}
close $handle

set lengths {}
set miscounted {}
dict for {index chain} $chains {
  lappend lengths [dict get $chain flops]
  if {[dict get $chain flops] != [dict get $chain stated]} {
    lappend miscounted $index
  }
}
row "scan chains" [dict size $chains] $chain_count [expr {[dict size $chains] == $chain_count}]
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  row "chain balance" "$shortest to $longest flops" "within 1 flop" [expr {$longest - $shortest <= 1}]
}
row "chain counts as stated" "[llength $miscounted] differ" 0 [expr {[llength $miscounted] == 0}]
row "flops in two chains" [llength $duplicates] 0 [expr {[llength $duplicates] == 0}]

# Every scan flop of the database in a chain, and every chain flop a scan flop
set scan_flops {}
set element_inst [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match sg13g2_sdfrbp* $master]} {
    lappend scan_flops $name
  }
  if {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_dllrq* $master]} {
    dict set element_inst $name $inst
  }
}
set missing {}
foreach name $scan_flops {
  if {![dict exists $chain_of $name]} {
    lappend missing $name
  }
}
set flop_set [dict create]
foreach name $scan_flops {
  dict set flop_set $name 1
}
set unknown {}
dict for {name index} $chain_of {
  if {![dict exists $flop_set $name]} {
    lappend unknown $name
  }
}
row "scan flops outside chains" "[llength $missing] of [llength $scan_flops] [lrange $missing 0 0]" 0 [expr {[llength $missing] == 0}]
row "chain flops not in database" "[llength $unknown] [lrange $unknown 0 0]" 0 [expr {[llength $unknown] == 0}]

# CHAIN WIRING
# Each chain is traced in the database from its scan_in pad to its scan_out
# pad, through buffers and inverters, and must meet the elements of the
# definition in order. Of the latches only the lockup latches are chain
# elements, since the spi_miso output latch also hangs on a chain's net.
proc instance_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc chain_sinks {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdfrbp* $master] && $pin eq "SCD"} {
        lappend found [list [instance_name $inst] Q]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D" && [string match scan_lockup_* [instance_name $inst]]} {
        lappend found [list [instance_name $inst] Q]
      } elseif {[string match u_pad_scan_out_* [$inst getName]] && $pin eq "c2p"} {
        lappend found [list pad:[$inst getName] ""]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set broken {}
dict for {index chain} $chains {
  set in_pad [$block findInst u_pad_[dict get $chain in]]
  if {$in_pad eq "NULL"} {
    lappend broken "chain $index: no pad u_pad_[dict get $chain in]"
    continue
  }
  set net [[$in_pad findITerm p2c] getNet]
  set expected [concat [dict get $chain elements] [list pad:u_pad_[dict get $chain out]]]
  set position 0
  foreach want $expected {
    if {$net eq "NULL"} {
      lappend broken "chain $index: open before $want"
      break
    }
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne $want} {
      lappend broken "chain $index position $position: found [lrange [lmap sink $sinks {lindex $sink 0}] 0 1], expected $want"
      break
    }
    if {[string match pad:* $want]} {
      break
    }
    set net [[[dict get $element_inst $want] findITerm Q] getNet]
    incr position
  }
}
row "chains traced pad to pad" "[expr {[dict size $chains] - [llength $broken]}] of [dict size $chains]" "all" \
  [expr {[llength $broken] == 0 && [dict size $chains] > 0}]
foreach item [lrange $broken 0 3] {
  puts "  $item"
}

puts ""
if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
