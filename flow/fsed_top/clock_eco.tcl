# Clock-path slew ECO on the routed top
#
# The SDC limits the slew on clock paths to 60 ps at every corner, and the
# tree is built to it at SS on placement estimates (cts_post.tcl). Routed and
# extracted, a tree net in the spine can read far more than its estimate:
# on release 1.0's top with the tree of chapter Floorplan, section Clock,
# clknet_3_6_0_clk_regs (a BUFx12f driving two branch buffers 50 and 62 um
# away) read 70.1 ps at SS at its far sink, where coupling to the spine's
# nets was 12.4 fF of its 18.4 fF (run record Clock slew 2).
#
# This stage reads the routed database with its extraction at SS. Every
# clock net with a sink over CLOCK_ECO_TARGET ps and no rule of its own takes
# the non-default rule clock_spine (below) and its driver, if a buffer
# below BUFx24, the next larger size. A net whose driver is already a BUFx24
# and whose sinks stand 60 um or more from it is split instead, as a crossing
# of the tree (cts_post.tcl): a landing buffer straight above or below the
# driver takes those sinks, so that the driver's wire runs straight. The changed
# and new cells are legalised with every other cell locked, and the changed
# nets, the driver's input net and any net with M1 or M2 wires over a changed
# cell are routed again by the ECO's
# routing step (flow/common/eco.tcl, ECO_ROUTE_DB) with every other wire
# held, then checked around each routed net (ECO_CHECK_DB). Markers left
# after three mends stop the stage. A database with no net over the target
# passes through as read.
set kit $::env(KIT_DIR)
set eco_script $::env(CLOCK_ECO_ROUTE_SCRIPT)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) $::env(ECO_MAX_LAYER)
set target $::env(CLOCK_ECO_TARGET)

foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*]] {
    read_liberty $file
  }
}
foreach file $::env(ECO_SLOW_LIBS) {
  read_liberty $file
}
read_db $::env(CLOCK_ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set ::env(SIGNOFF_MODE) both
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $kit/setRC.tcl
source $kit/fastroute.tcl
read_spef $::env(CLOCK_ECO_SPEF)
set_propagated_clock [all_clocks]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# worst input slew at SS over a net's sinks, and the pin
proc net_slew {net} {
  set worst 0.0
  set where ""
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    return [list $worst $where]
  }
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_eco: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

set over {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [clock_driver $net] eq ""} {
    continue
  }
  lassign [net_slew $net] slew pin
  if {$slew > $target} {
    lappend over $net
    utl::info FLW 952 [format "clock_eco: %s reads %.1f ps at SS at %s" [$net getName] $slew $pin]
  }
}
if {$over eq ""} {
  utl::info FLW 953 "clock_eco: no clock net over $target ps at SS, the database passes through"
  file copy -force $::env(CLOCK_ECO_INPUT) $::env(CLOCK_ECO_OUTPUT)
  close [open $::env(CLOCK_ECO_DRC) w]
  exit
}

# pin shapes and place of a cell, to find the nets whose pins moved
proc cell_pins {inst} {
  set shapes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [list [lsort $shapes] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach inst [$block getInsts] {
  dict set pins_before [$inst getName] [cell_pins $inst]
}

# The rule clock_spine holds three times the least spacing on M4 to M7,
# where the tree's wires run, and the layer's own spacing on M1 to M3. With
# three times the spacing on M2 as well (clock_cross), the ECO's router left
# two markers against a VSS rail at a routed branch buffer's pin, since the
# held wires and the pin access of the routed cells stay as they are.
#
# Where a net is split (below), the clock nets are routed on M6 and M7 alone,
# so that the driver's wire to the landing runs on M7, as the tree's
# crossings do, and not up a channel on M5 (19 ohm/um against 12.5).
foreach net $over {
  if {[regexp {^BUFx24_} [[[clock_driver $net] getMaster] getName]]} {
    set_routing_layers -clock M6-$::env(MAX_ROUTING_LAYER)
    utl::info FLW 959 "clock_eco: a net is split, so clock nets are routed on M6 to $::env(MAX_ROUTING_LAYER)"
    break
  }
}
global_route -start_incremental
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {3.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron]}]
}
if {[$block findNonDefaultRule clock_spine] eq "NULL"} {
  create_ndr -name clock_spine -spacing $spacings
}
set rule [$block findNonDefaultRule clock_spine]
if {$rule eq "NULL"} {
  error "clock_eco: non-default rule clock_spine was not created"
}
set ladder {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
set touched {}
set resized {}
set added {}
set dbu [$block getDbUnitsPerMicron]

# A landing buffer (BUFx12f, as the tree's landings) straight above or below
# the driver, at the far sinks' mean height, takes those sinks, so that the
# driver's wire runs straight to one input. On release 1.2's top the tree
# builder's own wire repair left max_length16824, a BUFx24 in the spine below
# the channel between lanes 1 and 2, driving five leaf buffers in the north
# margin over 103 um up the channel and 55 um along the margin: 97.7 ps at
# SS, 94.3 with the rule clock_spine alone. A landing among the leaves with a
# repeater below it, 44 um west of the driver, did not serve: the global
# router took neither straight M7 over lane 1, where the output buses run,
# and the landing read 118.4 and 119.2 ps (run record Clock slew 2).
proc split_net {net driver rule} {
  global block db dbu added touched
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) >= 60 * $dbu} {
      lappend far $iterm
      incr sum_y $y
    }
  }
  if {$far eq ""} {
    return "has no sink 60 um or more from its driver [$driver getName], which stays [[$driver getMaster] getName]"
  }
  set landing_master [$db findMaster BUFx12f_ASAP7_75t_L]
  set name [$driver getName]
  set x [expr {$driver_x + ([[$driver getMaster] getWidth] - [$landing_master getWidth]) / 2}]
  set y [expr {$sum_y / [llength $far]}]
  set landing [odb::dbInst_create $block $landing_master "clkland_$name"]
  set landing_net [odb::dbNet_create $block "clkland_${name}_net"]
  $landing_net setSigType CLOCK
  $landing_net setNonDefaultRule $rule
  dict set touched [$landing_net getName] $landing_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $landing_net
  }
  [$landing findITerm A] connect $net
  [$landing findITerm Y] connect $landing_net
  $landing setLocation $x $y
  $landing setPlacementStatus PLACED
  dict set added [$landing getName] $landing
  return [format "is split: landing clkland_%s at (%.1f, %.1f) for %d sinks" \
    $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $far]]
}

foreach net $over {
  dict set touched [$net getName] $net
  set old_rule [$net getNonDefaultRule]
  if {$old_rule eq "NULL"} {
    $net setNonDefaultRule $rule
  }
  set driver [clock_driver $net]
  set master [[$driver getMaster] getName]
  set change "keeps [expr {$old_rule eq "NULL" ? "no rule" : "rule [$old_rule getName]"}] and"
  if {$old_rule eq "NULL"} {
    set change "takes rule clock_spine and"
  }
  if {[regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size vt]
      && [set step [lsearch -exact $ladder $size]] >= 0 && $step < [llength $ladder] - 1} {
    set larger [lindex $ladder [expr {$step + 1}]]_$vt
    $driver swapMaster [$db findMaster $larger]
    dict set resized [$driver getName] $driver
    append change " its driver [$driver getName] $master -> $larger"
  } elseif {[regexp {^BUFx24_} $master]} {
    append change " [split_net $net $driver $rule]"
  } else {
    append change " its driver [$driver getName] stays $master"
  }
  utl::info FLW 954 "clock_eco: [$net getName] $change"
}

# The resized drivers and new buffers are legalised with every other cell
# locked.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $resized [$inst getName]] && ![dict exists $added [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on cells whose pins changed, and nets with M1 or M2 wires over them
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $pins_before [$inst getName]] && [dict get $pins_before [$inst getName]] ne [cell_pins $inst]} {
    dict set changed [$inst getName] $inst
  }
}
if {[dict size $changed] != [dict size $resized]} {
  error "clock_eco: legalisation moved [expr {[dict size $changed] - [dict size $resized]}] cells that were not resized"
}
dict for {name inst} $added {
  dict set changed $name $inst
  utl::info FLW 958 [format "clock_eco: %s placed at (%.1f, %.1f)" $name \
    {*}[lmap c [$inst getLocation] {expr {double($c) / $dbu}}]]
}
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set margin [[$tech findLayer M1] getSpacing]
set boxes {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc wire_hits {wire low_layers boxes} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set hit 0
  set after_point 0
  while {!$hit && [set opcode [$decoder next]] != 12} {
    set shape ""
    switch $opcode {
      0 - 1 - 2 {
        set after_point 0
      }
      4 - 5 {
        if {$after_point} {
          set shape [$wire getShape [$decoder getJunctionId]]
          set low [expr {[$shape getTechLayer] in $low_layers}]
        }
        set after_point 1
      }
      6 - 7 {
        set shape [$wire getShape [$decoder getJunctionId]]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [expr {[$via getBottomLayer] in $low_layers}]
        set after_point 1
      }
    }
    if {$shape eq ""} {
      continue
    }
    if {$low} {
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
          set hit 1
          break
        }
      }
    }
    odb::delete_dbShape $shape
  }
  odb::delete_dbWireDecoder $decoder
  return $hit
}
set nearby 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"
      || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[wire_hits [$net getWire] $low_layers $boxes]} {
    dict set touched [$net getName] $net
    incr nearby
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 955 "clock_eco: [llength $over] clock nets over $target ps, [dict size $resized] drivers resized, [dict size $added] buffers added, [dict size $touched] nets to route again, $nearby of them for M1 or M2 wires over a changed cell"

# The global router destroys the wires of every net on a resized cell; the
# wires of nets kept are restored from copies, as in the ECO's own session.
set wired {}
set copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    lappend wired $net
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }
}
global_route -end_incremental
foreach {net copy} $copies {
  if {[$net getWire] eq "NULL"} {
    $copy attach $net
  } else {
    odb::dbWire_destroy $copy
  }
}
global_connect
pin_access

# routing and check sessions of the ECO, mended up to three times
set route_db [file rootname $::env(CLOCK_ECO_OUTPUT)]_open.odb
set route_log $::env(CLOCK_ECO_DRC).log
close [open $route_log w]
write_db $route_db
set ::env(ECO_ROUTE_DB) $route_db
set ::env(ECO_OUTPUT) $::env(CLOCK_ECO_OUTPUT)
set ::env(ECO_DRC) $::env(CLOCK_ECO_DRC)
set ::env(ECO_OPEN_NETS) [file rootname $::env(CLOCK_ECO_OUTPUT)]_open.nets
set ::env(ECO_OPEN_AREAS) [file rootname $::env(CLOCK_ECO_OUTPUT)]_open.areas
set ::env(ECO_ROUTED_NETS) [file rootname $::env(CLOCK_ECO_OUTPUT)]_routed.nets
close [open $::env(ECO_OPEN_AREAS) w]
set open_nets {}
set mends 0
while {1} {
  set sink [open $::env(ECO_OPEN_NETS) w]
  puts $sink [join $open_nets \n]
  close $sink
  if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] $eco_script |& tee -a $route_log >@ stdout 2>@ stderr} message]} {
    error "clock_eco: routing failed: $message"
  }
  set ::env(ECO_CHECK_DB) $::env(CLOCK_ECO_OUTPUT)
  set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] $eco_script |& tee -a $route_log >@ stdout 2>@ stderr} message]
  unset ::env(ECO_CHECK_DB)
  if {$failed} {
    error "clock_eco: check of the routed nets failed: $message"
  }
  set source [open $::env(CLOCK_ECO_DRC)]
  set report [read $source]
  close $source
  if {![regexp {violation type} $report]} {
    break
  }
  if {[incr mends] > 3} {
    error "clock_eco: [regexp -all {violation type} $report] markers left after three mends ($::env(CLOCK_ECO_DRC))"
  }
  set open_nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  set open_nets [lsort -unique $open_nets]
  utl::warn FLW 956 "clock_eco: [regexp -all {violation type} $report] markers left, routing the [llength $open_nets] nets they name again"
  file copy -force $::env(CLOCK_ECO_OUTPUT) $route_db
}
file delete $route_db $::env(ECO_OPEN_NETS) $::env(ECO_OPEN_AREAS) $::env(ECO_ROUTED_NETS)
utl::info FLW 957 "clock_eco: routed with no marker left after $mends mends"
