set corners slow
source $::env(FLOW_DIR)/libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
set measured_dir [expr {[info exists ::env(INSERTION_LAYOUT)] ? $::env(INSERTION_LAYOUT) : $layout_dir}]
read_db $measured_dir/final.odb
set ::clock_tree_built 1
foreach sdc [split $::env(INSERTION_SDC)] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $measured_dir/views/tambourin_slow.spef

set clock_name [expr {[info exists ::env(INSERTION_CLOCK)] ? $::env(INSERTION_CLOCK) : "cclk"}]
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# register and macro clock pins, clock gates left out, as the clock check takes them
set sinks {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
  if {$clock_name ni [lmap each [get_property $pin clocks] {get_name $each}]} {
    continue
  }
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {[llength $outputs] == 1 && [get_property $outputs is_clock]} {
    continue
  }
  lappend sinks [list [get_property $pin arrival_max_rise] $pin]
}
if {![llength $sinks]} {
  error "clock insertion: $clock_name reaches no register"
}
set sinks [lsort -real -index 0 $sinks]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {pin} {
  centre [[sta::sta_to_db_pin $pin] getInst]
}

proc port_place {port} {
  centre [$::block findBTerm [get_full_name $port]]
}

proc routed_length {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return 0.0
  }
  expr {[$wire getLength] / $::microns}
}

# Walk from a sink back to the clock port. Each hop is the driving cell (or the port), its input arrival,
# its output arrival, and the net it drives up to the next hop.
proc trace {sink} {
  global clock_name
  set hops {}
  set pin $sink
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_ports -of_objects $net]
      set hop [dict create name [get_full_name $port] master port input 0.0 output 0.0]
    } else {
      set cell [get_cells -of_objects $driver]
      set input {}
      foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {$clock_name in [lmap each [get_property $candidate clocks] {get_name $each}]} {
          set input $candidate
          break
        }
      }
      if {$input eq ""} {
        error "clock insertion: no clock input on [get_full_name $cell]"
      }
      set hop [dict create name [get_full_name $cell] master [get_property $cell ref_name] \
        input [get_property $input arrival_max_rise] output [get_property $driver arrival_max_rise]]
    }
    set from [expr {[llength $driver] ? [pin_place $driver] : [port_place $port]}]
    set to [pin_place $pin]
    dict set hop load [get_property $pin arrival_max_rise]
    dict set hop fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
    dict set hop wire [routed_length $net]
    dict set hop reach [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::microns}]
    set hops [linsert $hops 0 $hop]
    if {![llength $driver]} {
      return $hops
    }
    set pin $input
  }
}

proc value {totals stage key} {
  expr {[dict exists $totals $stage $key] ? [dict get $totals $stage $key] : 0}
}

proc report_leaf {out label sink} {
  set hops [trace [lindex $sink 1]]
  puts $out [format "%s leaf %s: arrival %.3f ns, %d cells from the port" $label \
    [get_full_name [lindex $sink 1]] [lindex $sink 0] [expr {[llength $hops] - 1}]]
  puts $out [format "  %-13s %-16s %8s %8s %8s %8s %7s %s" stage cell arrival cell_ns wire_ns wire_um fanout name]
  set stage port
  set last [expr {[llength $hops] - 1}]
  set totals {}
  for {set index 0} {$index <= $last} {incr index} {
    set hop [lindex $hops $index]
    set name [dict get $hop name]
    set master [dict get $hop master]
    if {[string match *u_gate.u_cell $name]} {
      set stage root_gate
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set stage register_gate
    } elseif {$index == $last} {
      set stage leaf
    } elseif {$stage in {root_gate} || ($stage eq "port" && $index > 1)} {
      set stage trunk
    } elseif {$stage eq "register_gate"} {
      set stage leaf
    }
    set cell_delay [expr {[dict get $hop output] - [dict get $hop input]}]
    set wire_delay [expr {[dict get $hop load] - [dict get $hop output]}]
    puts $out [format "  %-13s %-16s %8.3f %8.3f %8.3f %8.1f %7d %s" $stage $master \
      [dict get $hop input] $cell_delay $wire_delay [dict get $hop wire] [dict get $hop fanout] $name]
    set wire_stage [expr {$index == $last ? "last_wire" : $stage}]
    foreach {key value} [list cells 1 cell_ns $cell_delay] {
      dict set totals $stage $key [expr {[value $totals $stage $key] + $value}]
    }
    foreach {key value} [list wire_ns $wire_delay wire_um [dict get $hop wire] reach_um [dict get $hop reach]] {
      dict set totals $wire_stage $key [expr {[value $totals $wire_stage $key] + $value}]
    }
  }
  puts $out [format "  %-13s %5s %8s %8s %8s %9s %9s" stage cells cell_ns wire_ns total_ns wire_um reach_um]
  foreach stage {port root_gate trunk register_gate leaf last_wire} {
    set cells [value $totals $stage cells]
    if {$stage eq "port"} {
      incr cells -1
    }
    set cell_delay [value $totals $stage cell_ns]
    set wire_delay [value $totals $stage wire_ns]
    puts $out [format "  %-13s %5d %8.3f %8.3f %8.3f %9.1f %9.1f" $stage $cells $cell_delay $wire_delay \
      [expr {$cell_delay + $wire_delay}] [value $totals $stage wire_um] [value $totals $stage reach_um]]
  }
  puts $out ""
}

# branch of a sink: behind a register clock gate, behind the root gate alone, or on the free-running clock
proc branch_of {pin} {
  global branch_memo
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    return free
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[info exists branch_memo($name)]} {
    return $branch_memo($name)
  }
  if {[string match *u_gate.u_cell $name]} {
    set branch root_gate
  } elseif {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    set branch register_gate
  } else {
    set branch [branch_of [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
  }
  set branch_memo($name) $branch
}

file mkdir $layout_dir/reports
set out [open $layout_dir/reports/clock_insertion.txt w]
puts $out [format "%s at slow: %d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $clock_name [llength $sinks] \
  [lindex $sinks 0 0] [lindex $sinks end 0] \
  [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]]
puts $out [format "%-14s %6s %8s %8s %8s" branch sinks min_ns mean_ns max_ns]
set branches {}
foreach sink $sinks {
  dict lappend branches [branch_of [lindex $sink 1]] $sink
}
foreach branch {free root_gate register_gate} {
  if {![dict exists $branches $branch]} {
    continue
  }
  set members [dict get $branches $branch]
  set arrivals [lmap sink $members {lindex $sink 0}]
  puts $out [format "%-14s %6d %8.3f %8.3f %8.3f" $branch [llength $members] [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}
puts $out ""
report_leaf $out slowest [lindex $sinks end]
report_leaf $out median [lindex $sinks [expr {[llength $sinks] / 2}]]
foreach branch {free root_gate register_gate} {
  if {[dict exists $branches $branch] && [lindex $sinks end] ne [lindex [dict get $branches $branch] end]} {
    report_leaf $out "slowest $branch" [lindex [dict get $branches $branch] end]
  }
}
close $out
