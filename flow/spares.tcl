source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/4_global_place.odb
source $::env(FLOW_DIR)/settings.tcl

# SPARE_STAGE=0 passes the placement on without spares, only to measure what the spares change (runs/eco.rst)
if {[info exists ::env(SPARE_STAGE)] && $::env(SPARE_STAGE) == 0} {
  puts "spares: none placed (SPARE_STAGE=0)"
  write_db $::env(LAYOUT_DIR)/4_spares.odb
  exit
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# places the planner must avoid: macros with their halo, and the lane under the beam pins
set halo [ord::microns_to_dbu 20]
set sites [open $layout_dir/spare_sites.tsv w]
puts $sites "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $sites "blockage [microns [expr {[$box xMin] - $halo}]] [microns [expr {[$box yMin] - $halo}]]\
      [microns [expr {[$box xMax] + $halo}]] [microns [expr {[$box yMax] + $halo}]]"
  }
}

# The beam pins stand on the north edge above the sample region, and their wires drop to the input registers
# within about 40 um of the core edge. That strip stays clear of spares over the pins' span and 10 um beyond.
set lane_left [$core xMax]
set lane_right [$core xMin]
foreach bterm [$block getBTerms] {
  if {[string match beam_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set lane_left [expr {min($lane_left, [$box xMin])}]
    set lane_right [expr {max($lane_right, [$box xMax])}]
  }
}
set margin [ord::microns_to_dbu 10]
puts $sites "lane [microns [expr {$lane_left - $margin}]] [microns [expr {[$core yMax] - [ord::microns_to_dbu 45]}]]\
  [microns [expr {$lane_right + $margin}]] [microns [$core yMax]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $sites "region [$region getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}
close $sites

exec $::env(PYTHON) $::env(FLOW_DIR)/spare_plan.py $layout_dir/spare_sites.tsv $layout_dir/scan_flops.tsv \
  $layout_dir/spare_plan.tcl >@ stdout
source $layout_dir/spare_plan.tcl

# cluster contents
# Each cluster holds one of every kind that a fix needs. Those over the control logic hold gates only.
set full_kinds {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1
  inv1 sg13g2_inv_1 inv4 sg13g2_inv_4 buf1 sg13g2_buf_1 buf4 sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
  flop sg13g2_dfrbpq_1
}
set gate_kinds {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1
  inv1 sg13g2_inv_1 buf1 sg13g2_buf_1
}

proc legal_x {x} {
  global core site_width
  return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
}
proc legal_y {y} {
  global core row_height
  set row [expr {max(0, min(($y - [$core yMin]) / $row_height, ([$core yMax] - [$core yMin]) / $row_height - 1))}]
  return [expr {[$core yMin] + $row * $row_height}]
}
proc place_cell {inst x y status} {
  global row_orient
  set y [legal_y $y]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation [legal_x $x] $y
  $inst setPlacementStatus $status
}

set table [open $layout_dir/reports/spares.tsv w]
puts $table "name\tcell\tx_um\ty_um\tregion\tcluster"
set spare_count 0
set spare_area 0
foreach cluster $spare_clusters {
  lassign $cluster name x_um y_um kind region source group
  set kinds [expr {$kind eq "full" ? $full_kinds : $gate_kinds}]

  # cells in three rows around the cluster point; detailed placement legalizes them
  set cells {}
  set inputs {}
  foreach {short master_name} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$short]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  # every input held low, eight pins to a tie cell
  set tie_count [expr {([llength $inputs] + 7) / 8}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set tie_inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${name}_tie$tie]
    set tie_net [odb::dbNet_create $block spare_${name}_low$tie]
    [$tie_inst findITerm L_LO] connect $tie_net
    foreach iterm [lrange $inputs [expr {$tie * 8}] [expr {$tie * 8 + 7}]] {
      $iterm connect $tie_net
    }
    $tie_net setDoNotTouch 1
    lappend cells $tie_inst
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + $site_width * 4}]
  set left [expr {[ord::microns_to_dbu $x_um] - $row_width / 2}]
  set bottom [expr {[ord::microns_to_dbu $y_um] - $row_height}]
  set offset 0
  set row 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {$offset + [$master getWidth] > $row_width} {
      incr row
      set offset 0
    }
    place_cell $inst [expr {$left + $offset}] [expr {$bottom + $row * $row_height}] PLACED
    incr offset [$master getWidth]
    if {[$master getName] ne "sg13g2_dfrbpq_1"} {
      $inst setDoNotTouch 1
    }
    if {$group ne ""} {
      [$block findGroup $group] addInst $inst
    }
    lassign [$inst getLocation] x y
    puts $table "[$inst getName]\t[$master getName]\t[microns $x]\t[microns $y]\t$region\t$name"
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }
}
close $table
puts "spares: $spare_count cells, [format %.1f [expr {$spare_area / pow([$block getDbUnitsPerMicron], 2)}]] um2"

# revision straps: each pair side by side at the read logic that takes its bit
# The used cell keeps its place from global placement, its partner goes beside it, and both are held.
set straps [open $layout_dir/reports/straps.tsv w]
puts $straps "bit\tvalue\tnet\thigh\tlow\tx_um\ty_um"
set strap_spans {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst u_register_file.u_revision_bit$bit.u_high]
  set low [$block findInst u_register_file.u_revision_bit$bit.u_low]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision strap $bit: tie cells missing"
  }
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  set high_loads [expr {$high_net eq "NULL" ? 0 : [llength [$high_net getITerms]] - 1}]
  set low_loads [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]] - 1}]
  if {($high_loads > 0) == ($low_loads > 0)} {
    error "revision strap $bit: $high_loads loads on the high cell and $low_loads on the low cell"
  }
  set used [expr {$high_loads > 0 ? $high : $low}]
  set net [expr {$high_loads > 0 ? $high_net : $low_net}]
  lassign [$used getLocation] x y
  set x [legal_x $x]
  set y [legal_y $y]

  # a pair that would overlap one placed before moves east past it
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $strap_spans {
      lassign $span span_y span_left span_right
      if {$span_y == $y && $x < $span_right && $x + $width > $span_left} {
        set x $span_right
        set moved 1
      }
    }
  }
  lappend strap_spans [list $y $x [expr {$x + $width}]]

  foreach inst [list $high $low] {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    place_cell $inst $x $y FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  foreach strap_net [list $high_net $low_net] {
    if {$strap_net ne "NULL"} {
      $strap_net setDoNotTouch 1
    }
  }
  lassign [$high getLocation] x y
  puts $straps "$bit\t[expr {$high_loads > 0}]\t[$net getName]\t[$high getName]\t[$low getName]\t[microns $x]\t[microns $y]"
}
close $straps

write_db $layout_dir/4_spares.odb
