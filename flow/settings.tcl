set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# wire values correlated for the kit by the open flow's platform
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# vias at the kit's resistance per cut, as sign-off extracts them; the platform gives a tenth of it, and the
# core's long read-data paths then read 0.55 ns better in the flow than at sign-off
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}

proc read_constraints {} {
  if {![info exists ::modes]} {
    foreach sdc [split $::env(SDC_FILES)] {
      read_sdc $sdc
    }
    return
  }

  foreach sdc [split $::env(SDC_FILES)] {
    read_sdc -mode func $sdc
  }

  # The test modes join once the tree is built, because their port budgets follow the tree. Their scenes
  # (shift_slow, capture_fast and so on) stand beside the functional slow and fast, and their constraints hold
  # scan_en and test_mode by case analysis, as sign-off does. The repair stages time func and shift; capture
  # is timed only where a stage lists it, so that the base layout is repaired as before.
  set test_modes [lsearch -all -inline -not -exact $::modes func]
  if {![llength $test_modes] || ![info exists ::clock_tree_built]} {
    return
  }
  foreach mode $test_modes {
    if {"${mode}_[lindex $::corners 0]" ni [lmap scene [sta::scenes] {$scene name}]} {
      set_mode $mode
      foreach corner $::corners {
        set libraries [list sg13g2_stdcell_[dict get $::cell_corner $corner]]
        foreach master $::macro_masters {
          lappend libraries ${master}_[dict get $::macro_corner $corner]
        }
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
      }
    }
    foreach sdc [split $::env([string toupper $mode]_SDC_FILES)] {
      read_sdc -mode $mode $sdc
    }
  }
  set_mode func
}

# Extracted parasitics are read with capacitance scaled per corner, 1.12 at slow and 0.88 at fast, as sign-off
# reads them. Unscaled, the dispatcher's read-data paths read 0.55 ns better in the flow than at sign-off.
proc read_corner_parasitics {spef} {
  set scale {slow 1.12 fast 0.88}
  foreach corner $::corners {
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    set done 0
    while {[gets $in line] >= 0} {
      if {!$done && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "$spef: capacitance unit $line"
        }
        set line "*C_UNIT [dict get $scale $corner] PF"
        set done 1
      }
      puts $out $line
    }
    close $in
    close $out
    foreach scene [sta::scenes] {
      set name [$scene name]
      if {$name eq $corner || [string match *_$corner $name]} {
        read_spef -corner $name $scaled
      }
    }
  }
}
