set block [ord::get_db_block]
set tech [ord::get_db_tech]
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
# South and north pins stand on M7 tracks, two tracks apart, next to the
# middle channel, so the buses run straight over the inner lanes into the
# spine's middle. West pins stand on M4 within the spine's height.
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

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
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

# places pins from start along an edge, towards the given direction, every spacing tracks
proc place_edge_pins {names edge layer start direction spacing} {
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
  set position [snap $start $origin $step]
  set pitch [expr {$direction * $spacing * $step}]
  foreach name $names {
    if {$edge in {south north}} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return [expr {$position - $pitch}]
}

set pin_gap 0.5

# compressed stream on the south edge: the beat over lane 5, the header and
# handshake over lane 6, around the clock and reset in the middle channel
place_edge_pins {clk} south M7 $clock_x 1 1
place_edge_pins {rst_n} south M7 [expr {$clock_x + 1.0}] 1 1
set stream_west [ports_of {in_data[*]}]
set stream_east [ports_of {in_valid in_ready in_last in_active in_tag[*] in_set in_len[*] in_release[*]}]
set end [place_edge_pins $stream_west south M7 [expr {$clock_x0 - $pin_gap}] -1 2]
if {$end < [lindex [box_um [[dict get $lanes 5] getBBox]] 0]} {
  error "floorplan: the input beat does not fit over lane 5"
}
place_edge_pins $stream_east south M7 [expr {$clock_x1 + $pin_gap}] 1 2

# output channels on the north edge: channel 0 over lane 1, channel 1 over lane 2
set north_channel [channel_between [dict get $lanes 1] [dict get $lanes 2]]
lassign $north_channel north_x0 - north_x1
set end [place_edge_pins [ports_of {out0_*}] north M7 [expr {$north_x0 - $pin_gap}] -1 2]
if {$end < [lindex [box_um [[dict get $lanes 1] getBBox]] 0]} {
  error "floorplan: output channel 0 does not fit over lane 1"
}
set end [place_edge_pins [ports_of {out1_*}] north M7 [expr {$north_x1 + $pin_gap}] 1 2]
if {$end > [lindex [box_um [[dict get $lanes 2] getBBox]] 2]} {
  error "floorplan: output channel 1 does not fit over lane 2"
}

# APB, interrupt and test on the west edge, within the spine
set west_pins [ports_of {apb_* irq test_mode scan_en scan_in[*] scan_out[*]}]
set end [place_edge_pins $west_pins west M4 [expr {$spine_y1 - 2.0}] -1 4]
if {$end < $spine_y0 + 2.0} {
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
