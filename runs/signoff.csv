name,figure,value
musselshell,bench_frame_cycles,9898
musselshell,cell_area_um2,1.25815e+06
musselshell,core_area_um2,5.26249e+06
musselshell,die_area_um2,9.3025e+06
musselshell,excepted_endpoints,12340
musselshell,exceptions,34
musselshell,hold_slack_ns,-0.284629
musselshell,max_delays_ns,49.615
musselshell,period_ns,9.615
musselshell,power_mw,20.925
musselshell,setup_slack_ns,-2.73366
musselshell,synth_cells,115823
musselshell,timed_endpoints,79814
musselshell,wire_length_um,4.6629e+06
