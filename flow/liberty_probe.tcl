# Worst setup and hold of the final layout at one corner, timed with the standard cells' Liberty from a chosen
# folder: the kit's (the flow's own) or the open flow platform's copy, which sign-off reads by default. It measures
# what the characterization revision moves (runs/extraction.rst) and is no stage of the flow.
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(PROBE_CORNER)]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $::env(PROBE_CORNER)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(PROBE_LIB_DIR)/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
puts "liberty: $::env(PROBE_LIB_DIR)/sg13g2_stdcell_$corner.lib"
puts [format "worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -format end -digits 3 -group_path_count 3
