# SRAM CLOCK TRIM
# The routed branches move an SRAM by up to 0.1 ns either way against the
# clock tree stage's estimate. On the extracted wires, an SRAM too far ahead
# takes delay cells between its branch's tail buffer and its A_CLK, so that
# only that short net is routed again; a cell ahead of the tail would
# reroute the long wire and move the SRAM as much again. Too far is over
# 0.4 ns ahead of its capture registers, or more than 0.66 ns ahead of the
# latest register of its clock, since the clock check counts the SRAMs'
# clock pins with the registers' and allows 0.7 ns of skew. Each cell is
# chosen to land nearest the middle between that bound and 0.34 ns. Only
# buffers of drive 2 and up are used: a weaker cell or a delay cell driving
# the pin read up to 0.08 ns faster on estimated wires than once routed.
# Strong buffers still land 0.01 to 0.05 ns later than expected, so the
# aim keeps 0.04 ns above the window's 0.3 ns.
source [file dirname [info script]]/sram_latency.tcl
set trim_limit 0.4
set skew_limit 0.66
set trim_min 0.34
set trim_count 0
set_mode func

set latest [latest_register_latency]
puts [format "sram clock trim: latest register clock latency %.3f ns" $latest]

# The new cells' nets have no extracted parasitics, and the wire they cut
# keeps its extracted network without their input pin, which read a weak
# tail's delay 0.2 ns short. So each cell is judged by the change it makes
# on estimated wires, added to the extracted offset, and the extraction is
# read again afterwards for the repairs.
set extracted [dict create]
set extracted_capture [dict create]
foreach macro [sram_macros] {
  dict set extracted $macro [sram_offset $macro]
  dict set extracted_capture $macro [capture_mean $macro]
}
estimate_parasitics -placement

# The skew bound was first taken from the capture registers' mean latency
# on estimated wires, up to 0.06 ns later than on the extracted ones, which
# let one SRAM of release 1.3 stay 0.71 ns ahead of the latest register.
# SRAM_CLOCK_TRIM_EXTRACTED=1 takes the extracted mean. Release 1.2 keeps
# the first rule, so that it rebuilds as released.
set bound_extracted [expr {[info exists ::env(SRAM_CLOCK_TRIM_EXTRACTED)] && $::env(SRAM_CLOCK_TRIM_EXTRACTED) ne ""}]

foreach macro [sram_macros] {
  set clock_pin [get_pins $macro/A_CLK]
  set capture [expr {$bound_extracted ? [dict get $extracted_capture $macro] : [capture_mean $macro]}]
  set bound [expr {min($trim_limit, $capture - ($latest - $skew_limit))}]
  set target [expr {($trim_min + $bound) / 2.0}]
  set offset [dict get $extracted $macro]
  set estimate [sram_offset $macro]
  set before $offset

  lassign [clock_pin_side $macro] x y
  for {set step 0} {$offset > $bound && $step < 10} {incr step} {
    set best {}
    foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
      incr trim_count
      set name sram_clock_trim_$trim_count
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location [list $x $y] \
        -buffer_name $name -net_name $name]
      estimate_parasitics -placement
      set trial_estimate [sram_offset $macro]
      set trial [expr {$offset + $trial_estimate - $estimate}]
      remove_buffers [get_name $buffer]
      if {$trial >= $trim_min && ([llength $best] == 0 || abs($trial - $target) < abs([lindex $best 1] - $target))} {
        set best [list $cell $trial $trial_estimate]
      }
    }
    estimate_parasitics -placement
    if {[llength $best] == 0} {
      break
    }
    incr trim_count
    set name sram_clock_trim_$trim_count
    set buffer [insert_buffer -buffer_cell [lindex $best 0] -load_pins [list $clock_pin] -location [list $x $y] \
      -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    estimate_parasitics -placement
    lassign $best cell offset estimate
  }

  # SKEW BOUND
  # Where the skew limit sets the bound and every buffer would take the SRAM
  # below 0.34 ns, the floor drops to 0.32 ns, 0.02 ns above the window, and
  # a weaker tail buffer is tried beside the buffers as a finer step. An SRAM
  # above the 0.4 ns aim alone stays as it is, since the window reaches
  # 0.5 ns but the skew limit is the clock check's.
  if {$offset > $bound && $bound < $trim_limit} {
    set floor 0.32
    set best {}
    set tail [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
    set tail_cell [get_property $tail ref_name]
    unset_dont_touch $tail
    foreach cell {sg13g2_buf_4 sg13g2_buf_2} {
      replace_cell $tail $cell
      estimate_parasitics -placement
      set trial_estimate [sram_offset $macro]
      set trial [expr {$offset + $trial_estimate - $estimate}]
      if {$trial >= $floor && $trial <= $bound && ([llength $best] == 0 || abs($trial - $target) < abs([lindex $best 2] - $target))} {
        set best [list tail $cell $trial $trial_estimate]
      }
    }
    replace_cell $tail $tail_cell
    estimate_parasitics -placement
    foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
      incr trim_count
      set name sram_clock_trim_$trim_count
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location [list $x $y] \
        -buffer_name $name -net_name $name]
      estimate_parasitics -placement
      set trial_estimate [sram_offset $macro]
      set trial [expr {$offset + $trial_estimate - $estimate}]
      remove_buffers [get_name $buffer]
      if {$trial >= $floor && $trial <= $bound && ([llength $best] == 0 || abs($trial - $target) < abs([lindex $best 2] - $target))} {
        set best [list buffer $cell $trial $trial_estimate]
      }
    }
    estimate_parasitics -placement
    if {[llength $best] > 0} {
      lassign $best kind cell offset estimate
      if {$kind eq "tail"} {
        replace_cell $tail $cell
      } else {
        incr trim_count
        set name sram_clock_trim_$trim_count
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location [list $x $y] \
          -buffer_name $name -net_name $name]
        set_dont_touch $buffer
      }
      estimate_parasitics -placement
    }
    set_dont_touch $tail
  }
  puts [format "sram clock trim %s: offset %.3f before, %.3f expected after, bound %.3f" $macro $before $offset $bound]
}
read_corner_spefs $::env(SPEF_SLOW) $::env(SPEF_FAST)
