set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# wire values correlated for the kit by the open flow's platform
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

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

  # The shift mode joins once the tree is built, because its port budgets follow the tree. Its scenes
  # (shift_slow, shift_fast) stand beside the functional slow and fast, and its constraints hold scan_en and
  # test_mode by case analysis, as sign-off does.
  if {"shift" ni $::modes || ![info exists ::clock_tree_built]} {
    return
  }
  if {"shift_[lindex $::corners 0]" ni [lmap scene [sta::scenes] {$scene name}]} {
    set_mode shift
    foreach corner $::corners {
      set libraries [list sg13g2_stdcell_[dict get $::cell_corner $corner]]
      foreach master $::macro_masters {
        lappend libraries ${master}_[dict get $::macro_corner $corner]
      }
      define_scene shift_$corner -mode shift -liberty $libraries
    }
  }
  foreach sdc [split $::env(SHIFT_SDC_FILES)] {
    read_sdc -mode shift $sdc
  }
  set_mode func
}
