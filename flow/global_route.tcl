set corners {slow fast}
set modes {func shift}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/6_cts.odb
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_constraints

# Metal2 carries most pin access, so it keeps the least of its capacity for the global router. The upper
# layers stay near their full capacity to take the long north-south and east-west runs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $layout_dir/reports/global_route_congestion.rpt -verbose
set stage global_route_before_repair
set parasitics global_routing
source $::env(FLOW_DIR)/timing_report.tcl

# repair on the routed estimate
global_route -start_incremental
repair_design -cap_margin 15
repair_timing -setup -setup_margin 0.4 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/global_route_congestion.rpt

# diodes on the global routes; the router mends what is left with bridges
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose

write_db $layout_dir/7_global_route.odb
write_guides $layout_dir/7_global_route.guide

set stage global_route
source $::env(FLOW_DIR)/timing_report.tcl
