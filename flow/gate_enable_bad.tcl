# The bad case moves one core register clock gate's enable onto a sample domain register, so that the enable
# crosses from sclk into cclk, and writes the layout as DEF for sign-off's crossings check. Only connections
# change: the old enable keeps its wires, and the new load gets none.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc constraints/func/tambourin.sdc

proc pin_clocks {pin} {
  set pin [string map {[ \\[ ] \\]} $pin]
  lsort -unique [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
}

set block [ord::get_db_block]

# source register
set source [$block findInst {u_sample_domain.u_oscillator.accumulator[0]$_DFFE_PP_}]
if {$source eq "" || [pin_clocks [$source getName]/CLK] ne "sclk"} {
  puts "FAIL gate enable bad case: no sample domain register to drive the enable"
  exit 1
}
set source_net [[$source findITerm Q] getNet]

# first core gate by name whose enable has other loads
set gate_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match *u_gate.u_cell [$inst getName]]} {
    lappend gate_names [$inst getName]
  }
}
set gate ""
foreach name [lsort -dictionary $gate_names] {
  if {[pin_clocks $name/CLK] ne "cclk"} {
    continue
  }
  set enable_net [[[$block findInst $name] findITerm GATE] getNet]
  if {[llength [$enable_net getITerms]] > 2} {
    set gate [$block findInst $name]
    break
  }
}
if {$gate eq ""} {
  puts "FAIL gate enable bad case: no core register clock gate found"
  exit 1
}

# rewire the enable
set gate_pin [$gate findITerm GATE]
$gate_pin disconnect
$gate_pin connect $source_net
puts "gate enable bad case: [$gate getName]/GATE moved from [$enable_net getName] to [$source_net getName]\
  ([$source getName]/Q on sclk)"

write_def $::env(BAD_DIR)/final.def
