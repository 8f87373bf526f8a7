set_load 10.5 [all_outputs]
