# WORST SLACK BY SCENE
# Prints one line a mode and corner and returns the worst setup and hold
# slack over all of them, in ns.
proc report_scene_slack {label} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
    set setup [[lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0] slack]
    set hold [[lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]
    set setup [expr {$setup * 1e9}]
    set hold [expr {$hold * 1e9}]
    puts [format "timing %s %-13s setup %7.3f  hold %7.3f" $label $scene $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts [format "timing %s worst         setup %7.3f  hold %7.3f" $label $worst_setup $worst_hold]
  return [list $worst_setup $worst_hold]
}

# EXTRACTED PARASITICS
# The session's first two scenes, slow and fast, belong to the functional
# mode as well, and take the parasitics too.
proc read_corner_spefs {slow_spef fast_spef} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  foreach mode {func shift capture} {
    read_spef -corner ${mode}_slow $slow_spef
    read_spef -corner ${mode}_fast $fast_spef
  }
}
