set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
source [file dirname [info script]]/libraries.tcl
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]

# One corner a session: with several loaded, a timing view takes the slow
# corner's clock-to-output at every corner.
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $build_dir/8_final.odb
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner's SPEF comes from flow/extract.tcl with the sign-off run's
# scaling (capacitance times 1.12 at the slow corner, 0.88 at the fast one).
file copy -force $build_dir/8_final_$corner.spef $views_dir/usbl_chip_$corner.spef
read_spef $views_dir/usbl_chip_$corner.spef

# TIMING VIEW
# The arcs start at the ports. The board's driving cell sets the slew there
# but its own delay is not in them (0.30 ns on adc_clk at the slow corner),
# and neither is the SDC's 5% derate.
write_timing_model -library_name usbl_chip_$corner $views_dir/usbl_chip_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/usbl_chip.lef
}
