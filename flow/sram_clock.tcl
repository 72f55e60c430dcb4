# EARLY SRAM CLOCK
# The read access takes most of a 7.69 ns period, so each SRAM's A_CLK is
# taken from higher up its tree, through a buffer of its own, until it is
# reached 0.3 to 0.5 ns before its capture registers at the slow corner. The
# SRAM inputs have the slack to give. Offsets are from the capture registers'
# mean latency. SRAM_CLOCK_EARLY_NS is the offset aimed at here. It lies at
# the top of the plan's window, since the routed branches move an SRAM by up
# to 0.1 ns either way against the estimate, and the ECO stage can only bring
# an SRAM later, by delay cells after its branch's tail on the extracted
# wires (sram_clock_trim.tcl).
set sram_early_target $::env(SRAM_CLOCK_EARLY_NS)
set sram_early_min [expr {$sram_early_target - 0.07}]
set sram_early_max [expr {$sram_early_target + 0.1}]
set sram_fanout_limit 8
set_mode func

source [file dirname [info script]]/sram_latency.tcl

# Nets from the macro's clock net up to the tree's root, each driven by a
# clock buffer, with the latency at the buffer's output
proc tree_nets {pin} {
  set result {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      break
    }
    lappend result [list [get_full_name $net] [get_full_name $cell] [core_latency $driver]]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return $result
}

proc move_clock_pin {macro net_name} {
  set iterm [[[ord::get_db_block] findInst $macro] findITerm A_CLK]
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet $net_name]
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set macros [sram_macros]

set sram_buffers {}
set moved_from {}
set branch_count 0
foreach macro $macros {
  set clock_pin [get_pins $macro/A_CLK]
  set capture [capture_mean $macro]
  set before [expr {$capture - [core_latency $clock_pin]}]
  set original_net [get_full_name [get_nets -of_objects $clock_pin]]

  # BRANCH
  # From the leaf net upwards, the first tree net that reaches the macro early
  # enough through a head buffer beside the tree's buffer, which drives the
  # long wire, and a tail buffer beside the macro. A later trim then changes
  # only the short net from the tail to the macro.
  set chosen {}
  set side [clock_pin_side $macro]
  foreach level [tree_nets $clock_pin] {
    lassign $level net_name driver latency
    if {$capture - $latency < $sram_early_target} {
      continue
    }
    set loads 0
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne $macro} {
        incr loads
      }
    }
    incr branch_count
    move_clock_pin $macro $net_name
    set location [[$block findInst $driver] getLocation]
    set head [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $clock_pin] \
      -location [list [expr {double([lindex $location 0]) / $microns}] [expr {double([lindex $location 1]) / $microns}]] \
      -buffer_name sram_clock_$branch_count -net_name sram_clock_$branch_count]
    incr branch_count
    set tail [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $clock_pin] -location $side \
      -buffer_name sram_clock_$branch_count -net_name sram_clock_$branch_count]
    estimate_parasitics -placement
    set offset [expr {[capture_mean $macro] - [core_latency $clock_pin]}]
    # The head buffer is one more load on the tree net, which the library's
    # fanout limit of 8 holds as it holds every other net: three branches
    # on one leaf net of seven loads broke it.
    if {$offset >= $sram_early_min && $loads < $sram_fanout_limit} {
      set chosen [list $net_name $head $offset $tail]
      lappend sram_buffers [get_name $head] [get_name $tail]
      break
    }
    remove_buffers [get_name $tail]
    remove_buffers [get_name $head]
    move_clock_pin $macro $original_net
    estimate_parasitics -placement
  }
  if {[llength $chosen] == 0} {
    puts [format "sram clock %s: offset %.3f, no tree net reaches it early enough" $macro $before]
    continue
  }
  lappend moved_from $original_net

  # DELAY
  # A branch that comes too early takes delay buffers ahead of its tail, so
  # that the tail still drives the macro and any cell that a trim adds.
  set offset [lindex $chosen 2]
  set tail_input [get_pins [get_name [lindex $chosen 3]]/A]
  set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
  for {set step 0} {$offset > $sram_early_max && $step < 8} {incr step} {
    set kept 0
    foreach cell $delay_cells {
      incr branch_count
      set delay [insert_buffer -buffer_cell $cell -load_pins [list $tail_input] -location $side \
        -buffer_name sram_clock_$branch_count -net_name sram_clock_$branch_count]
      estimate_parasitics -placement
      set trial [expr {[capture_mean $macro] - [core_latency $clock_pin]}]
      if {$trial >= $sram_early_min} {
        set offset $trial
        lappend sram_buffers [get_name $delay]
        set kept 1
        break
      }
      remove_buffers [get_name $delay]
      estimate_parasitics -placement
    }
    if {!$kept} {
      break
    }
  }
  puts [format "sram clock %s: offset %.3f before, %.3f after, from %s" $macro $before $offset [lindex $chosen 0]]
}

# DANGLING BRANCHES
# A tree buffer that drove only its SRAM now drives nothing. It is removed,
# with each buffer above it that is left the same way.
set dangling 0
foreach net_name $moved_from {
  set net [$block findNet $net_name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dangling
    set net $upstream
  }
}
puts "sram clock: $dangling tree buffers left without loads removed"

# The branch buffers stand where their inputs are, and are legalized with
# the rest. Repair must leave them as they are.
detailed_placement
estimate_parasitics -placement
foreach name $sram_buffers {
  set_dont_touch [get_cells $name]
}
foreach macro $macros {
  set clock_pin [get_pins $macro/A_CLK]
  puts [format "sram clock %s: latency %.3f, capture mean %.3f, offset %.3f" $macro \
    [core_latency $clock_pin] [capture_mean $macro] [expr {[capture_mean $macro] - [core_latency $clock_pin]}]]
}
