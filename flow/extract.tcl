source [file dirname [info script]]/libraries.tcl
set spef_prefix $::env(EXTRACT_PREFIX)

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# EXTRACTION
# The kit's rules are nominal. The slow and fast corners take the same
# resistance with the capacitance scaled by 1.12 and 0.88, the way the
# sign-off run scales its extraction, so that the flow times what sign-off
# times.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef ${spef_prefix}_typ.spef

# CORNER COPIES
foreach {corner scale} {slow 1.12 fast 0.88} {
  set nominal [open ${spef_prefix}_typ.spef r]
  set scaled [open ${spef_prefix}_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
}
