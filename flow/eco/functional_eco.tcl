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

# Held wires of a net with a non-default rule, as obstructions that keep
# other nets at the rule's spacing. The router sees a held net as special
# wiring and applies no rule to it, so wires routed beside a held clock trunk
# kept only the layer's own spacing. Each metal box of a path that carries
# the rule gets a ring of obstructions as wide as the rule's extra spacing;
# tapered paths, at the pins, keep the layer's spacing as the router left
# them. The strips are no wider than the layer's minimum spacing, so they
# take no wide-metal spacing.
proc rule_keepout {block net wire} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return {}
  }
  set boxes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ruled 0
  set after_point 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 {
        set ruled 0
        set after_point 0
      }
      11 {
        set ruled 1
      }
      4 - 5 {
        if {$after_point && $ruled} {
          set shape [$wire getShape [$decoder getJunctionId]]
          lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          odb::delete_dbShape $shape
        }
        set after_point 1
      }
      6 - 7 {
        if {$ruled} {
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
              lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        }
        set after_point 1
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  set keepout {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set extra [expr {min([$layer_rule getSpacing] - [$layer getSpacing], [$layer getSpacing])}]
    if {$extra <= 0} {
      continue
    }
    foreach {sx1 sy1 sx2 sy2} [list \
        [expr {$x1 - $extra}] $y2 [expr {$x2 + $extra}] [expr {$y2 + $extra}] \
        [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] $y1 \
        [expr {$x1 - $extra}] $y1 $x1 $y2 \
        $x2 $y1 [expr {$x2 + $extra}] $y2] {
      lappend keepout [odb::dbObstruction_create $block $layer $sx1 $sy1 $sx2 $sy2]
    }
  }
  return $keepout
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

# routing step
# As in the release's ECO script, nets without wires are routed in a session
# of their own while every other net holds its wires as special wiring.
if {[info exists ::env(FUNCTIONAL_ROUTE_DB)]} {
  read_db $::env(FUNCTIONAL_ROUTE_DB)
  source $kit/fastroute.tcl
  set block [ord::get_db_block]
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
  set keep_rules [expr {![info exists ::env(FUNCTIONAL_CLOCK_RULES)] || $::env(FUNCTIONAL_CLOCK_RULES)}]
  set keepout {}
  set held {}
  set routed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$wire eq "NULL"} {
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
    if {$keep_rules} {
      lappend keepout {*}[rule_keepout $block $net $wire]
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
  utl::info FLW 972 "functional_eco: [llength $held] nets keep their wires, [llength $routed] go to the router"
  utl::info FLW 977 "functional_eco: [llength $keepout] obstructions hold the rule spacing of held clock wires"
  # A round that changed no net leaves the router only nets without guides,
  # and the router stops on a design without guides (DRT-0626). On release
  # 1.1's top those are the seven unread APB inputs, nets of one pin: there
  # is then nothing to route. A net of two pins or more without a wire or
  # guides is an open, and stops the stage.
  set guided 0
  foreach net $routed {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "functional_eco: [$net getName] has neither a wire nor guides"
    }
  }
  if {$guided == 0} {
    utl::info FLW 979 "functional_eco: none of the [llength $routed] nets without wires has guides, nothing to route"
    close [open $::env(FUNCTIONAL_DRC) w]
  } else {
    detailed_route -no_pin_access -single_step_dr -output_drc $::env(FUNCTIONAL_DRC) -verbose 1
    foreach {offset marker_cost} {0 0 -2 8 -5 8} {
      drt::step_dr 7 $offset 3 8 $marker_cost 8 0.95 1 1
      if {[detailed_route_num_drvs] <= 100} {
        break
      }
    }
    set offsets {0 -1 -2 -3 -4 -5 -6}
    for {set pass 0} {$pass < 5 && [detailed_route_num_drvs] > 0} {incr pass} {
      drt::step_dr 7 [lindex $offsets [expr {$pass % 7}]] 8 8 [expr {32 << min($pass / 7, 3)}] 16 0.95 0 0
    }
    drt::step_end
  }
  foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
  }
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

# both repair corners, as in the flow, with the lanes' views
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach file $::env(FUNCTIONAL_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $file
  }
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
set masters_before {}
foreach inst [$block getInsts] {
  dict set locations_before [$inst getName] [$inst getLocation]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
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
    lappend reconnected [$old getName]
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
# By name: the handles sort by their memory address, which moves with the
# size of the environment, and the order in which the database frees objects
# decides where it puts the repair's new cells and nets.
foreach name [lsort -unique $reconnected] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_dead $net
  }
}
utl::info FLW 961 "functional_eco: [llength $removed] gates removed with the old cones"

# placement
# Each new cell starts at the mean place of the routed cells that it
# connects to, and cells that touch only new cells at the mean of their
# neighbours, over a few rounds.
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

# Row pieces under routed M1 and M2 wires are blocked while new cells are
# legalised, every routed cell locked. The router checks no held wire
# against a cell, so a new cell under one would have that net routed again,
# and such rerouted nets made most of the markers against held wires on the
# first patched top.
proc legalise {cells} {
  global block tech locations_before
  if {$cells eq ""} {
    return
  }
  set locked {}
  set free {}
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $locations_before [$inst getName]] && ![dict exists $free [$inst getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
  set margin [[$tech findLayer M2] getSpacing]
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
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
    if {[dict exists $locations_before $name] && ![dict exists $free $name]
        && [dict get $locations_before $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved} {
    error "functional_eco: legalisation moved $moved routed cells"
  }
}
legalise $new_cells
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
# New flops get leaf buffers of their own. Each flop belongs to the nearest
# leaf buffer of its own clock, and the new flops of one leaf, up to twelve
# at a time in order of x, hang on a new buffer of that leaf's size placed
# beside that leaf, so that they are clocked at the leaf's level of the tree
# and no routed leaf takes more load. Hung on the routed leaves instead, at
# most four to a leaf, the new flops of release 1.1's top read up to 55.0 ps
# of clock-pin slew at TT (u_regs.corrected[0]), where the SDC's limit of
# 60 ps holds at SS too.
# The new buffers' input comes from a copy of the leaf's parent driver
# (same cell, fed from the driver's own input net, placed beside it) that
# drives the new buffers alone, so that the routed parent net keeps its
# load and its wires. Fed from the parent net itself and placed at their
# flops' centre, the new buffers took the parent nets from 44.9 to 65.7 ps
# at SS: the ECO's router routed those nets again 36 to 38 per cent longer,
# with about twice the vias (run record Clock slew 3). A driver whose input net
# carries a non-default rule (a lane crossing) gets no copy, since its input
# net would be routed again without the crossing's layout; its new buffers
# hang on the parent net, beside their leaves, and that net is routed again.
set max_leaf_flops 12
set leaf_groups {}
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
  dict lappend leaf_groups [$best getName] [list $flop $x]
}
set leaf_count 0
set leaf_of {}
set drive_count 0
set feed_of {}
# the net that the new leaf buffers of a parent net hang on
proc leaf_feed {parent} {
  global block prefix feed_of drive_count
  set name [$parent getName]
  if {[dict exists $feed_of $name]} {
    return [dict get $feed_of $name]
  }
  set driver ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set output [$iterm getMTerm]
    }
  }
  set input ""
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
  }
  if {$input eq ""} {
    error "functional_eco: clock net $name has no buffer driving it from a clock net"
  }
  set rule [[$input getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    utl::info FLW 984 "functional_eco: new leaf buffers on $name itself, since the input net of [$driver getName] carries [$rule getName]"
    dict set feed_of $name $parent
    return $parent
  }
  incr drive_count
  set copy [odb::dbInst_create $block [$driver getMaster] "${prefix}_clkleaf_drive_$drive_count"]
  set net [odb::dbNet_create $block "${prefix}_clkleaf_drive_net_$drive_count"]
  $net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [$output getName]] connect $net
  set box [$driver getBBox]
  $copy setLocation [$box xMax] [$box yMin]
  $copy setPlacementStatus PLACED
  utl::info FLW 984 "functional_eco: [$copy getName] ([[$copy getMaster] getName]) beside [$driver getName] on [[$input getNet] getName] drives the new leaf buffers of $name"
  dict set feed_of $name $net
  return $net
}
foreach name [lsort [dict keys $leaf_groups]] {
  set leaf_net [$block findNet $name]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set parent [$iterm getNet]
    }
  }
  if {$parent eq ""} {
    error "functional_eco: leaf buffer [$leaf_buffer getName] has no clock input"
  }
  set members [lsort -integer -index 1 [dict get $leaf_groups $name]]
  set pieces [expr {([llength $members] + $max_leaf_flops - 1) / $max_leaf_flops}]
  set size [expr {([llength $members] + $pieces - 1) / $pieces}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set piece [lrange $members $first [expr {$first + $size - 1}]]
    incr leaf_count
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${prefix}_clkleaf_$leaf_count"]
    set net [odb::dbNet_create $block "${prefix}_clkleaf_net_$leaf_count"]
    $net setSigType CLOCK
    set feed [leaf_feed $parent]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach member $piece {
      set flop [lindex $member 0]
      [$flop findITerm CLK] connect $net
      dict set leaf_of [$flop getName] $net
    }
    set box [$leaf_buffer getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 978 "functional_eco: [$buffer getName] ([[$buffer getMaster] getName]) on [$feed getName] beside [$leaf_buffer getName], [llength $piece] new flops"
  }
}
foreach item $added_flops {
  lassign $item flop clock
  lassign [centre $flop] x y
  set best [dict get $leaf_of [$flop getName]]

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

# timing of the patch
# The copied cones come as synthesized, without the flow's repairs, and
# their loads hang on routed nets: on the second patched top
# u_scoreboard.release_ptr[0] drove 26.3 fF in place of 4.6, its output slew
# was 338 ps, and the release's worst path (to u_dispatch.bc_sel[0]) missed
# setup by 168 ps after extraction, with 148 pins over their slew limit.
# That top had been repaired on global-route parasitics, which the
# incremental router gives only to the nets that it routes, so every held
# net counted as wireless. Placement estimates of every net are used
# instead. On that routed top they read -140.7 ps where extraction read
# -168.3 on the patch's paths, and -14.3 where it read +13.7 on the
# release's own, so setup is repaired with a margin (FUNCTIONAL_SETUP_MARGIN)
# after the slew and capacitance repair. Hold is not repaired here: the
# estimates miss the routed clock tree's wires and read up to -41 ps at FF
# on the release's own top, whose extracted hold is met; the scan links get
# their hold buffers in the timing rounds below. The resizer destroys the wires of every
# net on a cell it changes, so the wires are detached while it runs. Marking
# the routed cells dont_touch instead stops it (ODB-0370 on their pins when
# it buffers a net).
set ::env(SIGNOFF_MODE) both
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
source $kit/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set detached {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    $wire detach
    lappend detached [$net getName] $wire
  }
}
global_route -end_incremental
# A timing round on the routed patch reads the extraction over the
# estimates, one read for each corner: every net then has its extracted
# parasitics, and a net that the resizer changes gets a placement estimate
# again. Without the estimates first, a changed net had none, and the first
# round read +8.9 ps where extraction after its route read -10.8.
estimate_parasitics -placement
if {[info exists ::env(FUNCTIONAL_SPEF)]} {
  read_spef -corner slow $::env(FUNCTIONAL_SPEF)
  read_spef -corner fast $::env(FUNCTIONAL_SPEF)
}
global_route -start_incremental
puts "functional_eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
repair_design -verbose
repair_timing -setup -setup_margin $::env(FUNCTIONAL_SETUP_MARGIN) -skip_buffer_removal -verbose

# Hold of the scan links, in a timing round only, where the parasitics are
# extracted: each SI pin under the margin at the worst corner gets hold
# buffers (BUFx2, about 12 ps at FF each) ahead of it. The first patched top
# missed hold by 1.1 ps on a new link (u_dispatch.lane_set[3]/SI), and a
# hold buffer on each of the 50 new links in the fourth try took cells that
# the timing repair needed. Functional paths of the patch met hold on every
# try, and the resizer's own hold repair stopped on the global router's
# congestion (GRT-0232) in the first.
if {[info exists ::env(FUNCTIONAL_SPEF)]} {
  set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
  set hold_step 12.0
  set hold_count 0
  set hold_pins 0
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $::env(FUNCTIONAL_HOLD_MARGIN)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set flop [$iterm getInst]
    set buffers [expr {int(ceil(($::env(FUNCTIONAL_HOLD_MARGIN) - $slack) / $hold_step))}]
    utl::info FLW 975 "functional_eco: [get_full_name $pin] hold [format %.1f $slack] ps, $buffers hold buffers"
    incr hold_pins
    for {set i 0} {$i < $buffers} {incr i} {
      set buffer [odb::dbInst_create $block $hold_master "${prefix}_hold_[incr hold_count]"]
      set link_net [odb::dbNet_create $block "${prefix}_hold_net_$hold_count"]
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $link_net
      $buffer setLocation {*}[centre $flop]
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $link_net
    }
  }
  utl::info FLW 976 "functional_eco: $hold_count hold buffers on $hold_pins scan inputs"
}

# A routed cell that the resizer made larger keeps its place if the larger
# cell overlaps no other routed cell there, and gets its own size back
# otherwise, so that no routed cell moves. In a timing round, a cell that
# the ECO added (absent from the release's database, whose cells
# FUNCTIONAL_RELEASE_INSTANCES lists) keeps its new size and is legalised
# again with the new cells, and its nets are routed again: on the second
# patched top of commit 123b79a, the third round's upsizing of the new
# count logic (u_regs.corrected[6] to u_regs.ecc_count[13]) was given back
# for lack of room, and the path missed setup by 2.2 ps at sign-off (run
# record Clock slew 3).
set release_cells {}
if {[info exists ::env(FUNCTIONAL_RELEASE_INSTANCES)]} {
  set source [open $::env(FUNCTIONAL_RELEASE_INSTANCES)]
  foreach name [split [read -nonewline $source] \n] {
    dict set release_cells $name 1
  }
  close $source
  if {[dict size $release_cells] == 0} {
    error "functional_eco: no instances in $::env(FUNCTIONAL_RELEASE_INSTANCES)"
  }
}
set replaced {}
set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $locations_before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / 5000}]} {$x <= [$box xMax] / 5000} {incr x} {
    for {set y [expr {[$box yMin] / 5000}]} {$y <= [$box yMax] / 5000} {incr y} {
      dict lappend boxes $x,$y $inst
    }
  }
}
set kept 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set clash [expr {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]}]
  for {set x [expr {[$box xMin] / 5000}]} {!$clash && $x <= [$box xMax] / 5000} {incr x} {
    for {set y [expr {[$box yMin] / 5000}]} {$y <= [$box yMax] / 5000} {incr y} {
      if {![dict exists $boxes $x,$y]} {
        continue
      }
      foreach other [dict get $boxes $x,$y] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          set clash 1
          break
        }
      }
    }
  }
  if {$clash && [dict size $release_cells] && ![dict exists $release_cells $name]} {
    lappend replaced $inst
  } elseif {$clash} {
    replace_cell $name [dict get $masters_before $name]
    incr restored
  } else {
    incr kept
  }
}
utl::info FLW 974 "functional_eco: $kept routed cells resized in place, $restored given their size back"
utl::info FLW 985 "functional_eco: [llength $replaced] cells of the ECO resized and placed again"
puts "functional_eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach {name wire} $detached {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
  }
}
set new_cells [lmap inst [$block getInsts] {
  if {[dict exists $locations_before [$inst getName]]} continue
  set inst
}]
utl::info FLW 973 "functional_eco: [llength $new_cells] new cells after the repair"
legalise [concat $new_cells $replaced]

# nets to route again: new, with other pins, on a routed cell of another
# size, or with M1 or M2 wires over a new or resized cell, which the router
# would not check against it. A threshold-voltage swap keeps its cell's
# layout, and so its wires.
set vt_suffix {_ASAP7_75t_[A-Z]+$}
set changed_cells $new_cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]
      || [regsub $vt_suffix [dict get $masters_before $name] {}] eq [regsub $vt_suffix [[$inst getMaster] getName] {}]} {
    continue
  }
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set margin [[$tech findLayer M1] getSpacing]
foreach inst $changed_cells {
  set box [$inst getBBox]
  add_area [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
set nearby 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $touched $name]} {
    continue
  }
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
# step above. Markers that it leaves, and those against held wires that it
# does not see, are mended after the timing ECO with every wire in place
# (flow/eco/route_mend.tcl).
set route_db [file rootname $::env(FUNCTIONAL_OUTPUT)]_open.odb
write_db $route_db
set ::env(FUNCTIONAL_ROUTE_DB) $route_db
set ::env(FUNCTIONAL_OPEN_NETS) [file rootname $::env(FUNCTIONAL_OUTPUT)]_open.nets
set ::env(FUNCTIONAL_ROUTED_NETS) [file rootname $::env(FUNCTIONAL_OUTPUT)]_routed.nets
set route_log $::env(FUNCTIONAL_DRC).log
close [open $route_log w]
set open_nets {}
set attempts 0
while {1} {
  set sink [open $::env(FUNCTIONAL_OPEN_NETS) w]
  puts $sink [join $open_nets \n]
  close $sink
  set start [file size $route_log]
  if {![catch {exec openroad -exit -no_init -threads [ord::thread_count] $eco_script |& tee -a $route_log >@ stdout 2>@ stderr} message]} {
    break
  }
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
}
file delete $route_db $::env(FUNCTIONAL_OPEN_NETS)
set source [open $::env(FUNCTIONAL_DRC)]
set markers [regexp -all {violation type} [read $source]]
close $source
utl::info FLW 969 "functional_eco: the router left $markers markers"

set sink [open $::env(FUNCTIONAL_CELLS) w]
puts $sink "added [join [lmap inst $new_cells {$inst getName}] { }]"
puts $sink "removed [join $removed { }]"
close $sink
