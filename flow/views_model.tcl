# one corner a session: with both loaded, the fast view took the slow minimum period
set corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set_thread_count $::env(THREADS)

# The parasitics are read again after the constraints, because the port budgets ask for clock
# arrivals before the loads are set, and a later load is not seen until the next read.
set spef $::env(VIEWS_DIR)/tambourin_$corners.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set name tambourin_[dict get $cell_corner $corners]
write_timing_model -library_name $name -cell_name tambourin $::env(VIEWS_DIR)/$name.lib

# read back
read_liberty $::env(VIEWS_DIR)/$name.lib
set cell [get_lib_cells $name/tambourin]
puts "model: [get_full_name $cell], [llength [get_lib_pins -of_objects $cell]] pins"
