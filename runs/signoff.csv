name,figure,value
musselshell,bench_frame_cycles,9898
musselshell,cell_area_um2,1.20091e+06
musselshell,core_area_um2,5.36774e+06
musselshell,die_area_um2,9.3025e+06
musselshell,excepted_endpoints,12276
musselshell,exceptions,34
musselshell,hold_slack_ns,0.078964
musselshell,max_delays_ns,49.615
musselshell,period_ns,9.615
musselshell,power_mw,14.332
musselshell,setup_slack_ns,0.03704
musselshell,synth_cells,116134
musselshell,timed_endpoints,79856
musselshell,wire_length_um,4.3773e+06
