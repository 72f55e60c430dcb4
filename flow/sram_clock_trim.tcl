# SRAM CLOCK TRIM
# The clock tree stage sets each SRAM's offset on estimated wires, and the
# routed branches come out faster than estimated, by up to 0.15 ns on the
# long ones. On the extracted wires, an SRAM more than 0.47 ns ahead of its
# capture registers takes delay cells before its A_CLK, chosen to land
# nearest 0.4 ns. The new cells' wires are short and go unannotated until
# the final extraction.
source [file dirname [info script]]/sram_latency.tcl
set trim_target 0.4
set trim_max 0.47
set trim_min 0.3
set trim_count 0
set_mode func
foreach macro [sram_macros] {
  set clock_pin [get_pins $macro/A_CLK]
  set offset [sram_offset $macro]
  set before $offset
  set pin_box [[[$block findInst $macro] findITerm A_CLK] getBBox]
  set location [list [expr {double([$pin_box xCenter]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$pin_box yMin]) / [$block getDbUnitsPerMicron] - 2.0}]]
  for {set step 0} {$offset > $trim_max && $step < 4} {incr step} {
    set best {}
    foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1} {
      incr trim_count
      set name sram_clock_trim_$trim_count
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location $location \
        -buffer_name $name -net_name $name]
      set trial [sram_offset $macro]
      remove_buffers [get_name $buffer]
      if {$trial >= $trim_min && ([llength $best] == 0 || abs($trial - $trim_target) < abs([lindex $best 1] - $trim_target))} {
        set best [list $cell $trial]
      }
    }
    if {[llength $best] == 0} {
      break
    }
    incr trim_count
    set name sram_clock_trim_$trim_count
    set buffer [insert_buffer -buffer_cell [lindex $best 0] -load_pins [list $clock_pin] -location $location \
      -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    set offset [sram_offset $macro]
  }
  puts [format "sram clock trim %s: offset %.3f before, %.3f after" $macro $before $offset]
}
