# lane clocks
# The tree builder hangs two or four lanes on one buffer, whose wires then run
# up to 200 um. Inside a lane the clock pin feeds two cells, so the common
# point of the lane's own paths lay at that buffer and the long wire was
# derated apart for launch and capture (about 12 ps of hold at FF in flat
# timing). Each lane gets a twin of that buffer, fed from the same net and
# placed by its clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twins 0
set drivers {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "fsed_lane"} {
    continue
  }
  set pin [$lane findITerm clk]
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}} {
    error "cts_post: [$lane getName]/clk is not driven by a tree buffer"
  }
  lappend drivers $driver
  set source_net [[$driver findITerm A] getNet]
  set twin [odb::dbInst_create $block [$driver getMaster] "clkbuf_[$lane getName]"]
  [$twin findITerm A] connect $source_net
  set lane_net [odb::dbNet_create $block "clknet_[$lane getName]"]
  $lane_net setSigType CLOCK
  [$twin findITerm Y] connect $lane_net
  $pin disconnect
  $pin connect $lane_net

  # in the spine, just outside the lane's halo
  lassign [$pin getAvgXY] - pin_x pin_y
  set box [$lane getBBox]
  set width [[$twin getMaster] getWidth]
  set height [[$twin getMaster] getHeight]
  if {[$lane getOrient] eq "MX"} {
    set y [expr {[$box yMax] + round(2.5 * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round(2.5 * $dbu) - $height}]
  }
  $twin setLocation [expr {$pin_x - $width / 2}] $y
  $twin setPlacementStatus PLACED
  incr twins
}
# Handles sort by memory address, which moves with the environment's size,
# and the order of removal decides which freed slots the later buffers take.
# The speed grade removes the drivers by name so that its tree repeats in
# any folder; releases 1.0 and 1.1 keep their order.
if {[info exists ::env(FSED_CLOCK_LANDING)] && $::env(FSED_CLOCK_LANDING)} {
  set drivers [lmap name [lsort -unique [lmap driver $drivers {$driver getName}]] {$block findInst $name}]
} else {
  set drivers [lsort -unique $drivers]
}
foreach driver $drivers {
  set net [[$driver findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
global_connect
utl::info FLW 940 "cts_post: $twins lane clock buffers placed by their pins"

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
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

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
# its buffer below the landing, 10 um inside the lane's width, because the
# router otherwise ran part of the crossing along the margin or up a channel
# on M5. A wider M7 wire is no help, since the extraction rules hold one M7
# width and give a wide wire the resistance of a narrow one.
if {[info exists ::env(FSED_CLOCK_LANDING)] && $::env(FSED_CLOCK_LANDING)} {
  set north_row [[$block findInst u_lane0] getBBox]
  set south_row [[$block findInst u_lane4] getBBox]
  set lane_spans {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] eq "fsed_lane"} {
      lappend lane_spans [list [[$lane getBBox] xMin] [[$lane getBBox] xMax]]
    }
  }
  set clearance [expr {10 * $dbu}]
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
  utl::info FLW 945 "cts_post: $landings crossing branches end at a landing buffer, $moved branch buffers moved below their landing"
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] eq "fsed_lane"} {
    add_clock_stage [$block findInst "clkbuf_[$lane getName]"] "clkstage_[$lane getName]"
    incr stages
  }
}
global_connect
utl::info FLW 944 "cts_post: $stages clock stages added, [dict size $crossing] of [dict size $branches] branches cross a lane"

if {[llength $::slvt_held]} {
  unset_dont_use $::slvt_held
}

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FSED_TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
