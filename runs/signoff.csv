name,figure,value
musselshell,bench_frame_cycles,9898
musselshell,cell_area_um2,1.16997e+06
musselshell,core_area_um2,5.36774e+06
musselshell,die_area_um2,9.3025e+06
musselshell,excepted_endpoints,12236
musselshell,exceptions,34
musselshell,hold_slack_ns,0.058182
musselshell,max_delays_ns,49.615
musselshell,period_ns,9.615
musselshell,power_mw,11.9574
musselshell,setup_slack_ns,0.05477
musselshell,synth_cells,115578
musselshell,timed_endpoints,79836
musselshell,wire_length_um,4.28278e+06
