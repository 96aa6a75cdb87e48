set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set channel $::env(FSED_CHANNEL)
set spine $::env(FSED_SPINE)

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# lanes
# Lanes 0 to 3 form the north row as drawn, lanes 4 to 7 the south row
# mirrored about x, so that every lane's pin edge faces the spine. Each lane
# stands where its pins fall on their own tracks, and columns are rounded
# towards the west so that no channel grows beyond its width.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fsed_lane"} {
    regexp {u_lane(\d+)$} [$inst getName] -> index
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 8} {
  error "floorplan: expected 8 instances of fsed_lane, found [dict size $lanes]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_pitch [expr {$lane_width + $channel}]
set south_y $core_y0
set north_y [expr {$core_y0 + $lane_height + $spine}]

set pin_x {}
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set pin_grid [$block findTrackGrid $layer]
    lassign [$pin_grid getGridPatternX 0] track_origin - track_step
    set track_origin [expr {$track_origin / double($dbu)}]
    set track_step [expr {$track_step / double($dbu)}]
    break
  }
}
if {$pin_x eq ""} {
  error "floorplan: the lane has no signal pin on a vertical layer"
}

proc lane_x {target round} {
  global pin_x track_origin track_step
  set tracks [expr {($target + $pin_x - $track_origin) / $track_step}]
  set tracks [expr {$round eq "up" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [expr {$track_origin + $tracks * $track_step - $pin_x}]
}

set first_x [lane_x $core_x0 up]
dict for {index inst} $lanes {
  set column [expr {$index % 4}]
  set x [expr {$column == 0 ? $first_x : [lane_x [expr {$core_x0 + $column * $lane_pitch}] down]}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
if {[lindex [box_um [[dict get $lanes 3] getBBox]] 2] > $core_x1} {
  error "floorplan: the lanes do not fit the core's width"
}

set spine_y0 [lindex [box_um [[dict get $lanes 4] getBBox]] 3]
set spine_y1 [lindex [box_um [[dict get $lanes 0] getBBox]] 1]
if {[lindex [box_um [[dict get $lanes 0] getBBox]] 3] > $core_y1 + 1e-6 || $spine_y1 - $spine_y0 < $spine - 1e-6} {
  error "floorplan: lanes do not fit the core ($spine_y0 to $spine_y1)"
}
utl::info FLW 901 [format "lane %.3f x %.3f um, spine %.3f to %.3f um" \
  $lane_width $lane_height $spine_y0 $spine_y1]

# channels
# Standard cells stand only in the spine and in the channel between lanes 5
# and 6, where the clock enters and its repeaters may stand. Every other
# channel carries wires only, so its rows are removed and it is blocked.
proc channel_between {west east} {
  lassign [box_um [$west getBBox]] - y0 x0 y1
  lassign [box_um [$east getBBox]] x1
  return [list $x0 $y0 $x1 $y1]
}
foreach {west east} {0 1 1 2 2 3 4 5 6 7} {
  create_blockage -region [channel_between [dict get $lanes $west] [dict get $lanes $east]]
}
set clock_channel [channel_between [dict get $lanes 5] [dict get $lanes 6]]
create_blockage -region $clock_channel -soft
lassign $clock_channel clock_x0 - clock_x1
set clock_x [expr {($clock_x0 + $clock_x1) / 2}]

set cell_regions [list \
  [list $core_x0 $spine_y0 $core_x1 $spine_y1] \
  [list $clock_x0 $core_y0 $clock_x1 $spine_y0]]
set rows_before [llength [$block getRows]]
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
  set site [$row getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set part 0
  foreach region $cell_regions {
    lassign $region x0 y0 x1 y1
    if {$row_y0 < $y0 - 1e-6 || $row_y1 > $y1 + 1e-6} {
      continue
    }
    set first [expr {int(ceil((max($x0, $row_x0) - $row_x0) / $site_width - 1e-6))}]
    set last [expr {int(floor((min($x1, $row_x1) - $row_x0) / $site_width + 1e-6))}]
    if {$last - $first < 1} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site \
      [expr {round(($row_x0 + $first * $site_width) * $dbu)}] [expr {round($row_y0 * $dbu)}] \
      $orient $direction [expr {$last - $first}] $spacing
    incr part
  }
}
utl::info FLW 902 "rows: $rows_before before, [llength [$block getRows]] in the spine and the clock channel"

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

proc near_any {position spots} {
  foreach spot $spots {
    if {abs($spot - $position) < 0.5} {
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
place_edge_pins {clk} south M7 $clock_x 1
place_edge_pins {rst_n} south M7 $reset_x 1
lassign [pin_span [dict get $lanes 5]] - south_x0
lassign [pin_span [dict get $lanes 6]] south_x1
set stream [ports_of {in_data[*] in_valid in_ready in_last in_active in_tag[*] in_set in_len[*] in_release[*]}]
lassign [place_edge_pins $stream south M7 [expr {($south_x0 + $south_x1) / 2}] 3 \
  [list $clock_x $reset_x]] first last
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
lassign [place_edge_pins $outputs north M7 [expr {($north_x0 + $north_x1) / 2}] 3] first last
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
