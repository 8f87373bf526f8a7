name,figure,value
musselshell,bench_frame_cycles,9898
musselshell,cell_area_um2,1.2615e+06
musselshell,core_area_um2,5.26249e+06
musselshell,die_area_um2,9.3025e+06
musselshell,excepted_endpoints,12372
musselshell,exceptions,34
musselshell,hold_slack_ns,-0.309115
musselshell,max_delays_ns,49.615
musselshell,period_ns,9.615
musselshell,setup_slack_ns,-1.75465
musselshell,synth_cells,115489
musselshell,timed_endpoints,79806
musselshell,wire_length_um,4.5462e+06
