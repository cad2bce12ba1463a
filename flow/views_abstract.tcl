source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/final.odb

set lef_file $::env(VIEWS_DIR)/tambourin.lef
write_abstract_lef $lef_file

# TopMetal1 holds only the grid stripes, which are the supply pins. The writer also blocks the whole
# span between them and leaves the stripes' via caps (0.41 um past each pin end) as obstructions, so
# the caps are joined to their pins and the TopMetal1 obstruction is taken out.
set file [open $lef_file]
set lines [split [string trimright [read $file] \n] \n]
close $file

set owner ""
set layer ""
set kept {}
set caps {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set owner $name
  } elseif {[regexp {^  OBS} $line]} {
    set owner OBS
  } elseif {[regexp {^\s+LAYER (\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s+END} $line]} {
    set layer ""
  }
  if {$owner eq "OBS" && $layer eq "TopMetal1"} {
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
      lappend caps [list $x1 $y1 $x2 $y2]
    }
    continue
  }
  lappend kept $line
}

set joined 0
set output {}
set owner ""
set layer ""
foreach line $kept {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set owner $name
  } elseif {[regexp {^\s+LAYER (\S+)} $line -> name]} {
    set layer $name
  }
  if {$owner in {VDD VSS} && $layer eq "TopMetal1" \
      && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)} $line -> indent x1 y1 x2 y2]} {
    foreach cap $caps {
      lassign $cap cap_x1 cap_y1 cap_x2 cap_y2
      if {$cap_x1 == $x1 && $cap_x2 == $x2 && $cap_y2 >= $y1 && $cap_y1 <= $y2} {
        set y1 [expr {min($y1, $cap_y1)}]
        set y2 [expr {max($y2, $cap_y2)}]
        incr joined
      }
    }
    set line "$indent$x1 $y1 $x2 $y2 ;"
  }
  lappend output $line
}
set file [open $lef_file w]
puts $file [join $output \n]
close $file
puts "abstract: [llength $caps] TopMetal1 obstructions, $joined joined to supply pins, the rest removed"

# read back
read_lef $lef_file
set master [[ord::get_db] findMaster tambourin]
set pin_layers {}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  dict incr obstruction_layers [[$box getTechLayer] getName]
}
puts "abstract: [llength [$master getMTerms]] pins, pin shapes by layer: $pin_layers"
puts "abstract: obstructions by layer: $obstruction_layers"
set ports [llength [[ord::get_db_block] getBTerms]]
if {[llength [$master getMTerms]] != $ports} {
  error "abstract has [llength [$master getMTerms]] pins, the layout $ports"
}
