source $::env(FSED_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# port cells by their pins
# Each output's last register, with the inverter and buffers between it and
# the pin, and each input's buffer, are moved from the global placement to
# the rows beside the pin: in the north and south margins, or in the spine's
# rows at the west edge. The wire between spine and edge is then one
# register-to-register path. Only a chain of single loads is followed, so a
# cell whose output is also read in the spine stays where it was placed.
proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]] == 1}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL" && [single_load $net]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match SDFH* $master]} {
      break
    }
    set inputs [signal_inputs $inst]
    if {![regexp {^(BUF|INV|HB)} $master] || [llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

proc input_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return {}
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  return [list $inst]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# targets: cell k of a port's chain in row band k, four rows a band, spread
# over the band by the pin's index so that the legaliser moves them little
proc place_by_pin {inst x y edge depth spread} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set master [$inst getMaster]
  set row [expr {1 + 4 * $depth + $spread % 4}]
  switch -- $edge {
    north {set y [expr {[$die yMax] - $row * $row_height}]}
    south {set y [expr {$row * $row_height}]}
    west {
      set x [expr {$row * [$master getWidth]}]
      set y [expr {$y - $row_height / 2}]
    }
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set moved 0
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [pin_centre $bterm] x y
  if {$y >= [$die yMax] - $dbu} {
    set edge north
  } elseif {$y <= [$die yMin] + $dbu} {
    set edge south
  } elseif {$x <= [$die xMin] + $dbu} {
    set edge west
  } else {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cells [output_cells $bterm]
  } else {
    set cells [input_cells $bterm]
  }
  set depth 0
  foreach inst $cells {
    place_by_pin $inst $x $y $edge $depth $index
    incr depth
    incr moved
  }
  incr index
}
utl::info FLW 941 "place_post: $moved port cells moved beside the pins of $index ports"

# scan chains
# Chains are stitched by location once the port cells stand by their pins,
# and never mix clocks: 64 to 70 for clk, 71 for apb_pclk.
set core_flops {}
set apb_flops {}
foreach flop [scan_flops $block] {
  set port [scan_clock_port $block $flop]
  switch -- $port {
    clk {lappend core_flops $flop}
    apb_pclk {lappend apb_flops $flop}
    default {error "place_post: [$flop getName] is clocked from $port"}
  }
}
scan_stitch_rows $core_flops 64 70 540 {*.first$*}
scan_stitch_rows $apb_flops 71 71 540 {*.first$*}

# The chains' gates are new, and the port buffering has passed: each gate
# stands by its chain's last flop, and a buffer by its port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 64} {$chain <= 71} {incr chain} {
  set gate [$block findInst "scan_out_gate_$chain"]
  set last [[[$gate findITerm A] getNet] getITerms]
  foreach iterm $last {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      $gate setLocation [$box xMin] [$box yMin]
      $gate setPlacementStatus PLACED
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set gate_net [odb::dbNet_create $block "scan_out_gate_net_$chain"]
  [$gate findITerm Y] disconnect
  [$gate findITerm Y] connect $gate_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  lassign [pin_centre $port] x y
  place_by_pin $buffer $x $y west 0 $chain

  # the chain's first flop reads the port through a buffer by the pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set flop_net [odb::dbNet_create $block "scan_in_buffer_net_$chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $flop_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $flop_net
  lassign [pin_centre $port] x y
  place_by_pin $buffer $x $y west 1 $chain
}
global_connect
