set corners {slow fast}
set modes {func shift}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/8_detail_route.odb
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_constraints

# timing on the extracted routes
read_corner_parasitics $layout_dir/8_detail_route.spef
set stage detail_route
set parasitics extracted
source $::env(FLOW_DIR)/timing_report.tcl

# repair of what the routes left, then the changed nets are routed again
# Setup is repaired to 0.15 ns: the dispatcher's read-data nets read 0.8 ns slower after detailed routing than
# at global route. Hold is repaired to 0.1 ns again, as at the tree stage, because the SRAM data and mask inputs
# lose up to 40 ps of hold between the placement estimate and the routed extraction.
if {[sta::worst_slack -max] < 0.15 || [sta::worst_slack -min] < 0.1} {
  global_route -start_incremental
  repair_design -cap_margin 15
  repair_timing -setup -setup_margin 0.15 -skip_pin_swap
  repair_timing -hold -hold_margin 0.1 -skip_pin_swap
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/reports/eco_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  check_antennas -report_file $layout_dir/reports/eco_antenna.rpt
}

write_db $layout_dir/9_eco.odb
