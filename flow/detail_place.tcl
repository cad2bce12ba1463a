source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/4_spares.odb
source $::env(FLOW_DIR)/settings.tcl
read_constraints
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# root clock gates at their clock pins
# Placement and the tree builder pull each gate to the middle of the registers it clocks, up to 3.7 mm from
# its pin. The gate goes to the core edge facing its pin, and is held there once legalized.
set root_gates {}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {gate pin} {
  u_core_clock.u_gate.u_cell cclk
  u_sample_clock.u_gate.u_cell sclk
  u_link_clock.u_gate.u_cell lclk
  u_register_clock.u_gate.u_cell pclk
} {
  set inst [$block findInst $gate]
  set pin_box [[$block findBTerm $pin] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend root_gates $inst
}
detailed_placement
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}

# electrical repair again, for the chain nets
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
detailed_placement

# Logic cones and pin order stay as synthesized, so that the equivalence check of the placed netlist
# stays quick. Rebuilt cones bought the core clock 0.24 ns that it does not need.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# The sample region is removed once placement is legal. Clock tree buffers join no group, and with the region in
# place they were legalized outside it, which doubled the sample tree's wire.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

write_db $layout_dir/5_detail_place.odb
write_def $layout_dir/5_detail_place.def

set stage detail_place
source $::env(FLOW_DIR)/timing_report.tcl

# routability probe, not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/reports/detail_place_congestion.rpt
