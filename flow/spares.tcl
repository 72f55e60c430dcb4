# SPARE CLUSTERS
# A cluster holds the gates that small register-level changes use and one
# scan flop, with its own tie cells. Cells are listed by row, lower row first,
# and placed abutted from the cluster's west edge.
set spare_rows {
  {sdfrbp_1 tielo tiehi mux2_1 inv_2}
  {inv_2 nand2_1 nand2_1 nor2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 a22oi_1 xor2_1 buf_4}
}
set spare_reach_um 190.0
set spare_array_gap_um 100.0
set spare_nearest_registers 24
set spare_domain_registers 4

proc spare_microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_meet {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 + $gap && $bx0 <= $ax1 + $gap && $ay0 <= $by1 + $gap && $by0 <= $ay1 + $gap}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# FREE RECTANGLES
# Macros that stand within 100 um of each other form one array: the sample
# buffers with their channel and mid-row gap, the history banks with the
# state store, and the code store alone. Around the arrays at the south and
# north edges lie the middle band, the strips west and east of each array,
# and the gaps inside it. A macro away from the edges (the code store) is an
# island in the band, and a grid point on it moves to the nearest free sites.
proc macro_arrays {} {
  set block [ord::get_db_block]
  set gap [spare_microns $::spare_array_gap_um]
  set arrays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [spare_box $inst]
    set merged [list $box [list $box]]
    set kept {}
    foreach array $arrays {
      if {[boxes_meet [lindex $array 0] [lindex $merged 0] $gap]} {
        lassign [lindex $array 0] ax0 ay0 ax1 ay1
        lassign [lindex $merged 0] mx0 my0 mx1 my1
        set merged [list [list [expr {min($ax0, $mx0)}] [expr {min($ay0, $my0)}] \
          [expr {max($ax1, $mx1)}] [expr {max($ay1, $my1)}]] [concat [lindex $array 1] [lindex $merged 1]]]
      } else {
        lappend kept $array
      }
    }
    set arrays [concat $kept [list $merged]]
  }
  return $arrays
}

proc free_rectangles {} {
  set core [[ord::get_db_block] getCoreArea]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  set edge [spare_microns 10]
  set band_bottom $cy0
  set band_top $cy1
  set rectangles {}
  foreach array [macro_arrays] {
    lassign [lindex $array 0] ax0 ay0 ax1 ay1
    set at_south [expr {$ay0 - $cy0 <= $edge}]
    set at_north [expr {$cy1 - $ay1 <= $edge}]
    if {!$at_south && !$at_north} {
      continue
    }
    if {$at_south} {
      set band_bottom [expr {max($band_bottom, $ay1)}]
      set ay0 $cy0
    } else {
      set band_top [expr {min($band_top, $ay0)}]
      set ay1 $cy1
    }
    lappend rectangles [list strip $cx0 $ay0 $ax0 $ay1] [list strip $ax1 $ay0 $cx1 $ay1]

    # Gaps between the array's macro columns
    set spans [lsort -integer -index 0 [lmap box [lindex $array 1] {list [lindex $box 0] [lindex $box 2]}]]
    set reached [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span x0 x1
      if {$x0 > $reached} {
        lappend rectangles [list gap $reached $ay0 $x0 $ay1]
      }
      set reached [expr {max($reached, $x1)}]
    }
  }
  lappend rectangles [list band $cx0 $band_bottom $cx1 $band_top]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend rectangles [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lmap rectangle $rectangles {
    lassign $rectangle name x0 y0 x1 y1
    if {$x1 - $x0 < $edge || $y1 - $y0 < $edge} {
      continue
    }
    set rectangle
  }]
}

# GRID
# Each free rectangle gets the fewest grid cells whose half width plus half
# height stays within 190 um, one cluster at the centre of each. Any site of
# a cell then lies within 190 um of its cluster's centre, which leaves 10 um
# of the 200 um reach for moving a cluster onto legal sites.
proc grid_points {rectangle} {
  lassign $rectangle name x0 y0 x1 y1
  set reach [spare_microns $::spare_reach_um]
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set best ""
  for {set columns 1} {$columns <= int(ceil($width / $reach)) + 1} {incr columns} {
    set column_half [expr {$width / $columns / 2}]
    if {$column_half >= $reach} {
      continue
    }
    set rows [expr {max(1, int(ceil($height / 2 / ($reach - $column_half))))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $name [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
        [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
    }
  }
  return $points
}

# LEGAL SITES
# Rows are cut round the macros, so a cluster's two rows must both hold its
# width. The cluster goes where its centre lies nearest the grid point, on
# the site grid and clear of every fixed cell.
proc row_segments {} {
  set segments [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $segments
}

proc fixed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isFixed]} {
      lappend boxes [spare_box $inst]
    }
  }
  return $boxes
}

proc row_height {} {
  set box [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  return [expr {[$box yMax] - [$box yMin]}]
}

# Spans that rows row_y and up, row_count of them, all hold, with the site
# width and origin of the lowest row
proc shared_spans {segments row_y row_count} {
  set spans {}
  for {set index 0} {$index < $row_count} {incr index} {
    set level [expr {$row_y + $index * [row_height]}]
    if {![dict exists $segments $level]} {
      return {}
    }
    if {$index == 0} {
      set spans [lmap segment [dict get $segments $level] {list {*}[lrange $segment 0 1] [lindex $segment 3] [lindex $segment 0]}]
      continue
    }
    set joined {}
    foreach span $spans {
      lassign $span low high site origin
      foreach segment [dict get $segments $level] {
        set shared_low [expr {max($low, [lindex $segment 0])}]
        set shared_high [expr {min($high, [lindex $segment 1])}]
        if {$shared_high > $shared_low} {
          lappend joined [list $shared_low $shared_high $site $origin]
        }
      }
    }
    set spans $joined
  }
  return $spans
}

proc legal_place {segments taken x y width row_count} {
  set height [expr {$row_count * [row_height]}]
  set limit [spare_microns 150]
  set best ""
  foreach row_y [dict keys $segments] {
    set centre_y [expr {$row_y + $height / 2}]
    if {abs($centre_y - $y) > $limit} {
      continue
    }
    foreach span [shared_spans $segments $row_y $row_count] {
      lassign $span low high site origin
      set first [expr {int(ceil(double($low - $origin) / $site))}]
      set last [expr {int(floor(double($high - $width - $origin) / $site))}]
      if {$last < $first} {
        continue
      }
      set nearest [expr {min(max(round(double($x - $width / 2 - $origin) / $site), $first), $last)}]
      for {set step 0} {$step <= $last - $first} {incr step} {
        set found ""
        foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
          if {$index < $first || $index > $last} {
            continue
          }
          set left [expr {$origin + $index * $site}]
          set box [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]
          set clear 1
          foreach other $taken {
            if {[boxes_overlap $box $other]} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set found $left
            break
          }
        }
        if {$found ne ""} {
          set cost [expr {abs($found + $width / 2 - $x) + abs($centre_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $found $row_y]
          }
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no legal place near [format "%.1f %.1f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
  }
  return [lrange $best 1 2]
}

proc orient_of {segments row_y} {
  return [lindex [dict get $segments $row_y] 0 2]
}

proc place_spare {name master x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# CLUSTERS ON THE GRID
# Gate inputs and the flop's data go to the cluster's tie-low cell and the
# flop's reset to its tie-high cell, and gate outputs stay open. Gates and
# ties are dont_touch, so that repair and the ECO stage leave them. The flop
# is not, since the tree builder skips dont_touch sinks and the scan stitch
# and hold repair connect its scan pins; its fixed place keeps it. A cluster
# in a channel joins the channel's group, which the legalizer would otherwise
# keep it out of. The flops' clocks and scan enables are joined after global
# placement, from the registers around them.
proc spare_clusters_place {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set segments [row_segments]
  set taken [fixed_boxes]
  set row_height [row_height]
  set widths {}
  foreach row $::spare_rows {
    set width 0
    foreach cell $row {
      incr width [[$db findMaster sg13g2_$cell] getWidth]
    }
    lappend widths $width
  }
  set width [tcl::mathfunc::max {*}$widths]
  set groups [dict create]
  foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
      dict set groups [[$group getRegion] getName] $group
    }
  }

  set cluster 0
  set ::spare_clusters {}
  foreach rectangle [free_rectangles] {
    foreach point [grid_points $rectangle] {
      lassign $point area x y
      lassign [legal_place $segments $taken $x $y $width [llength $::spare_rows]] left bottom
      set cluster_box [list $left $bottom [expr {$left + $width}] [expr {$bottom + [llength $::spare_rows] * $row_height}]]
      lappend taken $cluster_box

      set low [odb::dbNet_create $block spare_${cluster}_low]
      set high [odb::dbNet_create $block spare_${cluster}_high]
      set members {}
      set counts [dict create]
      set row_y $bottom
      foreach row $::spare_rows {
        set x_at $left
        foreach cell $row {
          set master [$db findMaster sg13g2_$cell]
          if {$cell eq "sdfrbp_1"} {
            set name spare_${cluster}_flop
          } elseif {[string match tie* $cell]} {
            set name spare_${cluster}_$cell
          } else {
            set index [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
            dict set counts $cell [expr {$index + 1}]
            set name spare_${cluster}_${cell}_$index
          }
          set inst [place_spare $name $master $x_at $row_y [orient_of $segments $row_y]]
          set ::spare_area_of($name) $area
          incr x_at [$master getWidth]
          lappend members $inst
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
              continue
            }
            set pin [$mterm getName]
            if {$cell eq "tielo" && $pin eq "L_LO"} {
              $iterm connect $low
            } elseif {$cell eq "tiehi" && $pin eq "L_HI"} {
              $iterm connect $high
            } elseif {$cell eq "sdfrbp_1"} {
              if {$pin eq "D"} {
                $iterm connect $low
              } elseif {$pin eq "RESET_B"} {
                $iterm connect $high
              }
            } elseif {[$mterm getIoType] eq "INPUT"} {
              $iterm connect $low
            }
          }
          if {$cell ne "sdfrbp_1"} {
            $inst setDoNotTouch 1
          }
        }
        incr row_y $row_height
      }
      $low setDoNotTouch 1
      $high setDoNotTouch 1

      # Channel clusters join the channel's group
      foreach {region_name group} $groups {
        set region [$block findRegion $region_name]
        foreach box [$region getBoundaries] {
          set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[boxes_overlap $cluster_box $region_box]} {
            foreach inst $members {
              $group addInst $inst
            }
          }
        }
      }
      lappend ::spare_clusters [list $cluster $area $x $y $cluster_box]
      incr cluster
    }
  }
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr cells
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set microns [$block getDbUnitsPerMicron]
  puts [format "spares: %d clusters, %d cells, %.0f um2" $cluster $cells [expr {$area / $microns / $microns}]]
  global_connect
}

# SPARE FLOP CLOCKS
# A spare flop joins the ungated root of the tree that clocks most of the 24
# registers nearest its cluster after global placement: clk_core directly
# (group A) or through the group B mux. A cluster with at least 4 registers
# of the ADC or SPI tree among those 24 also gets a flop on that tree, so that
# a change in those domains needs no new clock wire. Scan enables follow the
# shift group, and the chains are stitched after this.
proc tree_root_net {tree} {
  set block [ord::get_db_block]
  if {$tree eq "a"} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]]] -filter "ref_name=~sg13g2_IOPad*"]
    return [[[$block findInst [get_name $pad]] findITerm p2c] getNet]
  }
  set mux [$block findInst [get_name [get_cells *u_clock_mux_${tree}.u_cell]]]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "spares: no output net of the $tree clock mux"
}

proc spare_flops_connect {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set segments [row_segments]
  set taken [fixed_boxes]
  set flop_master [$db findMaster sg13g2_sdfrbp_1]
  set scan_en_a [[scan_port_net u_pad_scan_en p2c] getNet]
  set scan_en_b ""
  foreach inst [$block getInsts] {
    if {[string match *scan_en_b_reg* [$inst getName]] && [scan_is_flop $inst]} {
      set scan_en_b [[$inst findITerm Q] getNet]
    }
  }
  if {$scan_en_b eq ""} {
    error "spares: no group B scan enable register"
  }
  foreach tree {a b adc spi} {
    set root($tree) [tree_root_net $tree]
  }

  set registers {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [scan_group_of $inst] group tree
      if {$group ne "none"} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $tree]
      }
    }
  }

  set added 0
  foreach entry $::spare_clusters {
    lassign $entry cluster area x y cluster_box
    set nearest [lrange [lsort -integer -index 0 [lmap register $registers {
      lassign $register rx ry tree
      list [expr {abs($rx - $x) + abs($ry - $y)}] $tree
    }]] 0 [expr {$::spare_nearest_registers - 1}]]
    set votes [dict create a 0 b 0 adc 0 spi 0]
    foreach register $nearest {
      dict incr votes [lindex $register 1]
    }
    set flops [list [list spare_${cluster}_flop [expr {[dict get $votes a] >= [dict get $votes b] ? "a" : "b"}]]]
    foreach tree {adc spi} {
      if {[dict get $votes $tree] >= $::spare_domain_registers} {
        lassign $cluster_box x0 y0 x1 y1
        lassign [legal_place $segments $taken [expr {($x0 + $x1) / 2}] [expr {$y1 + 2000}] [$flop_master getWidth] 1] left bottom
        set name spare_${cluster}_flop_$tree
        set inst [place_spare $name $flop_master $left $bottom [orient_of $segments $bottom]]
        set ::spare_area_of($name) $area
        lappend taken [spare_box $inst]
        foreach {pin net_name} [list D spare_${cluster}_low RESET_B spare_${cluster}_high] {
          set net [$block findNet $net_name]
          $net setDoNotTouch 0
          [$inst findITerm $pin] connect $net
          $net setDoNotTouch 1
        }
        foreach group [$block getGroups] {
          if {[lsearch -exact [lmap member [$group getInsts] {$member getName}] spare_${cluster}_flop] >= 0} {
            $group addInst $inst
          }
        }
        lappend flops [list $name $tree]
        incr added
      }
    }
    foreach flop $flops {
      lassign $flop name tree
      set inst [$block findInst $name]
      [$inst findITerm CLK] connect $root($tree)
      [$inst findITerm SCE] connect [expr {$tree eq "a" ? $scan_en_a : $scan_en_b}]
      lappend ::spare_flop_trees [list $cluster $name $tree]
    }
  }
  global_connect
  puts "spares: [llength $::spare_clusters] cluster flops, $added more on the ADC and SPI trees"
}

# SPARE LIST
# One line a cell: instance, cell, location in um, orientation, cluster, the
# free rectangle that its grid point lies in, and for a flop its clock tree.
proc spare_list_write {file_name} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set trees [dict create]
  foreach entry $::spare_flop_trees {
    dict set trees [lindex $entry 1] [lindex $entry 2]
  }
  set out [open $file_name w]
  puts $out "# instance cell x_um y_um orient cluster area clock"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} {
      continue
    }
    lassign [$inst getLocation] x y
    set clock [expr {[dict exists $trees $name] ? [dict get $trees $name] : "-"}]
    puts $out [format "%s %s %.3f %.3f %s %d %s %s" $name [[$inst getMaster] getName] \
      [expr {double($x) / $microns}] [expr {double($y) / $microns}] [$inst getOrient] $cluster \
      $::spare_area_of($name) $clock]
  }
  close $out
}
