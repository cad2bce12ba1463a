source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design tambourin

lassign [exec $::env(PYTHON) $::env(FLOW_DIR)/outline.py] die_width die_height core_left core_bottom core_right core_top
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cells' own grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

source $::env(FLOW_DIR)/settings.tcl
read_constraints

# synthesis buffers were chosen without places, so the placement stages buffer afresh
remove_buffers

# revision straps keep both tie cells and their nets, which tie repair would otherwise replace
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_register_file.u_revision_bit*.u_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# design query for the floorplan plan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set query [open $layout_dir/design.tsv w]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $query "$name\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $query "macro\t[$inst getName]\t[$master getName]\t[expr {[$master getWidth] / double($dbu)}]\t[expr {[$master getHeight] / double($dbu)}]"
  }
}
foreach bterm [$block getBTerms] {
  puts $query "port\t[$bterm getName]\t[$bterm getIoType]"
}

# sample domain area, its registers and the logic that feeds them
set sample_area 0.0
foreach cell [all_registers -clock sclk -cells] {
  set sample_area [expr {$sample_area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
foreach cell [get_fanin -to [all_registers -clock sclk -data_pins] -only_cells] {
  if {[get_full_name $cell] ne "" && ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    set sample_area [expr {$sample_area + [get_property [get_lib_cells -of_objects $cell] area]}]
  }
}
puts $query "domain\tsample\t$sample_area"
close $query

exec $::env(PYTHON) $::env(FLOW_DIR)/floorplan_plan.py $layout_dir/design.tsv $layout_dir/floorplan_plan.tcl
source $layout_dir/floorplan_plan.tcl

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
