set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaf buffers of the register tree, clock gates' branches left out
proc behind_gate {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![string match BUF* $name]} {
      return 0
    }
    set inst $driver
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[string match SDFH* [$load getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {![behind_gate $inst]} {
        lappend leaves $inst
      }
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts_post: the clock tree has no leaf buffers"
}

# centres of the standard cell grid's M5 VDD straps, away from the macros
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDX] > [$wire getDY]} {
      continue
    }
    set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
    set clear 1
    foreach pin $::table_clock_pins {
      set box [[$pin getInst] getBBox]
      if {$centre > [$box xMin] - round(1.08 * $dbu) && $centre < [$box xMax] + round(1.08 * $dbu)} {
        set clear 0
      }
    }
    if {$clear} {
      lappend straps $centre
    }
  }
}
set straps [lsort -unique -integer $straps]

# table macro clocks
# Each macro gets a buffer of its own beside its clock pin, a twin of the
# nearest leaf buffer fed from the same net, so that it is clocked with the
# registers around it. Its 25 fF pin would slow a leaf that it shared.
foreach pin $::table_clock_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name [string map {. _ / _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_table_$name]
  set net [odb::dbNet_create $block clknet_table_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # In the channel that the pin faces, on the nearest M5 supply strap. At the
  # end of a row, against the macro's halo, the buffer's current ran 5 um
  # along the rails and dropped 2.9 mV, over the lane's 0.4% share.
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set width [[$buffer getMaster] getWidth]
  set buffer_x ""
  foreach strap $straps {
    if {($strap - $x) * $side > round(1.5 * $dbu) &&
        ($buffer_x eq "" || abs($strap - $x) < abs($buffer_x - $x))} {
      set buffer_x $strap
    }
  }
  if {$buffer_x eq ""} {
    error "cts_post: no M5 strap in the channel beside [$macro getName]"
  }
  $buffer setLocation [expr {$buffer_x - $width / 2}] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 911 [format "cts_post: %s clocked by %s, twin of %s (%.1f um away)" \
    [$macro getName] [$buffer getName] [$nearest getName] [expr {double($best) / $dbu}]]
}

# tree buffers on straps
# With FSED_CLOCK_STRAPS = 1 the tree's root, branch and delay buffers, which
# switch every cycle and draw the most current, stand on the nearest M5 strap
# away from the macros. At 952 ps a BUFx12f branch buffer at the end of a row
# against a macro's halo, 4 um from a strap, dropped VSS by 0.438%, and with
# the branch buffers moved a delay buffer of the root there dropped VDD by
# 0.406%.
if {[info exists ::env(FSED_CLOCK_STRAPS)] && $::env(FSED_CLOCK_STRAPS)} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_(0|\d+_\d+_\d+)_|delaybuf_)} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set centre [expr {$x + $width / 2}]
    set nearest ""
    foreach strap $straps {
      if {$nearest eq "" || abs($strap - $centre) < abs($nearest - $centre)} {
        set nearest $strap
      }
    }
    $inst setLocation [expr {$nearest - $width / 2}] $y
    incr moved
  }
  utl::info FLW 913 "cts_post: $moved root, branch and delay buffers of the tree moved onto M5 straps"
}

global_connect
detailed_placement

# port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold repair at both corners
repair_design_helper
repair_timing_helper -setup

# Hold repair may use the kit's delay cells, which the platform's *xp*
# pattern bars. A scan link takes one of them where it would take two or
# three buffers.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
