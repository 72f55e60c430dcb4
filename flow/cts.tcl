set build_dir $::env(BUILD_DIR)
source [file dirname [info script]]/libraries.tcl
read_corner_libraries
read_db $build_dir/5_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CAPTURE REGISTER CHANNELS
# The channel regions keep out every cell that is not a member, clock buffers
# too, so the capture registers were clocked from buffers outside the macro
# rows over wires led round the macros. The registers are placed by now, and
# the regions are removed so that their buffers can stand beside them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK TREE
# The library's fanout limit of 8 holds for clock nets too, so leaf clusters
# take at most 8 sinks. Skew is bounded because the builder otherwise spends
# skew on timing. No buffer distance is given: a forced distance strung
# single-fanout buffers along the roots and tripled the insertion delay.
# clock_balance.tcl builds the trees and balances group A against group B in
# both modes. It loads the functional, shift and capture modes.
source [file dirname [info script]]/clock_balance.tcl

# EARLY SRAM CLOCK
# Only where the core period asks for it (the 130 MHz grade)
if {[info exists ::env(SRAM_CLOCK_EARLY_NS)] && $::env(SRAM_CLOCK_EARLY_NS) ne ""} {
  source [file dirname [info script]]/sram_clock.tcl
}

# TIMING REPAIR
# Setup and hold are repaired in all three modes at both corners. Hold keeps
# 0.1 ns of margin, which the SRAM inputs need at the fast corner, and in
# test modes it covers the scan inputs, which the tree delays by more than
# their minimum input delay.
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

report_clock_skew
foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
  puts "scene $scene"
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/6_cts.odb
