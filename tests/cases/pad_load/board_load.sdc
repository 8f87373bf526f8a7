set_load 10.0 [all_outputs]
