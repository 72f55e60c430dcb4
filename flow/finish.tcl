set build_dir $::env(BUILD_DIR)
source [file dirname [info script]]/libraries.tcl
read_corner_libraries
read_db $build_dir/7_eco.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# FILL
# Fill cells only: the kit's decap cells break rule M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build_dir/8_antenna.rpt
report_design_area

# VIEWS
# The netlist for simulation and equivalence leaves out every cell without
# logic. The one with supplies keeps the pad ring's cells for comparison
# with the layout. The database comes last, so that its presence means every
# view is written.
set core_fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set pad_fill {sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_Corner bondpad_70x70}
write_def $build_dir/8_final.def
write_verilog -remove_cells [concat $core_fill $pad_fill] $build_dir/8_final.v
write_verilog -include_pwr_gnd -remove_cells $core_fill $build_dir/8_final_power.v
write_db $build_dir/8_final.odb
