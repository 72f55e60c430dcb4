# RING SPACE ECO
# Moves the outer core ring's TopMetal2 sides, north and south, away from the
# inner ring's, so that the two 15 um wide sides keep the kit's space for
# wide TopMetal2 lines over a long parallel run (TM2.bR: 5.0 um beside a
# line wider than 5.0 um over more than 50.0 um). The grid was drawn with
# the rings 3.0 um apart, which only the plain TopMetal2 space (TM2.b,
# 2.0 um) allows. The TopMetal1 sides, east and west, keep their 3.0 um.
#
# The moved side keeps its width. What met it moves with it: the outer net's
# TopMetal1 shapes that end at the side's outer edge (the mesh straps and the
# TopMetal1 ring sides at the corners) are extended, the vias between
# TopMetal1 and the side move, and the pad straps that end at the side's
# inner edge end at the new one. Placement, signal wiring and every other
# supply shape stay as they are. Any other shape of the outer net that meets
# the side stops the script, as does a side that is not found once.
#
# RING_IN names the routed database, RING_OUT the database to write; the DEF
# is written beside it.
set ring_space_um 5.0

read_db $::env(RING_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set ring_space [ord::microns_to_dbu $ring_space_um]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

proc shape_layer {shape} {
  if {[$shape isVia]} {
    return ""
  }
  return [[$shape getTechLayer] getName]
}

proc via_top {shape} {
  set via [$shape getTechVia]
  if {$via == "NULL"} {
    set via [$shape getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via == "NULL"} {
    set via [$shape getBlockVia]
  }
  return $via
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# The long TopMetal2 side of a net's ring outside the core on one side
proc ring_side {net side} {
  global core
  set found {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[shape_layer $shape] != "TopMetal2"} {
        continue
      }
      lassign [box_of $shape] x0 y0 x1 y1
      set outside [expr {$side == "south" ? $y1 <= [$core yMin] : $y0 >= [$core yMax]}]
      if {$outside && $x1 - $x0 > [$core dx]} {
        lappend found [list $swire $shape]
      }
    }
  }
  if {[llength $found] != 1} {
    error "ring_space: [llength $found] TopMetal2 ring sides of [$net getName] on the $side side, not 1"
  }
  return [lindex $found 0]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set moved 0
foreach side {south north} {
  lassign [ring_side $vdd $side] vdd_swire vdd_side
  lassign [ring_side $vss $side] vss_swire vss_side
  lassign [box_of $vdd_side] a0 ay0 a1 ay1
  lassign [box_of $vss_side] b0 by0 b1 by1

  # The outer side is the one further from the core
  set vdd_outer [expr {$side == "south" ? $ay1 <= $by0 : $ay0 >= $by1}]
  if {$vdd_outer} {
    set outer_net $vdd; set outer_swire $vdd_swire; set outer $vdd_side; set inner $vss_side
  } else {
    set outer_net $vss; set outer_swire $vss_swire; set outer $vss_side; set inner $vdd_side
  }
  lassign [box_of $outer] ox0 oy0 ox1 oy1
  lassign [box_of $inner] ix0 iy0 ix1 iy1
  set gap [expr {$side == "south" ? $iy0 - $oy1 : $oy0 - $iy1}]
  if {$gap < 0} {
    error "ring_space: the $side ring sides overlap"
  }
  if {$gap >= $ring_space} {
    puts "ring_space: $side sides already [um $gap] um apart"
    continue
  }
  set shift [expr {$ring_space - $gap}]
  set dy [expr {$side == "south" ? -$shift : $shift}]
  set outer_edge [expr {$side == "south" ? $oy0 : $oy1}]
  set inner_edge [expr {$side == "south" ? $oy1 : $oy0}]

  # Sort every shape of the outer net that meets the side
  set extend {}
  set trim {}
  set vias {}
  foreach swire [$outer_net getSWires] {
    foreach shape [$swire getWires] {
      if {$shape == $outer} {
        continue
      }
      lassign [box_of $shape] x0 y0 x1 y1
      if {$x1 <= $ox0 || $x0 >= $ox1 || $y1 < $oy0 || $y0 > $oy1} {
        continue
      }
      if {[$shape isVia]} {
        if {[via_top $shape] == "TopMetal2" && $y0 >= $oy0 && $y1 <= $oy1} {
          lappend vias [list $swire $shape]
          continue
        }
      } elseif {[shape_layer $shape] == "TopMetal1"} {
        set end [expr {$side == "south" ? $y0 : $y1}]
        set far [expr {$side == "south" ? $y1 > $oy1 : $y0 < $oy0}]
        if {$end == $outer_edge && $far} {
          lappend extend [list $swire $shape]
          continue
        }
      } elseif {[shape_layer $shape] == "TopMetal2"} {
        set end [expr {$side == "south" ? $y1 : $y0}]
        set beyond [expr {$side == "south" ? $y0 < $oy0 : $y1 > $oy1}]
        if {$end == $inner_edge && $beyond} {
          lappend trim [list $swire $shape]
          continue
        }
      }
      set what [expr {[$shape isVia] ? "via [[via_of $shape] getName]" : [shape_layer $shape]}]
      error "ring_space: [$outer_net getName] $what at [box_text [box_of $shape]] meets the $side ring side and is not one the script moves"
    }
  }

  # The side itself, moved outwards
  set type [$outer getWireShapeType]
  odb::dbSBox_destroy $outer
  odb::dbSBox_create $outer_swire [[$block getTech] findLayer TopMetal2] $ox0 [expr {$oy0 + $dy}] $ox1 [expr {$oy1 + $dy}] $type

  foreach item $extend {
    lassign $item swire shape
    lassign [box_of $shape] x0 y0 x1 y1
    set layer [$shape getTechLayer]
    set type [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    if {$side == "south"} {
      set y0 [expr {$y0 + $dy}]
    } else {
      set y1 [expr {$y1 + $dy}]
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
  }
  foreach item $trim {
    lassign $item swire shape
    lassign [box_of $shape] x0 y0 x1 y1
    set layer [$shape getTechLayer]
    set type [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    if {$side == "south"} {
      set y1 [expr {$y1 + $dy}]
    } else {
      set y0 [expr {$y0 + $dy}]
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
  }
  foreach item $vias {
    lassign $item swire shape
    set via [via_of $shape]
    lassign [$shape getViaXY] x y
    set type [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    odb::dbSBox_create $swire $via $x [expr {$y + $dy}] $type
  }
  incr moved
  puts [format "ring_space: %s %s side moved %.3f um out, from %.3f to %.3f um beside the %s side; %d TopMetal1 shapes extended, %d pad straps ended at its inner edge, %d vias moved" \
    $side [$outer_net getName] [ord::dbu_to_microns $shift] [ord::dbu_to_microns $gap] $ring_space_um \
    [expr {$outer_net == $vdd ? "VSS" : "VDD"}] [llength $extend] [llength $trim] [llength $vias]]
}

# The same grid check as the grid stage's
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RING_OUT)
write_def [file rootname $::env(RING_OUT)].def
