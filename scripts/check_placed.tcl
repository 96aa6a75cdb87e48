# Constraints, macros and supplies of a placed database, for one mode.
# openroad -exit scripts/check_placed.tcl, with CHECK_DB, CHECK_SDC,
# CHECK_LIBS (Liberty files, slow corner) and SIGNOFF_MODE set.
# Optional: CHECK_MACRO_ORIENT (default R0 MY), CHECK_PIN_LAYER (default M4).

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_placed: FAIL $message"
}

foreach name {CHECK_DB CHECK_SDC CHECK_LIBS SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_placed: FAIL $name is not set"
    exit 1
  }
}
set orients [expr {[info exists ::env(CHECK_MACRO_ORIENT)] ? $::env(CHECK_MACRO_ORIENT) : {R0 MY}}]
set pin_layer [expr {[info exists ::env(CHECK_PIN_LAYER)] ? $::env(CHECK_PIN_LAYER) : "M4"}]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# Every object query of the SDC that finds nothing is recorded, unless it
# was asked with -quiet.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(CHECK_SDC) does not read: $message"
}
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach item $unmatched {
  fail "constraint matches nothing: $item"
}

# unconstrained endpoints, unclocked registers, loops
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in scan shift the registers behind the gates, and what they alone feed,
# show as unconstrained here. Those are counted apart, since sign-off times
# them, and every other unconstrained endpoint fails.
proc gated_register {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc fed_by_gated_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[gated_register $inst]} {
      return 1
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [fed_by_gated_register [$input getNet]]
        }
      }
    }
  }
  return 0
}
proc behind_held_gate {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    return [expr {[$port getNet] ne "NULL" && [fed_by_gated_register [$port getNet]]}]
  }
  # odb escapes the brackets of flattened instance names, STA prints them bare
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return 0
  }
  return [expr {[gated_register [$iterm getInst]] || ([$iterm getNet] ne "NULL" && [fed_by_gated_register [$iterm getNet]])}]
}

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set held 0
foreach line [split [string trim $setup_report] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {$::env(SIGNOFF_MODE) eq "shift" && [behind_held_gate $line]} {
    incr held
    continue
  }
  fail "timing setup ($::env(SIGNOFF_MODE)): $line"
}
if {$held} {
  puts "check_placed: note: $held endpoints in scan shift are behind clock gates held open by SE, which OpenSTA leaves untimed"
}

# macros
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_pitch
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    fail "macro $name is off the site grid in x"
  }
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_pitch} {
        incr off_track
      }
    }
  }
  if {$off_track} {
    fail "macro $name has $off_track pins off the $pin_layer tracks"
  }
  if {[$macro getOrient] ni $orients} {
    fail "macro $name is [$macro getOrient], allowed: $orients"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] <= $name} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# supply pins
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    } else {
      dict set supply_nets [$net getName] 1
    }
  }
}
foreach ::grid_net [dict keys $supply_nets] {
  with_output_to_variable grid_report {
    set ::grid_code [catch {check_power_grid -net $::grid_net} ::grid_message]
  }
  if {$::grid_code || [regexp {PSM-00(38|39|69)|[Uu]nconnected} $grid_report]} {
    set shapes [regexp -all {PSM-0038} $grid_report]
    set pins [regexp -all -inline {Unconnected instance \S+} $grid_report]
    fail "grid of $::grid_net does not reach $shapes shapes and [llength $pins] instance pins: [lrange [lmap pin $pins {lindex $pin 2}] 0 4]"
  }
}

if {[llength $failures]} {
  puts "check_placed: FAIL, [llength $failures] problems in $::env(CHECK_DB) ($::env(SIGNOFF_MODE))"
  exit 1
}
puts "check_placed: PASS $::env(CHECK_DB) ($::env(SIGNOFF_MODE)): constraints, [llength $macros] macros, supplies"
