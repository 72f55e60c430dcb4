source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing_report.tcl
read_corner_libraries
read_db $::env(TIMING_DB)
read_sdc $::env(SDC)
source [file dirname [info script]]/modes.tcl

# FINAL TIMING
# The extraction and corner scaling are the sign-off run's, so these slacks
# are the ones that sign-off reports.
read_corner_spefs $::env(SPEF_SLOW) $::env(SPEF_FAST)
report_scene_slack final
foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
  puts "scene $scene"
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_checks -path_delay max -scenes func_slow -fields {cap slew fanout} -digits 3
report_checks -path_delay min -scenes func_fast -fields {cap slew fanout} -digits 3
