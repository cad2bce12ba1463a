set corners slow
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/final.odb

# the port budgets pick their reference register from the extracted tree
set spef $::env(VIEWS_DIR)/tambourin_slow.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE)/tambourin.sdc
write_sdc $::env(VIEWS_DIR)/tambourin_$::env(VIEW_MODE).sdc
