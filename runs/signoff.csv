name,figure,value
usbl_chip,bench_sweep_cycles,20141
usbl_chip,cell_area_um2,888787
usbl_chip,core_area_um2,4.12045e+06
usbl_chip,die_area_um2,7.6176e+06
usbl_chip,excepted_endpoints,47540
usbl_chip,exceptions,29
usbl_chip,hold_slack_ns,0.09644
usbl_chip,max_delays_ns,8.5
usbl_chip,period_ns,8.51
usbl_chip,power_mw,25.0731
usbl_chip,setup_slack_ns,0.713592
usbl_chip,synth_cells,38132
usbl_chip,timed_endpoints,83743
usbl_chip,wire_length_um,3.88201e+06
usbl_chip-eco1,bench_sweep_cycles,20141
usbl_chip-eco1,cell_area_um2,889032
usbl_chip-eco1,core_area_um2,4.12045e+06
usbl_chip-eco1,die_area_um2,7.6176e+06
usbl_chip-eco1,excepted_endpoints,47546
usbl_chip-eco1,exceptions,29
usbl_chip-eco1,hold_slack_ns,0.1004
usbl_chip-eco1,max_delays_ns,8.5
usbl_chip-eco1,period_ns,8.51
usbl_chip-eco1,power_mw,25.0808
usbl_chip-eco1,setup_slack_ns,0.713452
usbl_chip-eco1,synth_cells,38312
usbl_chip-eco1,timed_endpoints,83754
usbl_chip-eco1,wire_length_um,3.88562e+06
usbl_chip-eco2,bench_sweep_cycles,20141
usbl_chip-eco2,cell_area_um2,891598
usbl_chip-eco2,core_area_um2,4.12045e+06
usbl_chip-eco2,die_area_um2,7.6176e+06
usbl_chip-eco2,excepted_endpoints,47590
usbl_chip-eco2,exceptions,29
usbl_chip-eco2,hold_slack_ns,0.039304
usbl_chip-eco2,max_delays_ns,8.5
usbl_chip-eco2,period_ns,8.51
usbl_chip-eco2,power_mw,24.7133
usbl_chip-eco2,setup_slack_ns,0.591268
usbl_chip-eco2,synth_cells,38444
usbl_chip-eco2,timed_endpoints,83799
usbl_chip-eco2,wire_length_um,3.93528e+06
usbl_chip_130,bench_sweep_cycles,20123
usbl_chip_130,cell_area_um2,893367
usbl_chip_130,core_area_um2,4.12045e+06
usbl_chip_130,die_area_um2,7.6176e+06
usbl_chip_130,excepted_endpoints,47546
usbl_chip_130,exceptions,29
usbl_chip_130,hold_slack_ns,0.100001
usbl_chip_130,max_delays_ns,7.69
usbl_chip_130,period_ns,7.69
usbl_chip_130,power_mw,27.9714
usbl_chip_130,setup_slack_ns,0.369164
usbl_chip_130,synth_cells,38569
usbl_chip_130,timed_endpoints,83757
usbl_chip_130,wire_length_um,3.807e+06
usbl_chip_130-spares,bench_sweep_cycles,20123
usbl_chip_130-spares,cell_area_um2,914218
usbl_chip_130-spares,core_area_um2,4.12045e+06
usbl_chip_130-spares,die_area_um2,7.6176e+06
usbl_chip_130-spares,excepted_endpoints,47742
usbl_chip_130-spares,exceptions,29
usbl_chip_130-spares,hold_slack_ns,0.097544
usbl_chip_130-spares,max_delays_ns,7.69
usbl_chip_130-spares,period_ns,7.69
usbl_chip_130-spares,power_mw,28.9565
usbl_chip_130-spares,setup_slack_ns,0.452019
usbl_chip_130-spares,synth_cells,38569
usbl_chip_130-spares,timed_endpoints,84218
usbl_chip_130-spares,wire_length_um,3.8474e+06
usbl_chip_130-spares-eco1,bench_sweep_cycles,20123
usbl_chip_130-spares-eco1,cell_area_um2,914169
usbl_chip_130-spares-eco1,core_area_um2,4.12045e+06
usbl_chip_130-spares-eco1,die_area_um2,7.6176e+06
usbl_chip_130-spares-eco1,excepted_endpoints,47790
usbl_chip_130-spares-eco1,exceptions,29
usbl_chip_130-spares-eco1,hold_slack_ns,0.098613
usbl_chip_130-spares-eco1,max_delays_ns,7.69
usbl_chip_130-spares-eco1,period_ns,7.69
usbl_chip_130-spares-eco1,power_mw,28.8138
usbl_chip_130-spares-eco1,setup_slack_ns,0.481548
usbl_chip_130-spares-eco1,synth_cells,38788
usbl_chip_130-spares-eco1,timed_endpoints,84245
usbl_chip_130-spares-eco1,wire_length_um,4.02448e+06
