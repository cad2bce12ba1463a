# every start point behind a register clock gate's enable must be clocked as the gate is, so that no enable
# comes from another domain; GATE_ENABLES_SELF_TEST relabels one gate's clock and expects exactly that gate to fail
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc constraints/func/tambourin.sdc
set_propagated_clock [all_clocks]

set self_test [info exists ::env(GATE_ENABLES_SELF_TEST)]
set gates 0
set starts 0
set failures 0
set failed_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_gate.u_cell [$inst getName]]} {
    continue
  }
  incr gates
  set gate_clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {$self_test && $gates == 1} {
    set gate_clocks sclk
  }
  foreach start [get_fanin -to [get_pins [$inst getName]/GATE] -startpoints_only -flat] {
    incr starts
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      puts "FAIL [$inst getName]: enable from port [get_full_name $start]"
      incr failures
      lappend failed_gates [$inst getName]
      continue
    }
    set start_clocks {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      foreach clock [get_property $pin clocks] {
        lappend start_clocks [get_name $clock]
      }
    }
    if {[lsort -unique $start_clocks] ne $gate_clocks} {
      puts "FAIL [$inst getName]: enable from [get_full_name $start] on [lsort -unique $start_clocks], gate on $gate_clocks"
      incr failures
      lappend failed_gates [$inst getName]
    }
  }
}
set failed_gates [lsort -unique $failed_gates]

if {$gates == 0 || $starts == 0} {
  puts "FAIL gate enables: $gates gates and $starts start points found"
  exit 1
}
if {$self_test} {
  if {[llength $failed_gates] == 1} {
    puts "gate enables: the relabelled gate fails as expected"
    exit 0
  }
  puts "gate enables: self-test expected one failing gate, got [llength $failed_gates]"
  exit 1
}
if {$failures} {
  exit 1
}
puts "gate enables: $starts start points behind $gates register clock gates, each on its gate's clock"
