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
set margin $::env(FSED_MARGIN)
set inner_x0 [expr {$core_x0 + $margin}]
set inner_y0 [expr {$core_y0 + $margin}]
set inner_x1 [expr {$core_x1 - $margin}]
set inner_y1 [expr {$core_y1 - $margin}]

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
set south_y $inner_y0
set north_y [expr {$inner_y0 + $lane_height + $spine}]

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

set first_x [lane_x $inner_x0 up]
dict for {index inst} $lanes {
  set column [expr {$index % 4}]
  set x [expr {$column == 0 ? $first_x : [lane_x [expr {$inner_x0 + $column * $lane_pitch}] down]}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
if {[lindex [box_um [[dict get $lanes 3] getBBox]] 2] > $inner_x1 + 1e-6} {
  error "floorplan: the lanes do not fit the core's width"
}

set spine_y0 [lindex [box_um [[dict get $lanes 4] getBBox]] 3]
set spine_y1 [lindex [box_um [[dict get $lanes 0] getBBox]] 1]
if {[lindex [box_um [[dict get $lanes 0] getBBox]] 3] > $inner_y1 + 1e-6 || $spine_y1 - $spine_y0 < $spine - 1e-6} {
  error "floorplan: lanes do not fit the core ($spine_y0 to $spine_y1)"
}
utl::info FLW 901 [format "lane %.3f x %.3f um, spine %.3f to %.3f um" \
  $lane_width $lane_height $spine_y0 $spine_y1]

# channels and margins
# Standard cells stand in the spine, in the margins along the north and south
# edges, where the port registers and buffers stand by their pins, and in the
# channel between lanes 5 and 6, where the clock enters. Every other channel
# carries wires only, so its rows are removed and it is blocked. The spine's
# rows keep 2 um from the lanes' pin edges, for the wires into the pins; the
# margins' rows meet the lanes' outer edges, where the lanes have no pins.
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

# The row on the die's south edge is left out: its outer rail would lie half
# outside the die, where the grid may put no via (PDN-0195).
set pin_keepout 2.0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set south_top [lindex [box_um [[dict get $lanes 4] getBBox]] 1]
set north_bottom [lindex [box_um [[dict get $lanes 0] getBBox]] 3]
set cell_regions [list \
  [list $core_x0 [expr {$spine_y0 + $pin_keepout}] $core_x1 [expr {$spine_y1 - $pin_keepout}]] \
  [list $core_x0 [expr {$core_y0 + $row_height}] $core_x1 $south_top] \
  [list $core_x0 $north_bottom $core_x1 $core_y1] \
  [list $clock_x0 $south_top $clock_x1 [expr {$spine_y0 + $pin_keepout}]]]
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
utl::info FLW 902 "rows: $rows_before before, [llength [$block getRows]] in the spine, the margins and the clock channel"
