# SRAM CLOCK LATENCIES
# The clk_core rising-edge latency at a pin, late at the slow corner in
# functional mode, and the mean latency of the registers that capture an
# SRAM's read data. The offset of an SRAM is the second less its A_CLK's.
proc sram_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 4 $pin}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\(clk_core \^\) r (\S+):(\S+) f} [string trim $line] -> rise_min rise_max] && $rise_max ne "---"} {
      return $rise_max
    }
  }
  error "sram clock: no clk_core arrival at [get_full_name $pin]"
}

proc core_latency {pin} {
  return [expr {[sram_arrival $pin] - [sram_arrival [get_ports clk_core]]}]
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N}} {
      return $pin
    }
  }
  error "sram clock: no clock pin on [get_full_name $cell]"
}

proc capture_mean {macro} {
  set latencies {}
  foreach cell [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -only_cells] {
    if {[get_full_name $cell] eq "" || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      continue
    }
    lappend latencies [core_latency [clock_pin_of $cell]]
  }
  if {[llength $latencies] == 0} {
    error "sram clock: no capture register for $macro"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
}

proc sram_offset {macro} {
  return [expr {[capture_mean $macro] - [core_latency [get_pins $macro/A_CLK]]}]
}

proc sram_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getName]
    }
  }
  if {[llength $macros] != 13} {
    error "sram clock: expected 13 SRAMs, found [llength $macros]"
  }
  return [lsort $macros]
}

# A place for a clock cell beside the macro's clock pin, outside its halo on
# the edge that holds the pin
proc clock_pin_side {macro} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set inst [$block findInst $macro]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set macro_box [$inst getBBox]
  set x [expr {double([$pin_box xCenter]) / $microns}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    return [list $x [expr {double([$macro_box yMin]) / $microns - 8.0}]]
  }
  return [list $x [expr {double([$macro_box yMax]) / $microns + 8.0}]]
}

# The latest clock latency of a register other than the SRAMs
proc latest_register_latency {} {
  set latest 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene func_slow -digits 4 $pin}
    if {[regexp {\(clk_core \^\) r \S+:(\S+) f} $text -> arrival] && $arrival ne "---"} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return [expr {$latest - [sram_arrival [get_ports clk_core]]}]
}
