set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fsed_lane"} {
    regexp {u_lane(\d+)$} [$inst getName] -> index
    dict set lanes $index $inst
  }
}
set clock_channel [list [lindex [box_um [[dict get $lanes 5] getBBox]] 2] [lindex [box_um [[dict get $lanes 6] getBBox]] 0]]
set clock_x [expr {([lindex $clock_channel 0] + [lindex $clock_channel 1]) / 2}]
set spine_y0 [lindex [box_um [[dict get $lanes 4] getBBox]] 3]
set spine_y1 [lindex [box_um [[dict get $lanes 0] getBBox]] 1]

# M7 supply straps
# The grid's M7 straps cross the margins to the die's edge, so the pins on
# the north and south edges skip them. Their centres are read from the grid.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [expr {[$wire getDX] / 2.0 / $dbu}]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "pins: the grid has no M7 straps"
}

# pins
# The stream and output buses run on M7 over the inner lanes, three tracks
# apart, centred on the gap between the pin rows of lanes 5 and 6 (south)
# and of lanes 1 and 2 (north). West pins stand on M4 within the spine's
# height.
proc layer_track {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc pin_span {inst} {
  set x0 1e9
  set x1 -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] left - right
    set x0 [expr {min($x0, $left)}]
    set x1 [expr {max($x1, $right)}]
  }
  return [list $x0 $x1]
}

# spots: a list of centre and half width; a pin keeps 0.2 um clear of each
proc near_any {position spots} {
  foreach {spot half} $spots {
    if {abs($spot - $position) < $half + 0.2} {
      return 1
    }
  }
  return 0
}

# places pins centred on centre along an edge, every spacing tracks, clear of
# the reserved positions; returns the first and last position used
proc place_edge_pins {names edge layer centre spacing {reserved {}}} {
  global die_x1 die_y1
  if {$edge in {south north}} {
    lassign [layer_track $layer x] origin step
    set size [list 0.032 0.512]
    set fixed [expr {$edge eq "south" ? 0 : $die_y1}]
  } else {
    lassign [layer_track $layer y] origin step
    set size [list 0.512 0.024]
    set fixed [expr {$edge eq "west" ? 0 : $die_x1}]
  }
  set pitch [expr {$spacing * $step}]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set position [expr {$origin + round(($start - $origin) / $step) * $step}]
  set first $position
  foreach name $names {
    while {[near_any $position $reserved]} {
      set position [expr {$position + $pitch}]
    }
    if {$edge in {south north}} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set last $position
    set position [expr {$position + $pitch}]
  }
  return [list $first $last]
}

# clock and reset in the middle of the clock channel, the stream around them
lassign [layer_track M7 x] m7_origin m7_step
set clock_x [expr {$m7_origin + round(($clock_x - $m7_origin) / $m7_step) * $m7_step}]
set reset_x [expr {$clock_x + 4 * $m7_step}]
while {[near_any $clock_x $straps] || [near_any $reset_x $straps]} {
  set clock_x [expr {$clock_x + $m7_step}]
  set reset_x [expr {$reset_x + $m7_step}]
}
place_edge_pins {clk} south M7 $clock_x 1
place_edge_pins {rst_n} south M7 $reset_x 1
lassign [pin_span [dict get $lanes 5]] - south_x0
lassign [pin_span [dict get $lanes 6]] south_x1
set stream [ports_of {in_data[*] in_valid in_ready in_last in_active in_tag[*] in_set in_len[*] in_release[*]}]
lassign [place_edge_pins $stream south M7 [expr {($south_x0 + $south_x1) / 2}] 3 \
  [concat $clock_x 0.5 $reset_x 0.5 $straps]] first last
utl::info FLW 903 [format "stream pins %.1f to %.1f um, lane pins end at %.1f and start at %.1f um" \
  $first $last $south_x0 $south_x1]

# output channels on the north edge
# Bit k of both channels comes from the same bit of every lane's read data,
# so the two data buses are interleaved bit by bit in the lanes' bit order,
# between channel 0's controls to the west and channel 1's to the east.
set outputs [ports_of {out0_valid out0_last out0_err out0_tag[*] out0_credit out0_active}]
foreach port [ports_of {out0_data[*]}] {
  regexp {\[(\d+)\]} $port -> bit
  lappend outputs $port "out1_data\[$bit\]"
}
lappend outputs {*}[ports_of {out1_valid out1_last out1_err out1_tag[*] out1_credit out1_active}]
lassign [pin_span [dict get $lanes 1]] - north_x0
lassign [pin_span [dict get $lanes 2]] north_x1
lassign [place_edge_pins $outputs north M7 [expr {($north_x0 + $north_x1) / 2}] 3 $straps] first last
utl::info FLW 904 [format "output pins %.1f to %.1f um, lane pins end at %.1f and start at %.1f um" \
  $first $last $north_x0 $north_x1]

# APB, interrupt and test on the west edge, within the spine
set west_pins [ports_of {apb_* irq test_mode scan_en scan_in[*] scan_out[*]}]
lassign [place_edge_pins $west_pins west M4 [expr {($spine_y0 + $spine_y1) / 2}] 4] first last
if {$first < $spine_y0 + 2.0 || $last > $spine_y1 - 2.0} {
  error "floorplan: the west pins do not fit the spine"
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}
