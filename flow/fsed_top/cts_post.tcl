# lane clocks
# The tree builder hangs four lanes on one buffer, whose wire then ran 125 um
# along the spine to the farthest lane: on global-route parasitics the
# farthest lane stage's input read 237 ps of slew at SS, where the SDC limits
# the clock path to 60 ps. The lanes' clock is laid out again in the spine,
# with no wire much longer than half a lane's width. Each column of lanes (a
# north lane and the south lane below it) gets a pair buffer in the middle of
# the spine, which drives both lanes' clock pins. The tree builder's buffer
# of each half of the die moves midway between its two columns and drives
# their pair buffers, and a repeater midway between it and the root feeds it.
# The lanes keep three buffers below the root, as before (the buffer of the
# half, a stage and a twin by the pin). A pair buffer stands 27 um from each
# of its lanes' pins, so the lanes' own paths part within that wire (the
# twin by the pin was added because a wire of up to 200 um between them gave
# about 12 ps of hold pessimism at FF in flat timing).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set north_row [[$block findInst u_lane0] getBBox]
set south_row [[$block findInst u_lane4] getBBox]
set spine_y [expr {([$south_row yMax] + [$north_row yMin]) / 2}]
set lane_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set pair_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set half_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set halves {}
foreach lane [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$lane getMaster] getName] ne "fsed_lane"} {
    continue
  }
  set driver [clock_driver [[$lane findITerm clk] getNet]]
  if {$driver eq "" || [[$driver getMaster] getName] ni $lane_masters} {
    error "cts_post: [$lane getName]/clk is not driven by a tree buffer"
  }
  dict lappend halves [$driver getName] $lane
}
set pairs 0
set repeaters 0
foreach name [lsort [dict keys $halves]] {
  set half [$block findInst $name]
  set half_net [[$half findITerm Y] getNet]
  set columns {}
  foreach lane [dict get $halves $name] {
    lassign [[$lane findITerm clk] getAvgXY] - x
    dict lappend columns [expr {round(double($x) / (5 * $dbu))}] $lane
  }
  set column_xs {}
  foreach key [lsort -integer [dict keys $columns]] {
    set lanes [dict get $columns $key]
    set sum 0
    foreach lane $lanes {
      lassign [[$lane findITerm clk] getAvgXY] - x
      incr sum $x
    }
    set x [expr {$sum / [llength $lanes]}]
    lappend column_xs $x
    set first [lindex [lsort [lmap lane $lanes {$lane getName}]] 0]
    set pair [odb::dbInst_create $block $pair_master "clkpair_$first"]
    set pair_net [clock_net "clknet_pair_$first"]
    foreach lane $lanes {
      set pin [$lane findITerm clk]
      $pin disconnect
      $pin connect $pair_net
    }
    [$pair findITerm A] connect $half_net
    [$pair findITerm Y] connect $pair_net
    place_at $pair $x $spine_y
    incr pairs
  }
  set half_x [expr {round([tcl::mathop::+ {*}$column_xs] / double([llength $column_xs]))}]
  $half swapMaster $half_master
  place_at $half $half_x $spine_y
  set source [[$half findITerm A] getNet]
  set root [clock_driver $source]
  if {$root ne "" && abs([centre_x $root] - $half_x) > 60 * $dbu} {
    set repeater [odb::dbInst_create $block $half_master "clkrep_$name"]
    set repeater_net [clock_net "clkrep_${name}_net"]
    [$half findITerm A] disconnect
    [$half findITerm A] connect $repeater_net
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $repeater_net
    place_at $repeater [expr {([centre_x $root] + $half_x) / 2}] $spine_y
    incr repeaters
  }
}
global_connect
utl::info FLW 940 "cts_post: $pairs lane pair buffers, [dict size $halves] half buffers moved between their columns, $repeaters repeaters"

# registers left on the trunk
# A sink cluster of one register is hung on a branch net of the H-tree, up
# to 80 um from its buffer. On the third top such a pin had 129 ps of clock
# slew at TT, and another one arrived 60 ps ahead of the port registers'
# mean. Each is moved to the nearest leaf buffer of its clock.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
    dict lappend leaves $root $inst
  }
}
set rehung 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_\d+_\d+_\d+_(.+)$} [$inst getName] -> root] || ![dict exists $leaves $root]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {![[$sink getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$sink getLocation] x y
    set nearest ""
    set best 0
    foreach leaf [dict get $leaves $root] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    utl::info FLW 942 "cts_post: [$sink getName] moved from [$inst getName] to [$nearest getName], [format %.1f [expr {double($best) / $dbu}]] um away"
    incr rehung
  }
}
utl::info FLW 943 "cts_post: $rehung registers moved from the trunk to leaf buffers"

# branches across the lanes
# A branch that reaches a margin beyond a lane does so on one unbuffered wire
# of about 100 um, since the channels there have no rows, and the tree
# builder does not balance that wire: on the fourth top the north margin's
# output registers were clocked up to 56 ps after the port registers' mean
# (limit 50). Every other branch, and every lane's clock pin, gets one more
# buffer stage instead. A branch counts as crossing when one of its leaf
# buffers stands 60 um or more from it. On the fifth top's tree, estimated
# with placement parasitics, the stage moved the spine's mean from 509 to
# 528 ps against the north margin's 559 ps.
proc add_clock_stage {inst name} {
  set block [ord::get_db_block]
  set pin [$inst findITerm A]
  set source [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set crossing {}
set branches {}
set far_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set driver [clock_driver [[$inst findITerm A] getNet]]
  if {$driver eq "" || ![regexp {^clkbuf_\d+_\d+_\d+_} [$driver getName]]} {
    continue
  }
  dict set branches [$driver getName] $driver
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) >= 60 * $dbu} {
    dict set crossing [$driver getName] 1
    dict lappend far_leaves [$driver getName] $inst
  }
}
set stages 0
dict for {name driver} $branches {
  if {![dict exists $crossing $name]} {
    add_clock_stage $driver "clkstage_$name"
    incr stages
  }
}

# landing buffers
# With FSED_CLOCK_LANDING = 1 a crossing branch ends at a landing buffer among
# its far leaf buffers, which is its extra stage, so that the long wire drives
# one input instead of those leaves and the margin's wire. Its near leaves get
# a stage beside the branch buffer. A branch from the spine to a margin moves
# its buffer below the landing, 20 um inside the lane's width, because the
# router otherwise ran part of the crossing along the margin or up a channel
# on M5: at 10 um, one crossing took the channel 11 um away, 108 um of M5. A
# wider M7 wire is no help, since the extraction rules hold one M7 width and
# give a wide wire the resistance of a narrow one.
#
# Each crossing wire is routed at three times the least spacing on every
# layer (non-default rule clock_cross). Over the lanes it runs beside the
# buses on M7, and on the routed top of release 1.0 with this tree at 1x
# spacing, coupling was 12 to 17 fF of the 20 to 24 fF on the crossings whose
# landing inputs read 68 to 116 ps at SS, against 0.2 of 13.4 fF on one
# without neighbours, which read 40.5 ps.
if {[info exists ::env(FSED_CLOCK_LANDING)] && $::env(FSED_CLOCK_LANDING)} {
  create_ndr -name clock_cross -spacing *3
  set cross_rule [$block findNonDefaultRule clock_cross]
  if {$cross_rule eq "NULL"} {
    error "cts_post: non-default rule clock_cross was not created"
  }
  set north_row [[$block findInst u_lane0] getBBox]
  set south_row [[$block findInst u_lane4] getBBox]
  set lane_spans {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] eq "fsed_lane"} {
      lappend lane_spans [list [[$lane getBBox] xMin] [[$lane getBBox] xMax]]
    }
  }
  set clearance [expr {20 * $dbu}]
  set landing_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set landings 0
  set moved 0
  dict for {name leaves} $far_leaves {
    set driver [dict get $branches $name]
    set net [[$driver findITerm Y] getNet]
    set near {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ni $leaves} {
        lappend near $iterm
      }
    }

    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $leaves]}]
    set y [expr {$sum_y / [llength $leaves]}]
    lassign [$driver getLocation] driver_x driver_y
    set in_spine [expr {$driver_y > [$south_row yMax] && $driver_y < [$north_row yMin]}]
    set in_margin [expr {$y >= [$north_row yMax] || $y < [$south_row yMin]}]
    if {$in_spine && $in_margin} {
      set span ""
      foreach lane $lane_spans {
        lassign $lane x0 x1
        set distance [expr {max($x0 - $x, $x - $x1, 0)}]
        if {$span eq "" || $distance < $best} {
          set span $lane
          set best $distance
        }
      }
      lassign $span x0 x1
      set x [expr {min(max($x, $x0 + $clearance), $x1 - $clearance)}]
      set driver_x [expr {$x - [[$driver getMaster] getWidth] / 2}]
      $driver setLocation $driver_x $driver_y
      incr moved
    }

    set landing [odb::dbInst_create $block $landing_master "clkland_$name"]
    set landing_net [odb::dbNet_create $block "clkland_${name}_net"]
    $landing_net setSigType CLOCK
    foreach leaf $leaves {
      set pin [$leaf findITerm A]
      $pin disconnect
      $pin connect $landing_net
    }
    [$landing findITerm A] connect $net
    [$landing findITerm Y] connect $landing_net
    $landing setLocation [expr {$x - [$landing_master getWidth] / 2}] $y
    $landing setPlacementStatus PLACED
    incr landings
    # The crossing wire, about 105 um of M7 over a lane where no buffer can
    # stand, read 54 to 71 ps of slew at SS at the landing on global-route
    # parasitics when driven by the tree's BUFx12f.
    $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    $net setNonDefaultRule $cross_rule

    if {[llength $near]} {
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "clkstage_$name"]
      set stage_net [odb::dbNet_create $block "clkstage_${name}_net"]
      $stage_net setSigType CLOCK
      foreach iterm $near {
        $iterm disconnect
        $iterm connect $stage_net
      }
      [$stage findITerm A] connect $net
      [$stage findITerm Y] connect $stage_net
      $stage setLocation $driver_x $driver_y
      $stage setPlacementStatus PLACED
      incr stages
    }
  }
  utl::info FLW 945 "cts_post: $landings crossing branches end at a landing buffer on rule clock_cross, $moved branch buffers moved below their landing"
}
global_connect
utl::info FLW 944 "cts_post: $stages clock stages added, [dict size $crossing] of [dict size $branches] branches cross a lane"

if {[llength $::slvt_held]} {
  unset_dont_use $::slvt_held
}

# clock ports
# A clock port whose first tree cell stands far from it drives that wire
# with the SDC's driving cell (BUFx4): clk enters mid south edge and its
# first buffer stood 70 um away, up the channel between two lanes, with 72 ps
# of slew at SS on placement estimates. Such a port gets a buffer beside it.
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port_name [lsort -unique $clock_ports] {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $port_x) + abs($y - $port_y) > 20 * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "clkport_$port_name"]
  set buffer_net [clock_net "clkport_${port_name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  set die [$block getDieArea]
  set x [expr {min(max($port_x, [$die xMin] + 5 * $dbu), [$die xMax] - 5 * $dbu)}]
  set y [expr {min(max($port_y, [$die yMin] + 2 * $dbu), [$die yMax] - 2 * $dbu)}]
  place_at $buffer $x $y
  incr port_buffers
}
global_connect
utl::info FLW 949 "cts_post: $port_buffers clock ports buffered beside their pin"

# clock-path slew at SS
# The SDC limits the slew on clock paths to 60 ps at every corner, which the
# resizer does not apply to clock nets, and the tree is built to it at SS: a
# tree buffer whose net reads more than 45 ps at one of its sinks at SS, on
# placement estimates, takes the next larger size, up to BUFx24. The 15 ps
# cover the difference between the estimate and extraction. A net that is
# still over is named in the log.
set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slew_target 45.0
proc clock_net_slew {net} {
  set worst 0.0
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    return $worst
  }
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set clock_nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] ? $net : [continue]}}]]
set_propagated_clock [all_clocks]
set upsized 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach net $clock_nets {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      continue
    }
    set step [lsearch $ladder [[$driver getMaster] getName]]
    if {$step < 0 || $step == [llength $ladder] - 1 || [clock_net_slew $net] <= $slew_target} {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
    incr changed
  }
  incr upsized $changed
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
set over 0
foreach net $clock_nets {
  set slew [clock_net_slew $net]
  if {$slew > $slew_target} {
    incr over
    set driver [clock_driver $net]
    utl::info FLW 947 [format "cts_post: clock net %s reads %.1f ps at SS after sizing (driver %s)" [$net getName] $slew \
      [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}]]
  }
}
utl::info FLW 948 "cts_post: $upsized tree buffers upsized for clock-path slew, $over clock nets over $slew_target ps at SS on placement estimates"

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FSED_TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
