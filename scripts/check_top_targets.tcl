# The placed or routed top against the floorplan, threshold voltage, scan and
# routing targets. openroad -exit scripts/check_top_targets.tcl, with
# CHECK_DB (the top's database), CHECK_LANE_DB (the lane's final database),
# CHECK_LANE_NETLIST (the lane's final netlist), CHECK_CONFIG (the top's
# config.mk) and CHECK_LIMITS (the top's limits file) set.

set failures {}
set item_failures {}
proc fail {item message} {
  lappend ::failures $item
  dict incr ::item_failures $item
  if {[dict get $::item_failures $item] <= 5} {
    puts "check_top_targets: FAIL $item: $message"
  }
}
proc note {message} {
  puts "check_top_targets: $message"
}
proc verdict {item summary} {
  if {[dict exists $::item_failures $item]} {
    set count [dict get $::item_failures $item]
    puts "check_top_targets: FAIL $item[expr {$count > 5 ? ", $count problems, the first 5 shown" : ""}]"
  } else {
    puts "check_top_targets: PASS $item, $summary"
  }
}

foreach name {CHECK_DB CHECK_LANE_DB CHECK_LANE_NETLIST CHECK_CONFIG CHECK_LIMITS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_top_targets: FAIL $name is not set or missing"
    exit 1
  }
}

# targets
# The limits can be tightened from the environment, never loosened.
proc limit {name value} {
  if {[info exists ::env($name)]} {
    return [expr {min($::env($name), $value)}]
  }
  return $value
}
set channel_limit [limit CHANNEL_LIMIT 10.0]
set chain_limit [limit CHAIN_LIMIT 600]
set slvt_limit [limit SLVT_LIMIT 0.25]
set lanes_target 8
set lane_chains 8
set chains_target 72
set apb_chain 71
set first_stage {*.first$*}

# flow settings
set file [open $::env(CHECK_CONFIG)]
set config [read $file]
close $file
set file [open $::env(CHECK_LIMITS)]
set limits [read $file]
close $file
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  set max_layer $::env(MAX_ROUTING_LAYER)
} elseif {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)\s*$} $config -> max_layer]} {
  set max_layer "not set"
}

read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# lanes and their rows
# Lanes 0 to 3 stand in the north row as drawn and lanes 4 to 7 in the south
# row mirrored about x, column k holding lanes k and k + 4, west to east.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fsed_lane"} {
    if {[regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    } else {
      fail rows "lane instance [$inst getName] has no lane number"
    }
  }
}
if {[dict size $lanes] != $lanes_target} {
  fail rows "[dict size $lanes] lanes, expected $lanes_target"
}
for {set index 0} {$index < $lanes_target} {incr index} {
  if {![dict exists $lanes $index]} {
    fail rows "u_lane$index is missing"
  }
}
dict for {index inst} $lanes {
  set box [$inst getBBox]
  set orient [expr {$index < 4 ? "R0" : "MX"}]
  if {![$inst isPlaced]} {
    fail rows "u_lane$index is not placed"
  }
  if {[$inst getOrient] ne $orient} {
    fail rows "u_lane$index is [$inst getOrient], its row takes $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail rows "u_lane$index lies outside the core"
  }
}
if {[dict size $lanes] == $lanes_target} {
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set first [[dict get $lanes [lindex $row 0]] getBBox]
    foreach index [lrange $row 1 end] {
      if {[[[dict get $lanes $index] getBBox] yMin] != [$first yMin]} {
        fail rows "u_lane$index is [format %.3f [um [expr {[[[dict get $lanes $index] getBBox] yMin] - [$first yMin]}]]] um off its row"
      }
    }
  }
  for {set column 0} {$column < 4} {incr column} {
    set north [[dict get $lanes $column] getBBox]
    set south [[dict get $lanes [expr {$column + 4}]] getBBox]
    if {[$north xMin] != [$south xMin]} {
      fail rows "u_lane$column and u_lane[expr {$column + 4}] are [format %.3f [um [expr {[$north xMin] - [$south xMin]}]]] um apart in x, one column"
    }
    if {[$north yMin] <= [$south yMax]} {
      fail rows "u_lane$column does not stand north of u_lane[expr {$column + 4}]"
    }
  }
}
verdict rows "lanes 0 to 3 in the north row (R0), 4 to 7 in the south row (MX)"

# channels between neighbouring lanes
set widest 0.0
if {[dict size $lanes] == $lanes_target} {
  foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set gap [um [expr {[[[dict get $lanes $east] getBBox] xMin] - [[[dict get $lanes $west] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $channel_limit + 1e-6} {
      fail channels [format "u_lane%d to u_lane%d is %.3f um, more than %.1f um" $west $east $gap $channel_limit]
    } elseif {$gap < 0} {
      fail channels [format "u_lane%d overlaps u_lane%d by %.3f um" $west $east [expr {-$gap}]]
    }
  }
} else {
  fail channels "not measured without all $lanes_target lanes"
}
verdict channels [format "widest %.3f um of %.1f" $widest $channel_limit]

# threshold voltages of the top's own cells
proc counted {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}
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
set share [expr {double($slvt) / max($cells, 1)}]
if {!$cells} {
  fail slvt_top "no standard cells in $::env(CHECK_DB)"
} elseif {$share > $slvt_limit} {
  fail slvt_top [format "SLVT is %.1f%% of the top's %d cells, more than %.0f%%" [expr {100 * $share}] $cells [expr {100 * $slvt_limit}]]
}
verdict slvt_top [format "%d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]

# threshold voltages of the lane's final netlist
set file [open $::env(CHECK_LANE_NETLIST)]
set lane_cells 0
set lane_slvt 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_(L|R|SL))\s} $line -> master vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr lane_cells
    if {$vt eq "SL"} {
      incr lane_slvt
    }
  }
}
close $file
set lane_share [expr {double($lane_slvt) / max($lane_cells, 1)}]
if {!$lane_cells} {
  fail slvt_lane "no standard cells in $::env(CHECK_LANE_NETLIST)"
} elseif {$lane_share > $slvt_limit} {
  fail slvt_lane [format "SLVT is %.1f%% of the lane's %d cells, more than %.0f%%" [expr {100 * $lane_share}] $lane_cells [expr {100 * $slvt_limit}]]
}
verdict slvt_lane [format "%d of %d cells (%.1f%%)" $lane_slvt $lane_cells [expr {100 * $lane_share}]]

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
# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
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
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [clock_root [[$inst findITerm CLK] getNet]]
      }
      if {[is_buffer $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            return [clock_root [$input getNet]]
          }
        }
      }
      return [$inst getName]
    }
  }
  return NULL
}
# A cell gated by scan_en, such as the AND at each scan_out pin, passes the chain on.
proc scan_gate {inst iterm} {
  set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] && $other ne $iterm ? $other : [continue]}}]
  return [expr {[llength $inputs] == 1 && [root_driver [[lindex $inputs 0] getNet]] eq "scan_en"}]
}
# scan inputs, lane scan pins and scan outputs that a net reaches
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
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list lane $inst $chain]
    } elseif {[is_buffer $inst] || [scan_gate $inst $iterm]} {
      lappend found {*}[scan_loads [output_net $inst]]
    }
  }
  return $found
}

# chain lengths inside the lane
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(CHECK_LANE_DB)
set lane_block [[$lane_db getChip] getBlock]
set lane_length {}
for {set chain 0} {$chain < $lane_chains} {incr chain} {
  set port [$lane_block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail chains "the lane has no scan_in\[$chain\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    incr length
    set loads [scan_loads [[[lindex $loads 0 1] findITerm QN] getNet]]
  }
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "scan_out\[$chain\]"} {
    fail chains "the lane's chain $chain does not reach scan_out\[$chain\] ([llength $loads] scan loads after $length flops)"
  }
  dict set lane_length $chain $length
}

# chains of the top
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail chains "[llength $plain] of the top's flip-flops are not scan flops, such as [lindex $plain 0]"
}

set chains 0
set longest 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  set chain $chains
  incr chains
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  set clocks {}
  while 1 {
    if {[llength $loads] != 1} {
      if {$last eq "" && ![llength $loads]} {
        fail chains "chain $chain: scan_in\[$chain\] reaches no scan input, the chain is not stitched"
      } else {
        fail chains "chain $chain branches or breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}] ([llength $loads] scan loads)"
      }
      break
    }
    lassign [lindex $loads 0] kind object lane_chain
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail chains "chain $chain ends on $object"
      }
      break
    }
    if {$kind eq "lane"} {
      regexp {u_lane(\d+)$} [$object getName] -> lane
      if {$chain != $lane_chains * $lane + $lane_chain} {
        fail chains "chain $chain enters [$object getName] at scan_in\[$lane_chain\]"
      }
      if {[dict exists $lane_length $lane_chain]} {
        incr length [dict get $lane_length $lane_chain]
      }
      set last "[$object getName]/scan_out\[$lane_chain\]"
      dict set clocks clk 1
      set loads [scan_loads [[$object findITerm "scan_out\[$lane_chain\]"] getNet]]
      continue
    }
    set last [$object getName]
    if {[dict get $flops $last]} {
      fail chains "$last is on two chains"
      break
    }
    dict set flops $last 1
    dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
    incr length
    set loads [scan_loads [[$object findITerm QN] getNet]]
  }
  set clock [expr {$chain == $apb_chain ? "apb_pclk" : "clk"}]
  if {[dict size $clocks] && [dict keys $clocks] ne [list $clock]} {
    fail chains "chain $chain is clocked by [dict keys $clocks], not $clock alone"
  }
  if {[string match $first_stage $last]} {
    fail chains "chain $chain ends on a synchronizer's first stage, $last"
  }
  if {$length > $chain_limit} {
    fail chains "chain $chain holds $length flops, more than $chain_limit"
  }
  set longest [expr {max($longest, $length)}]
  if {$chain >= $lanes_target * $lane_chains} {
    lappend own_chains $length
  }
}
if {[info exists own_chains]} {
  note "the top's own chains hold [join $own_chains {, }] flops"
}
if {$chains != $chains_target} {
  fail chains "$chains chains, the top has $chains_target"
}
set loose [llength [lmap {name on} $flops {expr {$on ? [continue] : $name}}]]
if {$loose} {
  fail chains "$loose of the top's scan flops are on no chain"
}
verdict chains "$chains chains, the longest $longest flops of $chain_limit"

# pins on their edges
# The stream, clock and reset are on the south edge next to the memory
# controller, the output channels on the north edge, and APB, interrupt and
# test on the west edge.
set edges {
  south {in_* clk rst_n}
  north {out0_* out1_*}
  west {apb_* irq scan_in* scan_out* scan_en test_mode}
}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail pins "port $name belongs to no interface"
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  if {![llength $shapes]} {
    fail pins "port $name has no pin"
    continue
  }
  foreach shape $shapes {
    set on_edge [dict get [list \
      south [expr {[$shape yMin] == [$die yMin]}] \
      north [expr {[$shape yMax] == [$die yMax]}] \
      west [expr {[$shape xMin] == [$die xMin]}]] $side]
    if {!$on_edge} {
      fail pins "pin $name is not on the $side edge"
    }
  }
  incr placed_pins
}
verdict pins "$placed_pins pins on their interfaces' edges"

# routing layers
if {![info exists top_layer]} {
  fail layers "the limits file gives no top layer"
} elseif {$max_layer ne $top_layer} {
  fail layers "MAX_ROUTING_LAYER is $max_layer, the top's top layer is $top_layer"
}
set max_level [expr {[$tech findLayer $max_layer] eq "NULL" ? 0 : [[$tech findLayer $max_layer] getRoutingLevel]}]
if {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] != $max_level} {
  fail layers "the database routes to level [$block getMaxRoutingLayer], $max_layer is level $max_level"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
        fail layers "pin [$bterm getName] is on [[$shape getTechLayer] getName], above $max_layer"
      }
    }
  }
}
set routed 0
set above {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $max_level} {
        lappend above [$net getName]
        break
      }
    }
  }
}
if {[llength $above]} {
  fail layers "[llength $above] signal nets have wires above $max_layer, such as [lindex $above 0]"
}
if {$routed} {
  verdict layers "pins and $routed routed nets up to $max_layer"
} else {
  verdict layers "pins and flow setting up to $max_layer; the database has no signal wires yet"
}

if {[llength $failures]} {
  puts "check_top_targets: FAIL, [llength $failures] problems in [lsort -unique $failures]"
  exit 1
}
puts "check_top_targets: PASS"
