# die, ports with their shapes, and the extent of the special wires and
# instances on each layer, from a routed database, for the comparison with
# the level's abstract
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach bterm [$block getBTerms] {
  puts $out "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# extent of the special wires and of the instances on each layer they use
set extents {}
proc extend {layer box} {
  upvar extents extents
  lassign $box x0 y0 x1 y1
  if {[dict exists $extents $layer]} {
    lassign [dict get $extents $layer] a0 b0 a1 b1
    set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
  dict set extents $layer $box
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        extend [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_layers $name]} {
    set layers {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    dict set master_layers $name [dict keys $layers]
  }
  set box [$inst getBBox]
  foreach layer [dict get $master_layers $name] {
    extend $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach layer [lsort [dict keys $extents]] {
  puts $out "extent $layer [dict get $extents $layer]"
}
close $out
