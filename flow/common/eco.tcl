set kit $::env(KIT_DIR)
set eco_script [info script]
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) $::env(ECO_MAX_LAYER)

# segments, vias and patches of a routed wire
# A wire with junctions or virtual paths, which the router never writes,
# returns nothing and is routed again.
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

# areas to search by location, in bins of 5 um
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

# check step
# The router counts no marker between a routed net and a held wire, which
# it sees as special wiring, and a check in the router's own session sees
# its copy of the design. On the top of the first clean make signoff two
# corner-spacing markers of that kind, each between a rerouted net and a
# held one, reached sign-off. The area around each routed net is therefore
# checked again in a session of its own, with every wire in place, and each
# marker between two nets that names a routed one goes to the mend loop. A
# check box reports false markers near its edges, so only markers within
# 1 um of a net's extent count, in a box 4 um wider.
if {[info exists ::env(ECO_CHECK_DB)]} {
  read_db $::env(ECO_CHECK_DB)
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set source [open $::env(ECO_ROUTED_NETS)]
  set routed_names [split [read -nonewline $source] \n]
  close $source
  set found {}
  set count 0
  foreach name $routed_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach shape [wire_shapes [$net getWire]] {
      if {[llength $shape] == 3} {
        lappend xs [lindex $shape 1]
        lappend ys [lindex $shape 2]
      } else {
        lappend xs [lindex $shape 1] [lindex $shape 3]
        lappend ys [lindex $shape 2] [lindex $shape 4]
      }
    }
    if {$xs eq ""} {
      continue
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y2 [tcl::mathfunc::max {*}$ys]
    set margin [expr {4 * $scale}]
    set check_file [file rootname $::env(ECO_CHECK_DB)]_check.rpt
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
      -output_file $check_file -marker_name eco_check_[incr count]
    set source [open $check_file]
    set text [read $source]
    close $source
    file delete $check_file
    foreach {marker type sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set names [lsort -unique [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]]
      set inside [expr {$bx1 * $scale >= $x1 - $scale && $by1 * $scale >= $y1 - $scale
                        && $bx2 * $scale <= $x2 + $scale && $by2 * $scale <= $y2 + $scale}]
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
  set sink [open $::env(ECO_DRC) a]
  foreach marker [dict values $found] {
    puts $sink $marker
  }
  close $sink
  utl::info FLW 950 "eco: [dict size $found] markers against held wires around [llength $routed_names] routed nets"
  exit
}

# routing step
# The nets without wires are routed in a session of their own, and every
# other net holds its wires as special wiring meanwhile. Otherwise the
# router's first three passes visit every routed net of the die again (on
# the top at 4 threads, a tenth of the first pass took 5.5 minutes), and it
# keeps its own copy of the design between two calls in one session.
if {[info exists ::env(ECO_ROUTE_DB)]} {
  read_db $::env(ECO_ROUTE_DB)
  source $kit/fastroute.tcl
  set block [ord::get_db_block]

  set opened 0
  if {[info exists ::env(ECO_OPEN_NETS)]} {
    set source [open $::env(ECO_OPEN_NETS)]
    foreach name [split [read -nonewline $source] \n] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr opened
      }
    }
    close $source
  }

  # wires near stubborn markers, which name only a macro or a supply
  if {[info exists ::env(ECO_OPEN_AREAS)]} {
    set source [open $::env(ECO_OPEN_AREAS)]
    foreach line [split [read -nonewline $source] \n] {
      if {[llength $line] == 4} {
        add_area {*}$line
      }
    }
    close $source
  }

  set keep_rules [expr {![info exists ::env(ECO_CLOCK_RULES)] || $::env(ECO_CLOCK_RULES)}]
  set keepout {}
  set held {}
  set routed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial]} {
      continue
    }
    if {$wire eq "NULL"} {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend routed $net
      }
      continue
    }
    set shapes [wire_shapes $wire]
    set near 0
    if {$areas ne ""} {
      foreach shape $shapes {
        if {[llength $shape] == 3} {
          lassign $shape via x1 y1
          set x2 $x1
          set y2 $y1
        } else {
          lassign $shape layer x1 y1 x2 y2
        }
        if {[in_area $x1 $y1 $x2 $y2]} {
          set near 1
          break
        }
      }
    }
    if {$shapes eq "" || $near} {
      odb::dbWire_destroy $wire
      lappend routed $net
      incr opened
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
  utl::info FLW 933 "eco: [llength $held] nets keep their wires, $opened more opened"
  utl::info FLW 951 "eco: [llength $keepout] obstructions hold the rule spacing of held clock wires"

  # Pin access is read from the database, where the ECO session wrote it
  # with every net in place. Run here, it skips the pins of the held nets,
  # and the router then stops on them (DRT-0300).
  # The router's own schedule starts with three passes that route every
  # opened net again, 10 to 13 minutes each for the 91 nets of one top ECO.
  # They stop here once 100 markers or fewer are left. The router then
  # mends markers tile by tile, in seconds, where above 100 it sweeps the
  # whole die, and such a pass had not reached a tenth after 5 minutes.
  detailed_route -no_pin_access -single_step_dr -output_drc $::env(ECO_DRC) -verbose 1
  foreach {offset marker_cost} {0 0 -2 8 -5 8} {
    drt::step_dr 7 $offset 3 8 $marker_cost 8 0.95 1 1
    if {[detailed_route_num_drvs] <= 100} {
      break
    }
  }
  set offsets {0 -1 -2 -3 -4 -5 -6}
  for {set pass 0} {$pass < $::env(ECO_ROUTE_ITERATIONS) && [detailed_route_num_drvs] > 0} {incr pass} {
    drt::step_dr 7 [lindex $offsets [expr {$pass % 7}]] 8 8 [expr {32 << min($pass / 7, 3)}] 16 0.95 0 0
  }
  drt::step_end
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

  set sink [open $::env(ECO_ROUTED_NETS) w]
  puts $sink [join [lmap net $routed {$net getName}] \n]
  close $sink
  write_db $::env(ECO_OUTPUT)
  exit
}

# both repair corners, as in the flow, with the level's own macro views
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach file $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set ::env(SIGNOFF_MODE) both
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $kit/setRC.tcl
source $kit/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The parasitics come from a session of their own (extract.tcl), since
# extraction drops the router's patches from the database it reads.
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# pin shapes of a cell as placed
# A threshold-voltage swap keeps them, and with them the cell's wires.
set master_pins {}
proc cell_pins {inst} {
  global master_pins
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_pins $name]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    dict set master_pins $name [lsort $shapes]
  }
  return [list [dict get $master_pins $name] [$inst getLocation] [$inst getOrient]]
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

# cells and nets as routed
set cells_before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set cells_before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] [cell_pins $inst]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# repair with the extracted parasitics
# The resizer destroys the wires of every net on a cell it resizes, pins
# unchanged or not, so the wires are detached while it runs.
global_route -start_incremental
set detached {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    $wire detach
    lappend detached [$net getName] $wire
  }
}
repair_design -verbose

# buffers over their own slew limit
# repair_design mends slew at the loads but left seven buffers whose output
# was over the limit (a BUFx3 driving four lane pins 160 um apart on the
# third top). Each is sized up one step at a time until it meets the limit.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach {-> pin} [regexp -all -inline -line {^(\S+/Y)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set sized 0
for {set step 0} {$step < 4} {incr step} {
  set changed 0
  foreach pin [slew_violators] {
    set inst [[sta::find_pin $pin] instance]
    set name [get_full_name $inst]
    set master [get_name [$inst liberty_cell]]
    if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size vt]} {
      continue
    }
    set index [lsearch -exact $buffer_sizes $size]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
      continue
    }
    set larger [lindex $buffer_sizes [expr {$index + 1}]]_$vt
    replace_cell $name $larger
    utl::info FLW 939 "eco: $name $master -> $larger for its output slew"
    incr changed
  }
  if {$changed == 0} {
    break
  }
  incr sized $changed
}
utl::info FLW 929 "eco: $sized buffer sizes raised for output slew"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
foreach {name wire} $detached {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
  }
}

# Cells whose outline and pins are unchanged, threshold-voltage swaps
# included, are locked during legalisation and placed again after it.
# Left free, legalisation moved enough of their neighbours that the first
# top ECO routed 718 nets again and left 328 markers.
set locked {}
set added 0
set swapped 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master_before width height pins
  if {$width != [$master getWidth] || $height != [$master getHeight] || $pins ne [cell_pins $inst]} {
    incr resized
    continue
  }
  if {$master_before ne [$master getName]} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 934 "eco: $added cells added, $removed removed, $resized resized with new pins, $swapped swapped in threshold voltage only"
utl::info FLW 932 "eco: [llength $locked] unchanged cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets are routed again where their pins changed: a cell added, removed,
# resized to other pins or moved, or a pin swapped.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 3] ne [cell_pins $inst]} {
    dict set changed_cells $name $inst
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      dict set touched $name $net
      break
    }
  }
}

# Kept wires on M1 and M2 over a changed cell are routed again as well.
# The router checks no held wire against a cell, so such a wire would short
# the cell's new pins unseen or block their access for good (about 70
# markers that no iteration removed, after 323 hold buffers on the lane).
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set margin [[$tech findLayer M1] getSpacing]
dict for {name inst} $changed_cells {
  set box [$inst getBBox]
  add_area [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# nets with pins within 2 um of a changed cell
set nearby 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {$boxes eq ""} {
    continue
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {![in_area [expr {$x1 - 2000}] [expr {$y1 - 2000}] [expr {$x2 + 2000}] [expr {$y2 + 2000}]]} {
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
      dict set touched [$net getName] $net
      incr nearby
      break
    }
  }
}

utl::info FLW 930 "eco: [dict size $changed_cells] cells with new or moved pins, [dict size $touched] nets to route again, $nearby of them for wires over those cells"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The global router also destroys the wires of every net on a resized cell,
# and those of the nets kept are restored from copies. Detached instead,
# they changed its guides: one new net was led to M7 over a lane, and two
# markers stayed there through 64 iterations. Without any change no copies
# are made, so that a clean database passes through as it was written
# before, and a wire lost all the same is routed again.
set wired {}
set copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    lappend wired $net
    if {$added + $removed + $resized + $swapped + [dict size $touched] > 0} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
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
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    dict set touched [$net getName] $net
  }
}
utl::info FLW 938 "eco: wires of $restored nets restored after global routing"

# A clean database, or one with threshold-voltage swaps alone, keeps every
# wire and passes through.
if {[dict size $touched] == 0} {
  close [open $::env(ECO_DRC) w]
  write_db $::env(ECO_OUTPUT)
  exit
}
global_connect
pin_access
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
utl::info FLW 937 "eco: $open nets without wires go to the router"

# The router can stop on a pin without an access point (DRT-1231). The
# nets of that pin's cell then lose their wires too, and routing starts
# again. The error carries only its code, so the pin's name is read from
# the router's log.
# Each route stops after 10 passes on markers, since markers against held
# wires outlast any number of them. Markers left are mended on the route's
# result, three times at most: first the nets they name are routed again,
# then also every wire within 1 um of them, and the last time with all
# passes. A marker against a macro or a supply names no held net, and on the
# top one stayed through 64 iterations until its neighbours were opened.
set route_db [file rootname $::env(ECO_OUTPUT)]_open.odb
set open_list [file rootname $::env(ECO_OUTPUT)]_open.nets
set area_list [file rootname $::env(ECO_OUTPUT)]_open.areas
set route_log $::env(ECO_DRC).log
close [open $route_log w]
write_db $route_db
set ::env(ECO_ROUTE_DB) $route_db
set ::env(ECO_OPEN_NETS) $open_list
set ::env(ECO_OPEN_AREAS) $area_list
set ::env(ECO_ROUTED_NETS) [file rootname $::env(ECO_OUTPUT)]_routed.nets
set all_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 40}]
set ::env(ECO_ROUTE_ITERATIONS) [expr {min(10, $all_iterations)}]
set open_nets {}
set open_areas {}
set attempts 0
set mends 0
while {1} {
  set sink [open $open_list w]
  puts $sink [join $open_nets \n]
  close $sink
  set sink [open $area_list w]
  puts $sink [join $open_areas \n]
  close $sink
  set start [file size $route_log]
  if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] $eco_script |& tee -a $route_log >@ stdout 2>@ stderr} message]} {
    set source [open $route_log]
    seek $source $start
    set output [read $source]
    close $source
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name] || [incr attempts] > 5} {
      error "eco: routing failed: $message"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    set cell_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend cell_nets [$net getName]
      }
    }
    utl::warn FLW 931 "eco: no access to $pin_name, routing the nets of [$inst getName] again: $cell_nets"
    lappend open_nets {*}$cell_nets
    continue
  }

  set ::env(ECO_CHECK_DB) $::env(ECO_OUTPUT)
  set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] $eco_script |& tee -a $route_log >@ stdout 2>@ stderr} message]
  unset ::env(ECO_CHECK_DB)
  if {$failed} {
    error "eco: check of the routed nets failed: $message"
  }
  set source [open $::env(ECO_DRC)]
  set report [read $source]
  close $source
  if {![regexp {violation type} $report] || $mends == 3} {
    break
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
  set open_areas {}
  if {$mends > 0} {
    set scale [$block getDbUnitsPerMicron]
    foreach {-> x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
      lappend open_areas [list [expr {round(($x1 - 1) * $scale)}] [expr {round(($y1 - 1) * $scale)}] \
        [expr {round(($x2 + 1) * $scale)}] [expr {round(($y2 + 1) * $scale)}]]
    }
  }
  if {$open_nets eq "" && $open_areas eq ""} {
    break
  }
  if {[incr mends] == 3} {
    set ::env(ECO_ROUTE_ITERATIONS) $all_iterations
  }
  utl::warn FLW 935 "eco: [regexp -all {violation type} $report] markers left, routing the [llength $open_nets] nets they name\
    [expr {$open_areas eq "" ? "" : "and the wires near them "}]again with $::env(ECO_ROUTE_ITERATIONS) iterations"
  file copy -force $::env(ECO_OUTPUT) $route_db
}
file delete $route_db $open_list $area_list $::env(ECO_ROUTED_NETS)
utl::info FLW 936 "eco: [regexp -all {violation type} $report] markers left after $mends mends"
