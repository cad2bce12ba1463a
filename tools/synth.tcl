# gatesyn tools/synth.tcl OUT [NAME=VALUE ...], from the project root
set out [lindex $argv 0]
set parameters [lrange $argv 1 end]

# an ECO synthesizes a patched copy of the sources, named by RTL_DIR
set rtl_dir rtl
if {[info exists env(RTL_DIR)] && $env(RTL_DIR) ne ""} {
    set rtl_dir $env(RTL_DIR)
}

set stdcell $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# slow corner, standard cells first since the first library sets the units
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# wire estimate from the technology, not the library's wire load model
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

set_thread_count 4
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2}

# registers keep their names and polarity, and none is merged or dropped as constant, so that
# the sign-off comparison with the RTL can pair every register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# register enables become clock gates of the kit's cell with a test enable; synthesis ties the
# test enable low, and the scan swap in layout joins it to scan_en
set_clock_gating -cells sg13g2_slgcp_1

set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top tambourin {*}$options [lsort [glob $rtl_dir/*.sv]]
read_sdc -read_dir /opt/signoff -read_dir constraints/func constraints/synth/tambourin.sdc

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -group_count 20 > $out/paths.txt
file delete -force $out/slack.txt
foreach clock {cclk sclk lclk pclk} {
    report_checks -to [all_registers -clock $clock -data_pins] -format end >> $out/slack.txt
}
write_netlist $out/tambourin.v
