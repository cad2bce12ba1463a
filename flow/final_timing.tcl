set corners {slow fast}
set modes {func shift}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/final.odb
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_constraints

read_corner_parasitics $layout_dir/final.spef
report_clock_skew
set stage final
set parasitics extracted
source $::env(FLOW_DIR)/timing_report.tcl
