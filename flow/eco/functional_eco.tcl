set kit $::env(KIT_DIR)
set eco_script [info script]
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7

# Signal wires as shapes, and areas searched by location, as in the
# release's timing ECO (flow/common/eco.tcl), which stays as released.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set after_point 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        set after_point 0
      }
      4 - 5 {
        if {$after_point} {
          set shape [$wire getShape [$decoder getJunctionId]]
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
        lappend shapes [list $via {*}[$shape getViaXY]]
        odb::delete_dbShape $shape
        set after_point 1
      }
      8 {
        set id [$decoder getJunctionId]
        lassign [$decoder getPoint] x y
        lappend shapes [list [$decoder getLayer] \
          [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
          [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
      }
      9 - 10 - 11 {}
      default {
        set shapes {}
        break
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

set areas {}
proc add_area {x1 y1 x2 y2} {
  global areas
  for {set x [expr {$x1 / 5000}]} {$x <= $x2 / 5000} {incr x} {
    for {set y [expr {$y1 / 5000}]} {$y <= $y2 / 5000} {incr y} {
      dict lappend areas $x,$y [list $x1 $y1 $x2 $y2]
    }
  }
}
proc in_area {x1 y1 x2 y2} {
  global areas
  for {set x [expr {$x1 / 5000}]} {$x <= $x2 / 5000} {incr x} {
    for {set y [expr {$y1 / 5000}]} {$y <= $y2 / 5000} {incr y} {
      if {[dict exists $areas $x,$y]} {
        foreach area [dict get $areas $x,$y] {
          lassign $area ax1 ay1 ax2 ay2
          if {$x1 <= $ax2 && $x2 >= $ax1 && $y1 <= $ay2 && $y2 >= $ay1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# check of the routed nets
# As in the release's ECO, the area of the routed nets is checked again in a
# session of its own, with every wire in place, and a marker between two nets
# that names a routed one goes to the mend loop. The whole area is checked in
# one call, since each call sets the design up again (about 12 s on the top,
# so one call a net took 40 minutes for 1,600 nets). The box is 4 um wider
# than the routed wires, and its edges report false markers, so only markers
# inside the wires' extent count.
if {[info exists ::env(FUNCTIONAL_CHECK_DB)]} {
  read_db $::env(FUNCTIONAL_CHECK_DB)
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set margin [expr {4 * $scale}]
  set source [open $::env(FUNCTIONAL_ROUTED_NETS)]
  set routed_names [split [read -nonewline $source] \n]
  close $source
  set xs {}
  set ys {}
  foreach name $routed_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {[llength $shape] == 3} {
        lappend xs [lindex $shape 1]
        lappend ys [lindex $shape 2]
      } else {
        lappend xs [lindex $shape 1] [lindex $shape 3]
        lappend ys [lindex $shape 2] [lindex $shape 4]
      }
    }
  }
  set found {}
  if {$xs ne ""} {
    set x1 [tcl::mathfunc::min {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y2 [tcl::mathfunc::max {*}$ys]
    set check_file [file rootname $::env(FUNCTIONAL_CHECK_DB)]_check.rpt
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
      -output_file $check_file -marker_name functional_check
    set source [open $check_file]
    set text [read $source]
    close $source
    file delete $check_file
    foreach {marker type sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set names [lsort -unique [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]]
      set inside [expr {$bx1 * $scale >= $x1 && $by1 * $scale >= $y1 && $bx2 * $scale <= $x2 && $by2 * $scale <= $y2}]
      set ours 0
      foreach item $names {
        if {$item in $routed_names || [string map {\\ {}} $item] in $routed_names} {
          set ours 1
        }
      }
      if {[llength $names] >= 2 && $inside && $ours} {
        dict set found "$type $bx1 $by1 $bx2 $by2 $layer" $marker
      }
    }
  }
  set sink [open $::env(FUNCTIONAL_DRC) a]
  foreach marker [dict values $found] {
    puts $sink $marker
  }
  close $sink
  utl::info FLW 970 "functional_eco: [dict size $found] markers against held wires around [llength $routed_names] routed nets"
  exit
}

# routing step
# As in the release's ECO script, nets without wires are routed in a session
# of their own while every other net holds its wires as special wiring. The
# router does not check corner spacing against special wiring, which left
# about one marker for every 17 routed nets, each against a held wire. The
# nets named by such markers are therefore given back to the router with
# their wires as ordinary nets (FUNCTIONAL_REGULAR_NETS), so that it checks
# and mends them together.
if {[info exists ::env(FUNCTIONAL_ROUTE_DB)]} {
  read_db $::env(FUNCTIONAL_ROUTE_DB)
  source $kit/fastroute.tcl
  set block [ord::get_db_block]
  set regular {}
  if {[info exists ::env(FUNCTIONAL_REGULAR_NETS)]} {
    set source [open $::env(FUNCTIONAL_REGULAR_NETS)]
    foreach name [split [read -nonewline $source] \n] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set regular [$net getName] 1
      }
    }
    close $source
  }
  if {[info exists ::env(FUNCTIONAL_OPEN_NETS)]} {
    set source [open $::env(FUNCTIONAL_OPEN_NETS)]
    foreach name [split [read -nonewline $source] \n] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    close $source
  }
  set held {}
  set routed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$wire eq "NULL" || [dict exists $regular [$net getName]]} {
      lappend routed $net
      continue
    }
    set shapes [wire_shapes $wire]
    if {$shapes eq ""} {
      odb::dbWire_destroy $wire
      lappend routed $net
      continue
    }
    # the router stops on guides of special nets
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $swire {*}$shape NONE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  utl::info FLW 972 "functional_eco: [llength $held] nets keep their wires, [llength $routed] go to the router,\
    [dict size $regular] of them with their wires"
  # The first passes route every net in their tiles again (rip-up mode 1),
  # which a mend, whose nets all have wires, must not do. A mend starts with
  # one pass in rip-up mode 3, which keeps every wire and finds the markers
  # among the nets given back, and the passes that route again only the nets
  # of a marker (mode 0) then mend them. With those nets held, the router saw
  # none of them.
  detailed_route -no_pin_access -single_step_dr -output_drc $::env(FUNCTIONAL_DRC) -verbose 1
  set mend [expr {[info exists ::env(FUNCTIONAL_MEND)] && $::env(FUNCTIONAL_MEND)}]
  if {$mend} {
    drt::step_dr 7 0 8 8 32 16 0.95 3 0
  } else {
    foreach {offset marker_cost} {0 0 -2 8 -5 8} {
      drt::step_dr 7 $offset 3 8 $marker_cost 8 0.95 1 1
      if {[detailed_route_num_drvs] <= 100} {
        break
      }
    }
  }
  set offsets {0 -1 -2 -3 -4 -5 -6}
  for {set pass 0} {$pass < 5 && [detailed_route_num_drvs] > 0} {incr pass} {
    drt::step_dr 7 [lindex $offsets [expr {$pass % 7}]] 8 8 [expr {32 << min($pass / 7, 3)}] 16 0.95 0 0
  }
  drt::step_end
  foreach item $held {
    lassign $item net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $new setIsConnectedToTerm $to_term
      $new setIsJumper $jumper
    }
  }
  set sink [open $::env(FUNCTIONAL_ROUTED_NETS) w]
  puts $sink [join [lmap net $routed {$net getName}] \n]
  close $sink
  write_db $::env(FUNCTIONAL_OUTPUT)
  exit
}

set prefix $::env(FUNCTIONAL_PREFIX)
read_db $::env(FUNCTIONAL_INPUT)
source $kit/fastroute.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# the routed top as released
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set locations_before {}
foreach inst [$block getInsts] {
  dict set locations_before [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# references of the patch to the routed design
set new_nets {}
proc find_net {reference} {
  global block new_nets prefix
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block "${prefix}_net_[dict size $new_nets]"]
      }
      return [dict get $new_nets $name]
    }
    register - gate - macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "functional_eco: no instance $name in the routed design"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "functional_eco: $name has no net on $pin"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "functional_eco: no port $name"
      }
      return [$bterm getNet]
    }
    default {
      error "functional_eco: reference $reference is not handled"
    }
  }
}

set added_gates {}
set added_flops {}
proc eco_gate {name master_name connections} {
  global block db prefix added_gates
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master "${prefix}_[string trim $name _]"]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [find_net $reference]
  }
  lappend added_gates $inst
}

# New flops are scan flops of the same drive and flavour, as the flow
# swaps them; their clock, scan enable and chain are joined after placement.
proc eco_flop {name master_name clock data output} {
  global block db added_flops
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    error "functional_eco: no scan twin for $master_name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$inst findITerm D] connect [find_net $data]
  [$inst findITerm QN] connect [find_net $output]
  lappend added_flops [list $inst $clock]
}

set reconnected {}
proc eco_connect {name pin reference} {
  global block reconnected
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "functional_eco: no register $name in the routed design"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $reference]
  if {$old ne "NULL"} {
    lappend reconnected $old
  }
}

source $::env(FUNCTIONAL_PATCH)
utl::info FLW 960 "functional_eco: [llength $added_gates] gates and [llength $added_flops] flip-flops added,\
  [llength $reconnected] register inputs moved to new cones"

# gates that nothing reads any more, back to the registers
set removed {}
proc drop_dead {net} {
  global removed
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![string match ANTENNA* [[[$iterm getInst] getMaster] getName]]} {
        return
      }
      lappend diodes [$iterm getInst]
      continue
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[[$inst getMaster] getType] ne "CORE" || [string match SDFH* [[$inst getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $diodes {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dead $input
    }
  }
}
foreach net [lsort -unique $reconnected] {
  drop_dead $net
}
utl::info FLW 961 "functional_eco: [llength $removed] gates removed with the old cones"

# placement
# Each new cell starts at the mean place of the routed cells that it
# connects to, and cells that touch only new cells at the mean of their
# neighbours, over a few rounds. Legalisation then moves only the new cells.
set new_cells [concat $added_gates [lmap item $added_flops {lindex $item 0}]]
set places {}
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set routed_net [dict exists $nets_before [$net getName]]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        # on a routed net, only its driver counts for a new load
        if {$routed_net && [$iterm isInputSignal] && ![$other isOutputSignal]} {
          continue
        }
        set key [$neighbour getName]
        if {[dict exists $places $key]} {
          lassign [dict get $places $key] x y
        } elseif {[dict exists $locations_before $key]} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs ne ""} {
      dict set places [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    error "functional_eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $locations_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Row pieces under routed M1 and M2 wires are blocked while the new cells
# are legalised. The router checks no held wire against a cell, so a new
# cell under one would have that net routed again, and such rerouted nets
# made most of the markers against held wires on the first patched top.
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set margin [[$tech findLayer M2] getSpacing]
set xs {}
set ys {}
dict for {name place} $places {
  lappend xs [lindex $place 0]
  lappend ys [lindex $place 1]
}
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set rx1 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
set ry1 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
set rx2 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
set ry2 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set pieces {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    set boxes {}
    if {[llength $shape] == 3} {
      lassign $shape via x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] in $low_layers} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[lindex $shape 0] in $low_layers} {
      lappend boxes [lrange $shape 1 4]
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2} {
        continue
      }
      for {set row [expr {($y1 - $margin - $row_base) / $row_height}]} \
          {$row <= ($y2 + $margin - $row_base) / $row_height} {incr row} {
        dict lappend pieces $row [list [expr {$x1 - $margin}] [expr {$x2 + $margin}]]
      }
    }
  }
}
set blockages {}
dict for {row spans} $pieces {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {$merged ne "" && $x1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span x1 x2
    lappend blockages [odb::dbBlockage_create $block $x1 [expr {$row_base + $row * $row_height}] \
      $x2 [expr {$row_base + ($row + 1) * $row_height}]]
  }
}
utl::info FLW 971 "functional_eco: [llength $blockages] row pieces under M1 and M2 wires blocked for legalisation"
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations_before $name] && [dict get $locations_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "functional_eco: legalisation moved $moved routed cells"
}
set far 0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  lassign [centre $inst] cx cy
  set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
}
utl::info FLW 962 "functional_eco: new cells legalised within [format %.1f [expr {$far / 1000.0}]] um of their places"

# clock and scan of the new flops
# Each flop hangs on the nearest leaf buffer of its own clock, found by
# tracing the leaf nets of the routed flops back to their port.
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
            break
          }
        }
      }
    }
  }
  dict set clock_roots $name $root
  return $root
}
set clock_roots {}
set leaves {}
set routed_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $locations_before [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root [clock_root $net]
  lappend routed_flops [list $inst $root]
  if {![dict exists $leaves $root [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves $root [$net getName] [list $net {*}[centre [$iterm getInst]]]
      }
    }
  }
}

# chains of the top, traced from their scan_in ports through hold buffers
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_input [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set length 0
  set net [$bterm getNet]
  while {[set iterm [next_scan_input $net]] ne ""} {
    set flop [$iterm getInst]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length} {
    dict set chain_length $chain $length
  }
}

set max_length 600
set inserted {}
foreach item $added_flops {
  lassign $item flop clock
  lassign [centre $flop] x y
  set best ""
  foreach {name leaf} [dict get $leaves $clock] {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "functional_eco: no leaf of clock $clock"
  }
  [$flop findITerm CLK] connect $best

  set next ""
  foreach entry $routed_flops {
    lassign $entry other root
    set name [$other getName]
    if {$root ne $clock || ![dict exists $chain_of $name]
        || [dict get $chain_length [dict get $chain_of $name]] >= $max_length} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $other
      set next_distance $distance
    }
  }
  if {$next eq ""} {
    error "functional_eco: no chain of clock $clock with room for [$flop getName]"
  }
  set chain [dict get $chain_of [$next getName]]
  set link [$next findITerm SI]
  set previous [$link getNet]
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  $link disconnect
  $link connect [[$flop findITerm QN] getNet]
  dict incr chain_length $chain
  dict lappend inserted $chain [$flop getName]
  utl::info FLW 963 "functional_eco: [$flop getName] on [$best getName], chain $chain before [$next getName]"
}
dict for {chain names} $inserted {
  utl::info FLW 964 "functional_eco: chain $chain takes [llength $names] flops, [dict get $chain_length $chain] in all"
}

# nets to route again: new, with other pins, or with M1 or M2 wires over a
# new cell, which the router would not check against it
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set margin [[$tech findLayer M1] getSpacing]
foreach inst $new_cells {
  set box [$inst getBBox]
  add_area [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
set touched {}
set nearby 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set hit [expr {[$via getBottomLayer] in $low_layers && [in_area $x $y $x $y]}]
    } else {
      lassign $shape layer x1 y1 x2 y2
      set hit [expr {$layer in $low_layers && [in_area $x1 $y1 $x2 $y2]}]
    }
    if {$hit} {
      dict set touched $name $net
      incr nearby
      break
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 965 "functional_eco: [dict size $touched] nets to route, $nearby of them for wires over new cells"

# The global router destroys the wires of nets on cells it sees changed,
# and those are restored from copies.
set copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }
}
global_route -end_incremental
set restored 0
foreach {net copy} $copies {
  if {[$net getWire] eq "NULL"} {
    $copy attach $net
    incr restored
  } else {
    odb::dbWire_destroy $copy
  }
}
utl::info FLW 966 "functional_eco: wires of $restored nets restored after global routing"
global_connect
pin_access

# detailed routing of the open nets, every other wire held, by the routing
# step above, then the check above. Markers left are mended by giving the nets
# that they name back to the router with their wires, six times at most. On
# the first patched top the release's own mends, which route those nets from
# scratch, went from 60 markers to 30, 25 and 13 in three rounds of about 13
# minutes, and a mend of this kind took 25 to 2 in 8 minutes.
set route_db [file rootname $::env(FUNCTIONAL_OUTPUT)]_open.odb
write_db $route_db
set ::env(FUNCTIONAL_ROUTE_DB) $route_db
set ::env(FUNCTIONAL_OPEN_NETS) [file rootname $::env(FUNCTIONAL_OUTPUT)]_open.nets
set ::env(FUNCTIONAL_REGULAR_NETS) [file rootname $::env(FUNCTIONAL_OUTPUT)]_regular.nets
set ::env(FUNCTIONAL_ROUTED_NETS) [file rootname $::env(FUNCTIONAL_OUTPUT)]_routed.nets
set ::env(FUNCTIONAL_MEND) 0
set route_log $::env(FUNCTIONAL_DRC).log
close [open $route_log w]
set open_nets {}
set regular_nets {}
set attempts 0
set mends 0
while {1} {
  set sink [open $::env(FUNCTIONAL_OPEN_NETS) w]
  puts $sink [join $open_nets \n]
  close $sink
  set sink [open $::env(FUNCTIONAL_REGULAR_NETS) w]
  puts $sink [join $regular_nets \n]
  close $sink
  set start [file size $route_log]
  if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] $eco_script |& tee -a $route_log >@ stdout 2>@ stderr} message]} {
    set source [open $route_log]
    seek $source $start
    set output [read $source]
    close $source
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name] || [incr attempts] > 5} {
      error "functional_eco: routing failed: $message"
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "functional_eco: no instance for $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend open_nets [$net getName]
      }
    }
    utl::warn FLW 967 "functional_eco: no access to $pin_name, routing the nets of [$inst getName] again"
    continue
  }
  set ::env(FUNCTIONAL_CHECK_DB) $::env(FUNCTIONAL_OUTPUT)
  set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] $eco_script |& tee -a $route_log >@ stdout 2>@ stderr} message]
  unset ::env(FUNCTIONAL_CHECK_DB)
  if {$failed} {
    error "functional_eco: check of the routed nets failed: $message"
  }
  set source [open $::env(FUNCTIONAL_DRC)]
  set report [read $source]
  close $source
  if {![regexp {violation type} $report] || $mends == 6} {
    break
  }
  set open_nets {}
  set regular_nets [lsort -unique [lmap {-> name} [regexp -all -inline {net:(\S+)} $report] {set name}]]
  set ::env(FUNCTIONAL_MEND) 1
  incr mends
  utl::warn FLW 968 "functional_eco: [regexp -all {violation type} $report] markers left, mending [llength $regular_nets] nets"
  file copy -force $::env(FUNCTIONAL_OUTPUT) $route_db
}
file delete $route_db $::env(FUNCTIONAL_OPEN_NETS) $::env(FUNCTIONAL_REGULAR_NETS) $::env(FUNCTIONAL_ROUTED_NETS)
utl::info FLW 969 "functional_eco: [regexp -all {violation type} $report] markers left after $mends mends"

set sink [open $::env(FUNCTIONAL_CELLS) w]
puts $sink "added [join [lmap inst $new_cells {$inst getName}] { }]"
puts $sink "removed [join $removed { }]"
close $sink
