# Bump pads of the top and the sign-off feed points under them, printed as
# the [power] sources of signoff/fsed_top.toml.
# openroad -exit scripts/bump_sites.tcl, with BUMP_DB set to a database that
# holds the grid.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set pad 20.0
set step 2.0

# lane centres
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fsed_lane"} {
    regexp {u_lane(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    dict set lanes $index [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {[dict size $lanes] != 8} {
  error "bump_sites: expected 8 instances of fsed_lane, found [dict size $lanes]"
}

# pad grid
# Columns stand on the lanes' centre lines and midway between neighbouring
# lanes. Rows stand a sixth of the distance between the two lane rows'
# centres apart, symmetric about each lane's centre. The rails alternate
# along rows and columns, so every lane column carries two VDD and two VSS
# pads, mirrored about the lane's centre.
set columns {}
foreach index {0 1 2 3} {
  lappend columns [lindex [dict get $lanes $index] 0]
  if {$index < 3} {
    lappend columns [expr {([lindex [dict get $lanes $index] 0] + [lindex [dict get $lanes [expr {$index + 1}]] 0]) / 2.0}]
  }
}
set south [lindex [dict get $lanes 4] 1]
set north [lindex [dict get $lanes 0] 1]
set row_pitch [expr {($north - $south) / 6.0}]
set rows {}
set first [expr {int(ceil(($pad / 2.0 - $south) / $row_pitch - 0.5))}]
for {set row $first} {$south + ($row + 0.5) * $row_pitch + $pad / 2.0 <= $die_height} {incr row} {
  lappend rows [expr {$south + ($row + 0.5) * $row_pitch}]
}

proc straps {block net_name dbu} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend boxes [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
          [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $boxes] < 4} {
    error "bump_sites: $net_name has [llength $boxes] M9 straps"
  }
  return $boxes
}

# points along a span, at most step apart and half a step inside its ends
proc spread {low high step} {
  set count [expr {max(1, int(ceil(($high - $low) / $step - 1e-6)))}]
  set pitch [expr {($high - $low) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$low + ($index + 0.5) * $pitch}]
  }
  return $points
}

# feed points
# Every part of a pad that lies on an M9 strap of its own net is fed, at
# points that tile the overlap. Slivers under 0.5 um at a pad's edge are left
# out.
foreach net {VDD VSS} parity {0 1} {
  set boxes [straps $block $net $dbu]
  set points {}
  set pads 0
  set covered 0
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [lindex $columns $column]
    for {set row 0} {$row < [llength $rows]} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set y [lindex $rows $row]
      set pad_x0 [expr {$x - $pad / 2.0}]
      set pad_x1 [expr {$x + $pad / 2.0}]
      set pad_y0 [expr {$y - $pad / 2.0}]
      set pad_y1 [expr {$y + $pad / 2.0}]
      set hits 0
      foreach box [lsort -real -index 0 $boxes] {
        lassign $box x0 y0 x1 y1
        set left [expr {max($x0, $pad_x0)}]
        set right [expr {min($x1, $pad_x1)}]
        set bottom [expr {max($y0, $pad_y0)}]
        set top [expr {min($y1, $pad_y1)}]
        if {$right - $left < 0.5 || $top - $bottom < 0.5} {
          continue
        }
        incr hits
        foreach point_x [spread $left $right $step] {
          foreach point_y [spread $bottom $top $step] {
            lappend points [format {["M9", %.3f, %.3f]} $point_x $point_y]
          }
        }
      }
      if {$hits == 0} {
        error "bump_sites: the $net pad at ($x, $y) covers no $net strap"
      }
      incr pads
      incr covered $hits
    }
  }
  puts "# $net: $pads pads on $covered pieces of M9 strap, [llength $points] points"
  puts "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 6} {
    puts "  [join [lrange $points $index [expr {$index + 5}]] {, }],"
  }
  puts "\]"
}
