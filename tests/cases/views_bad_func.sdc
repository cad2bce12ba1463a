set_load 0.02 [all_outputs]
