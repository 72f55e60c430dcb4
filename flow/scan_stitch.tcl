source [file dirname [info script]]/scan_common.tcl

# UNITS
# A synchronizer's first stage may feed nothing but its second stage, so the
# two travel as one unit and the chain passes straight from one to the other.
set block [scan_block]
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set scan_en_a_net [[scan_port_net u_pad_scan_en p2c] getNet]
set tie_master [$db findMaster sg13g2_tiehi]

set cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_group_of $inst] group tree
  if {$group eq "none"} {
    error "scan: scan register [$inst getName] has no group"
  }
  lassign [$inst getLocation] x y
  dict set cells [$inst getName] [list $inst $group $tree $x $y]
}

set partner_of [dict create]
dict for {name info} $cells {
  if {[regexp {^(.*)\.stage_1\$} $name -> prefix]} {
    set found ""
    dict for {other other_info} $cells {
      if {[string match "$prefix.q\$*" $other] || [string match "$prefix.stage_2\$*" $other]} {
        set found $other
      }
    }
    if {$found eq ""} {
      error "scan: no second stage for $name"
    }
    dict set partner_of $name $found
  }
}
set second_stages [dict values $partner_of]

# units: {x y group tree names}
set units {}
dict for {name info} $cells {
  if {$name in $second_stages} {
    continue
  }
  lassign $info inst group tree x y
  set names [list $name]
  if {[dict exists $partner_of $name]} {
    lappend names [dict get $partner_of $name]
  }
  lappend units [list $x $y $group $tree $names]
}

# PARTITION
# Each group is cut into vertical strips of equal register count, west to
# east, so chain i runs through strip i of group A and then strip i of
# group B. The extra registers of group B go to the strips without an extra
# one of group A, which keeps the chains within one register of each other.
proc unit_weight {unit} {
  return [llength [lindex $unit 4]]
}

proc split_strips {units counts} {
  set sorted [lsort -integer -index 0 $units]
  set strips {}
  set strip {}
  set filled 0
  set target [lindex $counts 0]
  set index 0
  foreach unit $sorted {
    if {$filled >= $target && $index < [llength $counts] - 1} {
      lappend strips $strip
      set strip {}
      incr index
      incr target [lindex $counts $index]
    }
    lappend strip $unit
    incr filled [unit_weight $unit]
  }
  lappend strips $strip
  while {[llength $strips] < [llength $counts]} {
    lappend strips {}
  }
  return $strips
}

foreach group {A B} {
  set group_units($group) {}
  set group_total($group) 0
}
foreach unit $units {
  set group [lindex $unit 2]
  lappend group_units($group) $unit
  incr group_total($group) [unit_weight $unit]
}

set n $scan_chain_count
set base_a [expr {$group_total(A) / $n}]
set extra_a [expr {$group_total(A) % $n}]
set base_b [expr {$group_total(B) / $n}]
set extra_b [expr {$group_total(B) % $n}]
set counts_a {}
set counts_b {}
for {set i 0} {$i < $n} {incr i} {
  lappend counts_a [expr {$base_a + ($i < $extra_a ? 1 : 0)}]
  set shifted [expr {($i - $extra_a + $n) % $n}]
  lappend counts_b [expr {$base_b + ($shifted < $extra_b ? 1 : 0)}]
}
set strips_a [split_strips $group_units(A) $counts_a]
set strips_b [split_strips $group_units(B) $counts_b]

# ORDER
# Inside a strip the chain runs south to north, one clock tree after the
# other: the ADC tree, then the core trees, then the SPI tree. Each chain so
# changes tree at most twice in a group.
set tree_rank [dict create adc 0 a 1 b 1 spi 2]

# No strip ends on a spare flop. Its reset is tied off, so a spare flop on a
# clock that stands still after reset (the SPI clock) stays unknown, and at
# a chain's end it would drive scan_out unknown in function. The last other
# unit of the same tree takes its place. With SCAN_END_KNOWN set, the same
# holds for a register that loads an SRAM output every cycle, which is
# unknown until the SRAM is first read.
proc is_spare_unit {unit} {
  if {[string match spare_* [lindex $unit 4 0]]} {
    return 1
  }
  set name [lindex $unit 4 end]
  if {![info exists ::env(SCAN_END_KNOWN)] || $::env(SCAN_END_KNOWN) eq ""} {
    return 0
  }
  set data [[[ord::get_db_block] findInst $name] findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc order_strip {strip} {
  global tree_rank
  set ranked {}
  foreach unit [lsort -integer -index 1 $strip] {
    lappend ranked [list [dict get $tree_rank [lindex $unit 3]] $unit]
  }
  set ranked [lsort -integer -index 0 $ranked]
  if {[llength $ranked] > 1 && [is_spare_unit [lindex $ranked end 1]]} {
    set rank [lindex $ranked end 0]
    for {set index [expr {[llength $ranked] - 2}]} {$index >= 0} {incr index -1} {
      set entry [lindex $ranked $index]
      if {[lindex $entry 0] == $rank && ![is_spare_unit [lindex $entry 1]]} {
        set ranked [concat [lreplace $ranked $index $index] [list $entry]]
        break
      }
    }
  }
  set names {}
  foreach entry $ranked {
    foreach name [lindex $entry 1 4] {
      lappend names $name
    }
  }
  return $names
}

# LATCHES AND WIRES
set latch_count 0
proc add_lockup_latch {data_net clock_net x y} {
  global block latch_master tie_master latch_count
  set name "scan_lockup_$latch_count"
  incr latch_count
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_high"]
  set out [odb::dbNet_create $block "${name}_q"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return [list $name $out]
}

set entry_master [$db findMaster sg13g2_sdfrbpq_1]
set entry_count 0
proc add_entry_register {data_net clock_net x y} {
  global block entry_master tie_master entry_count scan_en_a_net
  set name "scan_entry_$entry_count"
  incr entry_count
  set register [odb::dbInst_create $block $entry_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_high"]
  set out [odb::dbNet_create $block "${name}_q"]
  [$tie findITerm L_HI] connect $high
  [$register findITerm RESET_B] connect $high
  [$register findITerm D] connect $data_net
  [$register findITerm SCD] connect $data_net
  [$register findITerm SCE] connect $scan_en_a_net
  [$register findITerm CLK] connect $clock_net
  [$register findITerm Q] connect $out
  foreach cell [list $register $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return [list $name $out]
}

proc q_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# STITCH
# Chains are numbered west to east, as the scan pads lie along the south and
# north edges.
proc pads_by_x {pattern} {
  global block
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend pads [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set ordered {}
  foreach pad [lsort -integer -index 0 $pads] {
    lappend ordered [lindex $pad 1]
  }
  return $ordered
}
set scan_in_pads [pads_by_x u_pad_scan_in_*]
set scan_out_pads [pads_by_x u_pad_scan_out_*]
if {[llength $scan_in_pads] != $n || [llength $scan_out_pads] != $n} {
  error "scan: expected $n scan input and output pads"
}

set definition {}
for {set i 0} {$i < $n} {incr i} {
  set in_pad [lindex $scan_in_pads $i]
  set out_pad [lindex $scan_out_pads $i]
  set in_iterm [$in_pad findITerm p2c]
  set feed [$in_iterm getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "[$in_pad getName]_scan"]
    $in_iterm connect $feed
  }
  set order_a [order_strip [lindex $strips_a $i]]
  set order_b [order_strip [lindex $strips_b $i]]
  set elements {}
  set previous ""
  set previous_tree ""
  set previous_group ""
  foreach name [concat $order_a $order_b] {
    lassign [dict get $cells $name] inst group tree x y
    if {$previous ne ""} {
      set launch [lindex [dict get $cells $previous] 0]
      if {$group ne $previous_group} {
        # Entry into group B: a register on group A's clock takes the last
        # group A bit at the rising edge, and group B takes it from there
        # half a period later, with half a period of hold margin.
        lassign [add_entry_register $feed [clock_net $launch] $x $y] entry feed
        lappend elements [list flop $entry A a]
      } elseif {$tree ne $previous_tree} {
        # Another tree of the same group: the latch is on the launching clock.
        lassign [add_lockup_latch $feed [clock_net $launch] $x $y] latch feed
        lappend elements [list latch $latch $group]
      }
    }
    [$inst findITerm SCD] connect $feed
    set feed [q_net $inst]
    lappend elements [list flop $name $group $tree]
    set previous $name
    set previous_tree $tree
    set previous_group $group
  }
  if {$previous_group eq "B"} {
    # A chain ending in group B ends in a latch on its clock, so that
    # scan_out changes after the rising pad edge.
    lassign [dict get $cells $previous] launch group tree x y
    lassign [add_lockup_latch $feed [clock_net $launch] $x $y] latch feed
    lappend elements [list latch $latch B]
  }
  set out_iterm [$out_pad findITerm c2p]
  $out_iterm disconnect
  $out_iterm connect $feed
  set flops 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr flops
    }
  }
  lappend definition [list $i [$in_pad getName] [$out_pad getName] $flops $elements]
  puts "scan: chain $i has $flops registers"
}

# The new latches and ties take their supplies from the grid's rules.
global_connect

# CHAIN DEFINITION
# One line a chain, then one line an element in shift order, from scan_in.
set chain_file [file join $::env(BUILD_DIR) scan_chains.txt]
set out [open $chain_file w]
puts $out "# chain scan_in scan_out registers"
foreach chain $definition {
  lassign $chain index in_pad out_pad flops elements
  regsub {u_pad_} $in_pad {} in_port
  regsub {u_pad_} $out_pad {} out_port
  puts $out "chain $index $in_port $out_port $flops"
  set position 0
  foreach element $elements {
    puts $out "  $position [join $element { }]"
    incr position
  }
}
close $out
set lengths {}
foreach chain $definition {
  lappend lengths [lindex $chain 3]
}
set lengths [lsort -integer $lengths]
puts "scan: $entry_count entry registers, $latch_count lockup latches, chains of [lindex $lengths 0] to [lindex $lengths end] registers, written to $chain_file"
