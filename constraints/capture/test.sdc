# capture mode: root gates open and reset synchronizers bypassed through test_mode
set_case_analysis 1 [get_ports test_mode]

# capture mode: every scan flop takes its functional input, and register clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
