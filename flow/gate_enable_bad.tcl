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
set moved_pin $gate_pin

# With GATE_ENABLE_BAD_AT=logic, the first input of the first logic cell behind the enable is moved instead,
# so that the foreign register joins the gate's own start points in one cone.
if {$::env(GATE_ENABLE_BAD_AT) eq "logic"} {
  set net $enable_net
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      puts "FAIL gate enable bad case: no logic cell behind [$gate getName]/GATE"
      exit 1
    }
    set input_names {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend input_names [[$iterm getMTerm] getName]
      }
    }
    set first_input [$driver findITerm [lindex [lsort $input_names] 0]]
    if {[llength $input_names] > 1} {
      set moved_pin $first_input
      break
    }
    set net [$first_input getNet]
  }
}

set old_net [$moved_pin getNet]
$moved_pin disconnect
$moved_pin connect $source_net
puts "gate enable bad case: [[$moved_pin getInst] getName]/[[$moved_pin getMTerm] getName] of [$gate getName]\
  moved from [$old_net getName] to [$source_net getName] ([$source getName]/Q on sclk)"

write_def $::env(BAD_DIR)/final.def
