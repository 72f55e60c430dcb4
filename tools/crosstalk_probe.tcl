set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/libraries.tcl
source $flow_dir/timing_report.tcl
read_corner_libraries
read_db $::env(TIMING_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source $flow_dir/modes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_corner_spefs $::env(SPEF_SLOW) $::env(SPEF_FAST)

# CANDIDATES
# Inputs of the SRAMs and set and reset pins, grouped by net
set groups [dict create]
set pin_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set is_block [expr {[[$inst getMaster] getType] eq "BLOCK"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    if {$is_block || [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      dict lappend groups [$net getName] [list $iterm $net]
      incr pin_count
    }
  }
}
set candidates [concat {*}[dict values $groups]]
set names [lsort [dict keys $groups]]
puts "probe: $pin_count candidate pins on [llength $names] nets"

# TRIAL
# The slew repair is tried and taken back, and its count of nets that
# switching neighbours could flip is read from its messages.
proc flagged_nets {} {
  sta::redirect_string_begin
  begin_trial
  repair_design
  end_trial -undo
  set text [sta::redirect_string_end]
  if {[regexp {RSZ-9970\] Found (\d+) net} $text -> count]} {
    return $count
  }
  if {![regexp {Nets repaired} $text]} {
    error "probe: the trial printed no repair table"
  }
  return 0
}

proc connect_pins {pairs} {
  foreach pair $pairs {
    lassign $pair iterm net
    $iterm connect $net
  }
}

proc disconnect_pins {pairs} {
  foreach pair $pairs {
    [lindex $pair 0] disconnect
  }
}

# Count with only the named candidate nets connected
proc flagged_with {names} {
  global groups candidates
  disconnect_pins $candidates
  foreach name $names {
    connect_pins [dict get $groups $name]
  }
  set count [flagged_nets]
  connect_pins $candidates
  return $count
}

# BISECTION
puts "probe: all connected, [flagged_nets] flagged"
puts "probe: none connected, [flagged_with {}] flagged"
while {[llength $names] > 1} {
  set half [expr {[llength $names] / 2}]
  set first [lrange $names 0 [expr {$half - 1}]]
  set second [lrange $names $half end]
  set first_count [flagged_with $first]
  set second_count [flagged_with $second]
  puts "probe: [llength $names] nets, $first_count flagged with the first half alone, $second_count with the second"
  if {$first_count > 0 && $second_count == 0} {
    set names $first
  } elseif {$second_count > 0 && $first_count == 0} {
    set names $second
  } else {
    puts "probe: the halves do not separate, [llength $names] nets left"
    exit 1
  }
}
puts "probe: flagged net [lindex $names 0]"
