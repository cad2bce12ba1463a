source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/final.odb

# fill and antenna diodes are kept, as their kit netlists have supply pins too
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/tambourin_pg.v

# supply pins on supply nets
set block [ord::get_db_block]
set classes {}
set open {}
foreach inst [$block getInsts] {
  dict incr classes [[$inst getMaster] getType]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "pg netlist: [llength [$block getInsts]] instances by master class: $classes"
if {[llength $open]} {
  error "[llength $open] supply pins off their supply net, for example [lrange $open 0 4]"
}
