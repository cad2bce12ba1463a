set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_BASE_DB)
source $::env(FLOW_DIR)/settings.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_LAYOUT)
file mkdir $eco_dir/reports

# every cell and its place, to compare after routing
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $places]
}
set places_before [cell_places $block]

# edits of the patch, recorded net by net
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

proc pin {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $pin on $name"
  }
  return $iterm
}

proc driver_net {name pin} {
  set net [[pin $name $pin] getNet]
  if {$net eq "NULL"} {
    error "metal eco: $name/$pin drives no net"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "metal eco: no port $name"
  }
  return [$bterm getNet]
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc move_pin {name pin_name net} {
  set iterm [pin $name $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

proc disconnect_pin {name pin_name} {
  set iterm [pin $name $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
}

# the spares keep dont_touch once they are used
proc hold_spares {} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      $inst setDoNotTouch 1
    }
  }
}

global_route -start_incremental
source $::env(ECO_EDITS)
hold_spares

# only the touched nets lose their wires
set rerouted [open $eco_dir/reports/nets_rerouted.txt w]
dict for {name net} $touched {
  puts $rerouted $name
  if {[$net getSigType] in {POWER GROUND}} {
    error "metal eco: supply net $name is touched"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $rerouted
puts "metal eco: [dict size $touched] nets touched"
global_route -end_incremental -verbose

detailed_route -output_drc $eco_dir/reports/eco_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Antenna violations are routed again, up to three times. No diode is inserted, because the base
# layers are frozen.
for {set round 1} {$round <= 3} {incr round} {
  set report $eco_dir/reports/eco_antenna_$round.rpt
  check_antennas -report_file $report
  set violating {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend violating $name
    }
  }
  close $in
  puts "metal eco: antenna round $round, [llength $violating] nets"
  if {![llength $violating]} {
    break
  }
  global_route -start_incremental
  foreach name [lsort -unique $violating] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/reports/eco_drc_$round.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}
check_antennas -report_file $eco_dir/reports/eco_antenna.rpt

# Fill again. The patch moves and removes no cell, so no gap opens and nothing may be added: the check
# below fails the stage if any filler cell was.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# no cell added, removed or moved
if {[cell_places $block] ne $places_before} {
  error "metal eco: the cells or their places changed"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
