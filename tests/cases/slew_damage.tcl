# slew limit of 0.3 ns, which many routed nets exceed at ss
set_max_transition 0.3 [current_design]
