source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb
source $::env(FLOW_DIR)/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# the twins have two more pins, so the database cannot swap masters in place
proc replace_with_twin {block inst twin scan_enable} {
  set name [$inst getName]
  set new [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $new rename $name
  [$new findITerm SCE] connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    replace_with_twin $block $inst [$db findMaster [dict get $scan_twin $master]] $scan_enable
    incr swapped
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    lappend plain [$inst getName]
  }
}
puts "scan: $swapped flops swapped"
if {[llength $plain] > 0} {
  error "scan: [llength $plain] registers have no scan twin, first [lindex $plain 0]"
}

# Clock gates that synthesis made from register enables open in shift, so that every flop shifts:
# their test enable, which synthesis ties low, joins scan_en. The four root gates keep test_mode.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_gate.u_cell [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
puts "scan: $joined clock gates opened by scan_en"

write_db $layout_dir/2_scan_swap.odb
write_def $layout_dir/2_scan_swap.def
