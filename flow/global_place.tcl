source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/settings.tcl
read_constraints

set block [ord::get_db_block]

# sample domain into the floorplan's region
# The scan swap made new instances, so the group is filled here. The placer keeps every cell outside a group out
# of its region, so the logic on both sides of the registers joins them too. That includes the read multiplexer
# of the input FIFO, which leaves 157 bits to cross the region's edge in place of 1,256. The core registers that
# take the read data stay free, and the core clock carries the data east.
set sample_group [$block findGroup sample]
set sample_cells [all_registers -clock sclk -cells]
foreach cell [concat [get_fanin -to [all_registers -clock sclk -data_pins] -only_cells] \
  [get_fanout -from [all_registers -clock sclk -output_pins] -only_cells]] {
  if {[get_full_name $cell] ne "" && ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    lappend sample_cells $cell
  }
}
foreach cell $sample_cells {
  set inst [$block findInst [get_full_name $cell]]
  if {[$inst getGroup] eq "NULL"} {
    $sample_group addInst $inst
  }
}

# the clock controller too, whose root gate detailed placement puts at the sclk pin inside the region
foreach inst [$block getInsts] {
  if {[string match u_sample_clock.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $sample_group addInst $inst
  }
}
puts "sample region: [llength [$sample_group getInsts]] cells"

# first placement, before the chains exist
global_placement -density 0.70 -routability_driven

# buffer trees for the resets, scan_en and every other net over the library's fanout of 8,
# so that the settled placement and its timing see them
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design

# domain of each scan flop, traced from its clock pin back to a clock port
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input {CLK A} {
      set pin [$driver findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set root [clock_root [$pin getNet]]
        break
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

set domain_of_clock {cclk core sclk sample lclk link pclk register}
set flops [open $layout_dir/scan_flops.tsv w]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_of_clock $root]} {
    error "scan: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  puts $flops "[$inst getName]\t[dict get $domain_of_clock $root]\t[ord::dbu_to_microns $x]\t[ord::dbu_to_microns $y]"
}
close $flops

exec $::env(PYTHON) $::env(FLOW_DIR)/scan_chains.py $layout_dir/scan_flops.tsv $layout_dir/scan_chains.tsv

# stitch: scan_in, then Q to SCD along the order, then the last Q to scan_out
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set chains [open $layout_dir/scan_chains.tsv]
set previous ""
set current_chain -1
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain name
  set inst [$block findInst $name]
  if {$chain != $current_chain} {
    if {$previous ne ""} {
      set port [$block findBTerm "scan_out\[$current_chain\]"]
      release_port $port
      $port connect [output_net $previous]
    }
    set current_chain $chain
    set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  } else {
    set source_net [output_net $previous]
  }
  [$inst findITerm SCD] connect $source_net
  set previous $inst
}
close $chains
set port [$block findBTerm "scan_out\[$current_chain\]"]
release_port $port
$port connect [output_net $previous]

# The scan pins are on the east edge and most chains end far to the west of them. Each scan output gets a
# buffer fixed beside its pin, so the long run from the chain is an inner net, which repair buffers for slew.
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port [get_ports scan_out*] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $port] -buffer_name scan_port]
  set_dont_touch $buffer
  set inst [$block findInst [get_full_name $buffer]]

  # a buffer joins its driver's group, and this one stands at the east edge outside the sample region
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  $inst setOrient [dict get $rows $y]
  $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $y
  $inst setPlacementStatus FIRM

  # A chain that ends on a port register would take that port to the east edge too, so the port
  # goes back to the register's own net.
  set chain_end [[$inst findITerm A] getNet]
  foreach bterm [[[$inst findITerm X] getNet] getBTerms] {
    if {[$bterm getName] ne [get_full_name $port]} {
      $bterm disconnect
      $bterm connect $chain_end
    }
  }

  # the buffer's output net still carries the name of the register's port, which reads as a second
  # driver of that port, so it is named after its own scan port
  [[$inst findITerm X] getNet] rename "[string map {[ _ ] {}} [get_full_name $port]]_pin"
}

# settle the placement with the chains and buffer trees in, weighting the late nets
global_placement -density 0.70 -routability_driven -timing_driven -incremental

write_db $layout_dir/4_global_place.odb
write_def $layout_dir/4_global_place.def
write_verilog $layout_dir/4_global_place.v

set stage global_place
source $::env(FLOW_DIR)/timing_report.tcl
