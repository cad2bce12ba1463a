set corners {slow fast}
set modes {func shift}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/9_eco.odb
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_constraints

# plain fill only: the decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $layout_dir/reports/final_antenna.rpt

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
