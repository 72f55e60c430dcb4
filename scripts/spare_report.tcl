source [file dirname [info script]]/../flow/scan_common.tcl

set reach_um 200.0
if {[info exists ::env(SPARE_REACH_UM)] && $::env(SPARE_REACH_UM) ne ""} {
  set reach_um $::env(SPARE_REACH_UM)
}
set cluster_cells {
  sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbp_1 1
  sg13g2_tiehi 1 sg13g2_tielo 1
}
set sample_step_um 1.92

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# SPARE LIST
# The list that the placement stage wrote, against which every spare cell of
# the database must stand where it was put, as the same cell.
set list_file $::env(SPARE_LIST)
if {![file isfile $list_file]} {
  error "spare_report: no spare list $list_file"
}
set listed [dict create]
set in [open $list_file]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 8} {
    error "spare_report: unparsed line in $list_file: $line"
  }
  dict set listed [lindex $line 0] [lrange $line 1 end]
}
close $in
if {[dict size $listed] == 0} {
  error "spare_report: empty spare list $list_file"
}

# CELLS AGAINST THE LIST
set clusters [dict create]
set cluster_cells_of [dict create]
set moved 0
set resized 0
set removed 0
dict for {name entry} $listed {
  lassign $entry cell x y orient cluster area clock
  dict set clusters $cluster $area
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name removed"
    incr removed
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    fail "$name is $master, listed as $cell"
    incr resized
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != round($x * $microns) || $at_y != round($y * $microns) || [$inst getOrient] ne $orient} {
    fail "$name moved to [expr {double($at_x) / $microns}] [expr {double($at_y) / $microns}] [$inst getOrient]"
    incr moved
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  dict lappend cluster_cells_of $cluster $inst
}
set unlisted 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fail "[$inst getName] is not in the spare list"
    incr unlisted
  }
}

# SCAN ENABLES
set scan_en_a [[scan_port_net u_pad_scan_en p2c] getNet]
set scan_en_b ""
foreach inst [$block getInsts] {
  if {[string match *scan_en_b_reg* [$inst getName]] && [scan_is_flop $inst]} {
    set scan_en_b [[$inst findITerm Q] getNet]
  }
}
if {$scan_en_b eq ""} {
  error "spare_report: no group B scan enable register"
}

# CHAINS
set chained [dict create]
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set in [open $::env(SCAN_CHAINS)]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+\d+ flop (\S+) ([AB]) (\S+)$} $line -> name group tree]} {
      dict set chained $name [list $group $tree]
    }
  }
  close $in
  if {[dict size $chained] == 0} {
    error "spare_report: no registers in $::env(SCAN_CHAINS)"
  }
}

# CLUSTERS
# A cluster is complete when it holds every cell of the plan, its gates are
# dont_touch with every input on its own tie-low cell and every output
# open, and its flops are tied, clocked from the listed tree and scanned.
proc net_driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The net that a buffer tree starts from, and whether it arrives inverted,
# since repair buffers the scan enables, with inverter pairs too, and hold
# repair puts delay cells on them
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {1 - $inverted}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list [$net getName] $inverted]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set complete [dict create]
set by_cell [dict create]
set by_clock [dict create]
set tie_loads {}
set area_total 0.0
dict for {cluster area} $clusters {
  set ok 1
  set counts [dict create]
  set cells [expr {[dict exists $cluster_cells_of $cluster] ? [dict get $cluster_cells_of $cluster] : {}}]
  set low_loads 0
  set high_loads 0
  foreach inst $cells {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    dict incr by_cell $master_name
    set area_total [expr {$area_total + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    if {![regexp "^spare_${cluster}_(flop)?" $name -> flop]} {
      fail "$name is listed in cluster $cluster"
      set ok 0
      continue
    }
    if {$flop eq ""} {
      dict incr counts $master_name
    } elseif {$name eq "spare_${cluster}_flop"} {
      dict incr counts $master_name
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      set driver [net_driver_inst $net]
      if {$flop ne ""} {
        switch $pin {
          D {set expected spare_${cluster}_tielo}
          RESET_B {set expected spare_${cluster}_tiehi}
          default {set expected ""}
        }
        if {$expected ne "" && $driver ne $expected} {
          fail "$name/$pin is driven by '$driver', not $expected"
          set ok 0
        }
        if {$pin eq "D"} {
          incr low_loads
        } elseif {$pin eq "RESET_B"} {
          incr high_loads
        }
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        if {$driver ne "spare_${cluster}_tielo"} {
          fail "$name/$pin is driven by '$driver', not spare_${cluster}_tielo"
          set ok 0
        }
        incr low_loads
      } elseif {[string match sg13g2_tie* $master_name]} {
        if {$net eq "NULL"} {
          fail "$name/$pin drives nothing"
          set ok 0
        }
      } elseif {$net ne "NULL"} {
        fail "$name/$pin drives [$net getName], which a spare output must not"
        set ok 0
      }
    }
    if {$flop eq "" && ![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
      set ok 0
    }
    if {$flop ne ""} {
      set clock [lindex [dict get $listed $name] 6]
      lassign [scan_clock_of $inst] parity tree
      if {$tree ne $clock} {
        fail "$name is clocked from tree '$tree', listed as $clock"
        set ok 0
      }
      set enable [net_source [[$inst findITerm SCE] getNet]]
      set expected_enable [expr {$clock eq "a" ? $scan_en_a : $scan_en_b}]
      if {$enable ne [list [$expected_enable getName] 0]} {
        fail "$name/SCE is not on the scan enable of its group"
        set ok 0
      }
      if {[net_driver_inst [[$inst findITerm SCD] getNet]] eq ""} {
        fail "$name/SCD is not driven"
        set ok 0
      }
      set q [[$inst findITerm Q] getNet]
      if {$q eq "NULL" || [llength [$q getITerms]] + [llength [$q getBTerms]] < 2} {
        fail "$name/Q feeds no scan input"
        set ok 0
      }
      if {[dict size $chained] > 0} {
        set group [expr {$clock eq "a" ? "A" : "B"}]
        if {![dict exists $chained $name]} {
          fail "$name is in no scan chain"
          set ok 0
        } elseif {[dict get $chained $name] ne [list $group $clock]} {
          fail "$name is chained as [dict get $chained $name], clocked as $group $clock"
          set ok 0
        }
      }
      dict incr by_clock $clock
    }
  }
  foreach {cell count} $cluster_cells {
    set have [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
    if {$have != $count} {
      fail "cluster $cluster has $have $cell of $count"
      set ok 0
    }
  }
  lappend tie_loads $low_loads
  if {$ok} {
    set x0 {}
    foreach inst $cells {
      set box [$inst getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set complete $cluster [list $area $x0 $y0 $x1 $y1]
  }
}

# REACH
# Every site's centre, every 1.92 um along each row, against the nearest
# complete cluster's outline, Manhattan. Only clusters within 600 um in y of
# a row are tried, which covers any distance this check can pass.
set boxes [dict values $complete]
set worst 0
set worst_at {}
set sites 0
set sample_step [expr {round($sample_step_um * $microns)}]
set window [expr {round(600 * $microns)}]
set sample_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set site_width [[$row getSite] getWidth]
  set near {}
  foreach cluster_box $boxes {
    lassign $cluster_box area x0 y0 x1 y1
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dy <= $window} {
      lappend near [list $dy $x0 $x1 $area]
    }
  }
  set first [expr {[$box xMin] + $site_width / 2}]
  set last [expr {[$box xMax] - $site_width / 2}]
  set points {}
  for {set x $first} {$x < $last} {incr x $sample_step} {
    lappend points $x
  }
  lappend points $last
  incr sample_rows
  foreach x $points {
    incr sites
    set best -1
    foreach cluster_box $near {
      lassign $cluster_box dy x0 x1
      set distance [expr {$dy + ($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0))}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    if {$best < 0} {
      set best $window
    }
    if {$best > $worst} {
      set worst $best
      set worst_at [list $x $y]
    }
  }
}
if {$sites == 0} {
  error "spare_report: the database has no rows"
}
# The distance fault goes first, ahead of the cell faults that cause it.
if {$worst > $reach_um * $microns} {
  set failures [linsert $failures 0 [format "the site at %.1f %.1f um lies %.1f um from the nearest complete cluster" \
    [expr {double([lindex $worst_at 0]) / $microns}] [expr {double([lindex $worst_at 1]) / $microns}] \
    [expr {double($worst) / $microns}]]]
}

# SPARE LIST OUT
# The list of the checked database, for the hand-off views
if {[info exists ::env(SPARE_LIST_OUT)] && $::env(SPARE_LIST_OUT) ne ""} {
  set out [open $::env(SPARE_LIST_OUT) w]
  puts $out "# instance cell x_um y_um orient cluster area clock"
  foreach name [lsort -dictionary [dict keys $listed]] {
    if {[$block findInst $name] ne "NULL"} {
      puts $out "$name [join [dict get $listed $name] { }]"
    }
  }
  close $out
}

# TABLES
puts ""
puts "Spare cells of [file tail $::env(CHECK_DB)] against [file tail $list_file]"
puts [format "%-18s %6s" cell count]
dict for {cell count} [lsort -stride 2 -index 0 $by_cell] {
  puts [format "%-18s %6d" $cell $count]
}
set total 0
foreach count [dict values $by_cell] {
  incr total $count
}
puts [format "%-18s %6d  %.0f um2" total $total $area_total]
puts ""
puts [format "%-18s %6s %9s" area clusters complete]
set areas [dict create]
foreach area [dict values $clusters] {
  dict incr areas $area
}
dict for {area count} $areas {
  set done 0
  dict for {cluster entry} $complete {
    if {[lindex $entry 0] eq $area} {
      incr done
    }
  }
  puts [format "%-18s %6d %9d" $area $count $done]
}
puts ""
puts [format "%-18s %6s" "flop clock tree" flops]
dict for {tree count} $by_clock {
  puts [format "%-18s %6d" $tree $count]
}
puts ""
puts "tie-low loads per cluster: [tcl::mathfunc::min {*}$tie_loads] to [tcl::mathfunc::max {*}$tie_loads]"
puts "against the list: $removed removed, $resized resized, $moved moved, $unlisted not listed"
puts [format "reach: %d sites in %d rows, farthest %.1f um from a complete cluster at %.1f %.1f um, limit %.0f um" \
  $sites $sample_rows [expr {double($worst) / $microns}] [expr {double([lindex $worst_at 0]) / $microns}] \
  [expr {double([lindex $worst_at 1]) / $microns}] $reach_um]
puts ""
puts "Channel clusters"
dict for {cluster entry} $complete {
  lassign $entry area x0 y0 x1 y1
  if {[string match *channel* $area]} {
    puts [format "  cluster %-3d %-14s %8.1f %8.1f to %8.1f %8.1f um" $cluster $area \
      [expr {double($x0) / $microns}] [expr {double($y0) / $microns}] [expr {double($x1) / $microns}] [expr {double($y1) / $microns}]]
  }
}
puts ""
foreach message [lrange $failures 0 19] {
  puts "  $message"
}
if {[llength $failures] > 0} {
  puts "[llength $failures] faults, [dict size $complete] of [dict size $clusters] clusters complete"
  puts "spare_report: FAIL"
  exit 1
}
puts "[dict size $complete] of [dict size $clusters] clusters complete"
puts "spare_report: PASS"
