source [file dirname [info script]]/../flow/libraries.tcl

set early_min 0.3
set early_max 0.5
if {[info exists ::env(SRAM_EARLY_MIN)] && $::env(SRAM_EARLY_MIN) ne ""} {
  set early_min $::env(SRAM_EARLY_MIN)
}
if {[info exists ::env(SRAM_EARLY_MAX)] && $::env(SRAM_EARLY_MAX) ne ""} {
  set early_max $::env(SRAM_EARLY_MAX)
}
set expected_macros 13
set clock clk_core
set scene slow

# DESIGN
read_corner_libraries
read_db $::env(CHECK_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
if {$spef_slow ne ""} {
  if {![file isfile $spef_slow]} {
    error "sram_clock_report: no SPEF file $spef_slow"
  }
  read_spef -corner slow $spef_slow
  set parasitics "SPEF [file tail $spef_slow]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# A clock net that the SPEF leaves out would be timed without its wire. A
# clock port joins its pad cell through the abutted bond pad, with no wire, so
# only clock nets of pad pins and ports may go without parasitics.
if {$spef_slow ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "sram_clock_report: unparsed annotation report"
  }
  set listed 0
  set pad_nets 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 0} {
      error "sram_clock_report: unannotated driver $name not found"
    }
    incr listed
    if {[llength [get_property $driver clocks]] == 0} {
      continue
    }
    incr pad_nets
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match sg13g2_IOPad* $master] && ![string match bondpad_* $master]} {
        error "sram_clock_report: clock net [get_full_name [get_nets -of_objects $driver]] has no parasitics at $name"
      }
    }
  }
  if {$listed != $unannotated} {
    error "sram_clock_report: $unannotated unannotated drivers reported, $listed listed"
  }
  puts "unannotated drivers: $unannotated, of which $pad_nets on clock pad nets and none on other clock nets"
}

# Timing is brought up to date here, so that its messages stay out of the
# arrival reports below.
report_worst_slack -max

# CLOCK LATENCY
# report_arrival prints "(clock edge) r min:max f min:max" for every clock
# edge at a pin. The latency is the late rise arrival of the clock's rising
# edge, less that edge's arrival at the clock's source port.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::scene -digits 4 $pin}
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> from edge rise_min rise_max]} {
      error "sram_clock_report: unparsed arrival line at [get_full_name $pin]: $line"
    }
    if {$from eq $::clock && $edge eq "^" && $rise_max ne "---"} {
      return $rise_max
    }
  }
  error "sram_clock_report: no $::clock rising edge arrives at [get_full_name $pin]"
}

set source_port [lindex [get_property [get_clocks $clock] sources] 0]
set source_edge [rise_arrival $source_port]
proc latency {pin} {
  return [expr {[rise_arrival $pin] - $::source_edge}]
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# REGISTERS
# Edge-triggered registers other than the SRAMs, by instance name, with their
# clock pin and the pins that carry setup checks
set macros [lsort [lmap cell [get_cells -quiet -filter "ref_name=~RM_IHPSG13_1P_*" *] {get_full_name $cell}]]
if {[llength $macros] < $expected_macros} {
  error "sram_clock_report: [llength $macros] SRAM macros found, $expected_macros expected"
}
set register_clock [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match RM_IHPSG13_1P_* [get_property $cell ref_name]]} {
    dict set register_clock [get_full_name $cell] $pin
  }
}
set data_pin [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set data_pin [get_full_name $pin] 1
}

# CAPTURE AND LAUNCH REGISTERS
# Capture registers take a read data bit on a data pin through logic alone.
# Launch registers start a path to an address, data or control pin. Other
# endpoints and startpoints (another SRAM, a port, a clock gate or a tied
# input) are counted in the log and left out of the latencies.
set launch_pins {A_ADDR* A_DIN* A_MEN A_WEN A_REN}
set failures 0
set rows {}
foreach macro $macros {
  set clock_latency [latency [get_pins $macro/A_CLK]]

  set captures [dict create]
  set other_ends 0
  foreach pin [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $data_pin [get_full_name $pin]] && [dict exists $register_clock $cell]} {
      dict set captures $cell 1
    } else {
      incr other_ends
    }
  }

  set launches [dict create]
  set other_starts 0
  set inputs [get_pins [lmap pattern $launch_pins {string cat $macro/ $pattern}]]
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $cell] && [get_full_name [dict get $register_clock $cell]] eq [get_full_name $pin]} {
      dict set launches $cell 1
    } else {
      incr other_starts
    }
  }

  puts "$macro: [dict size $captures] capture registers, $other_ends other endpoints;\
    [dict size $launches] launch registers, $other_starts other startpoints"
  if {[dict size $captures] == 0} {
    error "sram_clock_report: no capture register for $macro"
  }
  if {[dict size $launches] == 0} {
    error "sram_clock_report: no launch register for $macro"
  }

  set capture_latencies [lmap cell [dict keys $captures] {latency [dict get $register_clock $cell]}]
  set launch_latencies [lmap cell [dict keys $launches] {latency [dict get $register_clock $cell]}]
  lassign [summary $capture_latencies] capture_min capture_mean capture_max
  lassign [summary $launch_latencies] launch_min launch_mean launch_max
  set early [expr {$capture_mean - $clock_latency}]
  set result PASS
  if {$early < $early_min || $early > $early_max} {
    set result FAIL
    incr failures
  }
  lappend rows [list [regsub {^u_core\.(.*)\.u_macro$} $macro {\1}] $clock_latency \
    [dict size $captures] $capture_min $capture_mean $capture_max \
    [dict size $launches] $launch_min $launch_mean $launch_max \
    $early [expr {$capture_min - $clock_latency}] [expr {$capture_max - $clock_latency}] $result]
}

# TABLE
# Latencies in ns from the clk_core source port. The early offset is the
# capture registers' mean latency less the A_CLK latency.
set row_format "%-26s %7s  %7s %7s %7s %7s  %6s %7s %7s %7s  %7s %7s %7s  %s"
puts ""
puts "SRAM clock, $clock rising edge at the slow corner, parasitics $parasitics,\
  early window [format %.2f $early_min] to [format %.2f $early_max] ns"
puts [string trimright [format $row_format "" "" capture "" "" "" launch "" "" "" early "" "" ""]]
puts [format $row_format sram A_CLK count min mean max count min mean max mean min max result]
foreach row $rows {
  lassign $row name clock_latency capture_count capture_min capture_mean capture_max \
    launch_count launch_min launch_mean launch_max early early_low early_high result
  puts [format "%-26s %7.3f  %7d %7.3f %7.3f %7.3f  %6d %7.3f %7.3f %7.3f  %7.3f %7.3f %7.3f  %s" \
    $name $clock_latency $capture_count $capture_min $capture_mean $capture_max \
    $launch_count $launch_min $launch_mean $launch_max $early $early_low $early_high $result]
}

puts ""
if {$failures > 0} {
  puts "$failures of [llength $rows] SRAMs outside the early window"
  puts "sram_clock_report: FAIL"
  exit 1
}
puts "sram_clock_report: PASS"
