# Wires that an ECO routed again, inside the non-default spacing of a clock
# net that carries a rule. openroad -exit scripts/check_clock_spacing.tcl,
# with SPACING_DB (the ECO'd database) and SPACING_BASE_DB (the routed
# database that the ECO started from) set. A net is taken as routed again
# when its wires differ from those of the same net in the base, or when the
# base has no such net.

foreach name {SPACING_DB SPACING_BASE_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_clock_spacing: FAIL $name is not set or missing"
    exit 1
  }
}

# metal rectangles of a wire, as {layer x1 y1 x2 y2}
proc wire_boxes {wire} {
  set boxes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set after_point 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 {
        set after_point 0
      }
      4 - 5 {
        if {$after_point} {
          set shape [$wire getShape [$decoder getJunctionId]]
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          odb::delete_dbShape $shape
        }
        set after_point 1
      }
      6 - 7 {
        set shape [$wire getShape [$decoder getJunctionId]]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::delete_dbShape $shape
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set after_point 1
      }
      8 {
        set id [$decoder getJunctionId]
        lassign [$decoder getPoint] x y
        lappend boxes [list [[$decoder getLayer] getName] \
          [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
          [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $boxes
}

proc net_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [wire_boxes $wire]
}

read_db $::env(SPACING_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(SPACING_BASE_DB)
set base [[$base_db getChip] getBlock]

# nets routed again by the ECO
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set before [$base findNet [$net getName]]
  if {$before eq "NULL" || [lsort [net_boxes $before]] ne [lsort [net_boxes $net]]} {
    lappend rerouted $net
  }
}

# clock nets with a rule, and their spacing on each layer
set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  set spacing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
      dict set spacing [$layer getName] [$layer_rule getSpacing]
    }
  }
  lappend trunks $net $spacing
}
if {$trunks eq ""} {
  puts "check_clock_spacing: FAIL no net of [$block getName] carries a non-default rule"
  exit 1
}

# routed-again metal in bins of 2 um, by layer
set bin [expr {2 * $scale}]
set bins {}
foreach net $rerouted {
  foreach box [net_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend bins $layer,$bx,$by [list [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
}

# Spacing is measured edge to edge, and corner to corner where two boxes
# overlap in neither direction; a box that touches a trunk counts as well.
set inside {}
set closest {}
foreach {trunk spacing} $trunks {
  set trunk_name [$trunk getName]
  foreach box [net_boxes $trunk] {
    lassign $box layer x1 y1 x2 y2
    if {![dict exists $spacing $layer]} {
      continue
    }
    set rule_spacing [dict get $spacing $layer]
    for {set bx [expr {($x1 - $rule_spacing) / $bin}]} {$bx <= ($x2 + $rule_spacing) / $bin} {incr bx} {
      for {set by [expr {($y1 - $rule_spacing) / $bin}]} {$by <= ($y2 + $rule_spacing) / $bin} {incr by} {
        if {![dict exists $bins $layer,$bx,$by]} {
          continue
        }
        foreach other [dict get $bins $layer,$bx,$by] {
          lassign $other name ox1 oy1 ox2 oy2
          if {$name eq $trunk_name} {
            continue
          }
          set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
          set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
          set distance [expr {$dx > 0 && $dy > 0 ? hypot($dx, $dy) : max($dx, $dy)}]
          if {$distance >= $rule_spacing} {
            continue
          }
          set key "$layer $name $ox1 $oy1 $ox2 $oy2"
          if {![dict exists $inside $key]} {
            dict set inside $key [list $layer $name $trunk_name $distance $rule_spacing]
          }
        }
      }
    }
  }
}

# report by layer
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
puts [format "%-6s %8s %6s %10s %8s" layer wires nets "least nm" "rule nm"]
set total 0
foreach layer $layers {
  set wires 0
  set nets {}
  set least ""
  set rule ""
  dict for {key item} $inside {
    lassign $item item_layer name trunk_name distance rule_spacing
    if {$item_layer ne $layer} {
      continue
    }
    incr wires
    dict set nets $name 1
    if {$least eq "" || $distance < $least} {
      set least $distance
    }
    set rule $rule_spacing
  }
  if {$wires} {
    puts [format "%-6s %8d %6d %10.1f %8.1f" $layer $wires [dict size $nets] \
      [expr {1000.0 * $least / $scale}] [expr {1000.0 * $rule / $scale}]]
  } else {
    puts [format "%-6s %8d %6d %10s %8s" $layer 0 0 - -]
  }
  incr total $wires
}
set first 0
dict for {key item} $inside {
  lassign $item layer name trunk_name distance rule_spacing
  puts [format "inside: %s %s beside %s at %.1f nm, rule %.1f nm" $layer $name $trunk_name \
    [expr {1000.0 * $distance / $scale}] [expr {1000.0 * $rule_spacing / $scale}]]
  if {[incr first] == 20} {
    break
  }
}

set trunk_count [expr {[llength $trunks] / 2}]
if {$total} {
  puts "check_clock_spacing: FAIL $total wires of [llength $rerouted] routed-again nets inside the non-default spacing of $trunk_count clock nets"
  exit 1
}
puts "check_clock_spacing: PASS no wire of [llength $rerouted] routed-again nets inside the non-default spacing of $trunk_count clock nets"
