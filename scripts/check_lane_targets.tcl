# The placed lane and its flow settings against the floorplan and scan
# targets. openroad -exit scripts/check_lane_targets.tcl, with CHECK_DB (the
# placed lane), CHECK_FLOORPLAN_DB (the floorplan before taps), CHECK_CONFIG
# (the flow's config.mk) and CHECK_LIMITS (the lane's limits file) set.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_lane_targets: FAIL $message"
}
proc note {message} {
  puts "check_lane_targets: $message"
}

foreach name {CHECK_DB CHECK_FLOORPLAN_DB CHECK_CONFIG CHECK_LIMITS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_lane_targets: FAIL $name is not set or missing"
    exit 1
  }
}

# targets
set utilization_target 0.56
set utilization_tolerance 0.01
set channel_target 14.0
set chains_target 8
set chain_limit 540
set slvt_limit 0.25
set first_stage {*.first$*}

# flow settings
proc setting {text name} {
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "$name is not set in $::env(CHECK_CONFIG)"
  }
  return $value
}
set file [open $::env(CHECK_CONFIG)]
set config [read $file]
close $file
set file [open $::env(CHECK_LIMITS)]
set limits [read $file]
close $file
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer

set min_layer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : [setting $config MIN_ROUTING_LAYER]}]
set max_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : [setting $config MAX_ROUTING_LAYER]}]
if {$min_layer ne "M2"} {
  fail "MIN_ROUTING_LAYER is $min_layer, the lane routes from M2"
}
if {![info exists top_layer] || $max_layer ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $max_layer, the lane's top layer is [expr {[info exists top_layer] ? $top_layer : "not in the limits"}]"
}
set halo_x [setting $config MACRO_ROWS_HALO_X]
set halo_y [setting $config MACRO_ROWS_HALO_Y]

# utilization at the floorplan
proc counted {master} {
  set type [$master getType]
  return [expr {$type eq "BLOCK" || ([string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL})}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[counted $master]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$area / $core_area}]
note [format "utilization at the floorplan %.2f%% (%.1f of %.1f um2)" [expr {100 * $utilization}] [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {[info exists ::env(CHECK_FROZEN_DIE)]} {
  # A netlist built after the freeze sits on the frozen outline: the die must
  # be that outline, and the utilization on it is reported beside the target.
  set die [$block getDieArea]
  set frozen [lmap value $::env(CHECK_FROZEN_DIE) {expr {round($value * $dbu)}}]
  set actual [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$actual ne $frozen} {
    fail "the die is [lmap v $actual {expr {double($v) / $dbu}}], not the frozen outline $::env(CHECK_FROZEN_DIE)"
  }
  note [format "utilization on the frozen outline %.2f%%, beside the target of %.2f%% that set the outline" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization at the floorplan is %.2f%%, the target is %.0f%% within %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}

# placed lane
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# macro columns and orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    if {![regexp {u_ram_s([01])([ab])([eo])} $name -> set copy bank]} {
      fail "macro $name is not a table macro"
      continue
    }
    dict set macros $copy$set$bank $inst
  }
}
if {[dict size $macros] != 8} {
  fail "[dict size $macros] table macros, expected 8"
}
set facing {a0 MY a1 R0 b1 MY b0 R0}
dict for {key inst} $macros {
  set column [string range $key 0 1]
  if {[$inst getOrient] ne [dict get $facing $column]} {
    fail "[$inst getName] is [$inst getOrient], its column faces the channel as [dict get $facing $column]"
  }
}
proc box {key} {
  return [[dict get $::macros $key] getBBox]
}
set track [expr {round(0.048 * $dbu)}]
if {[dict size $macros] == 8} {
  foreach copy {a b} {
    foreach set {0 1} {
      set even [box $copy${set}e]
      set odd [box $copy${set}o]
      if {[$core yMax] - [$even yMax] >= $track} {
        fail "$copy${set}e is not flush with the north edge"
      }
      # one M4 track between the two, for the spacing of the even macro's lowest pin
      if {[$even yMin] - [$odd yMax] != $track || [$odd xMin] != [$even xMin]} {
        fail "$copy${set}o does not stand one track under $copy${set}e"
      }
    }
  }
  if {[[box a0e] xMin] - [$core xMin] >= $site_width} {
    fail "copy A's outer column is not flush with the west edge"
  }
  if {[$core xMax] - [[box b0e] xMax] >= $site_width} {
    fail "copy B's outer column is not flush with the east edge"
  }
  foreach {outer inner} {a0e a1e b1e b0e} {
    set gap [expr {double([[box $inner] xMin] - [[box $outer] xMax]) / $dbu}]
    if {$gap < $channel_target || $gap >= $channel_target + double($site_width) / $dbu} {
      fail "channel between $outer and $inner is $gap um, the target is $channel_target um"
    }
  }
}

# keep-outs
dict for {key inst} $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set rows {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      lappend rows [$row getName]
    }
  }
  set cells {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
      lappend cells [$cell getName]
    }
  }
  if {[llength $rows] || [llength $cells]} {
    fail "[llength $rows] rows and [llength $cells] cells lie within the keep-out of [$inst getName]: [lrange [concat $rows $cells] 0 2]"
  }
}

# pins
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne "M6"} {
          fail "supply pin $name has a shape on $layer, not on the M6 straps"
        }
      } else {
        if {[$shape yMin] != [$die yMin]} {
          fail "pin $name is not on the south edge"
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < [[$tech findLayer $min_layer] getRoutingLevel] || $level > [[$tech findLayer $max_layer] getRoutingLevel]} {
          fail "pin $name is on $layer, outside $min_layer to $max_layer"
        }
      }
    }
  }
  if {$type ni {POWER GROUND}} {
    incr signal_pins
  } elseif {![llength [$bterm getBPins]]} {
    fail "supply $name has no pin"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $max_layer] getRoutingLevel]} {
        fail "supply wire of [$net getName] on [$layer getName], above $max_layer"
        break
      }
    }
  }
}

# scan chains
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [output_net $inst]]
    }
  }
  return $found
}
# the port or cell that drives a net, through buffers and inverters
proc root_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            return [root_driver [$input getNet]]
          }
        }
      }
      return [$inst getName]
    }
  }
  return NULL
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
    if {[root_driver [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "scan enable of [$inst getName] does not come from scan_en"
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  } elseif {[string match ICG* $master]} {
    if {[root_driver [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "test enable of clock gate [$inst getName] does not come from scan_en"
    }
  }
}

set chains 0
set longest 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  set chain $chains
  incr chains
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while 1 {
    if {[llength $loads] != 1} {
      fail "chain $chain branches or breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      break
    }
    set last [$object getName]
    if {[dict get $flops $last]} {
      fail "$last is on two chains"
      break
    }
    dict set flops $last 1
    incr length
    set loads [scan_loads [[$object findITerm QN] getNet]]
  }
  if {$last ne "" && [string match $first_stage $last]} {
    fail "chain $chain ends on a synchronizer's first stage, $last"
  }
  if {$length > $chain_limit} {
    fail "chain $chain holds $length flops, more than $chain_limit"
  }
  set longest [expr {max($longest, $length)}]
}
if {$chains != $chains_target} {
  fail "$chains chains, the lane has $chains_target"
}
set loose [llength [lmap {name on} $flops {expr {$on ? [continue] : $name}}]]
if {$loose} {
  fail "$loose scan flops are on no chain"
}
note "[dict size $flops] scan flops in $chains chains, the longest $longest"

# threshold voltages
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![counted $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
note [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
if {$slvt > $slvt_limit * $cells} {
  fail [format "SLVT is %.1f%% of the cells, more than %.0f%%" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
}

if {[llength $failures]} {
  puts "check_lane_targets: FAIL, [llength $failures] problems"
  exit 1
}
puts "check_lane_targets: PASS utilization, keep-outs, $signal_pins pins on the south edge, macro columns, chains, layers $min_layer to $max_layer"
