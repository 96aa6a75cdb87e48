set kit $::env(KIT_DIR)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
read_db $::env(MEND_INPUT)
source $kit/fastroute.tcl
set block [ord::get_db_block]

# wires as text, to name the nets that the router changes
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 {
        lappend items [[$decoder getLayer] getName]
      }
      4 - 5 {
        lappend items [$decoder getPoint]
      }
      6 - 7 {
        set via [$decoder getTechVia]
        if {$via eq "NULL"} {
          set via [$decoder getVia]
        }
        lappend items [$via getName]
      }
      8 {
        set id [$decoder getJunctionId]
        lappend items [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $items
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    dict set before [$net getName] [wire_text $net]
  }
}

# Non-default rules are taken off while the router checks, and put back
# after. On the release's top every marker that this view found (32) was the
# double spacing of a clock net's rule, against supply rails or signals 18 to
# 27 nm away on M1 and M2, where the layers' own minimum is 18 nm, and the
# router moved clock trunks to mend them.
# Release 1.1's trunks left this stage with every path tapered, where the
# rounds had kept their rule, so the wires of the clock nets are kept as
# copies and put back where the mend left their shapes as they were.
set keep_rules [expr {![info exists ::env(MEND_CLOCK_RULES)] || $::env(MEND_CLOCK_RULES)}]
set rules {}
set copies {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
    if {$keep_rules && [$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      lappend copies $net $copy
    }
  }
}

# One pass over the whole top with every wire in place finds the markers
# (rip-up mode 3 keeps every wire and routes only open nets), and passes in
# rip-up mode 0 then route again only the nets that a marker names. In the
# ECO's own routing sessions the held wires are special wiring, and the
# router missed corner spacing and end-of-line keep-out against them, and
# left slivers below the minimum width among its patches there.
detailed_route -no_pin_access -single_step_dr -output_drc $::env(MEND_DRC) -verbose 1
drt::step_dr 7 0 8 8 32 16 0.95 3 0
set found [detailed_route_num_drvs]
utl::info FLW 980 "route_mend: $found markers with every wire in place"
set offsets {0 -1 -2 -3 -4 -5 -6}
for {set pass 0} {$pass < 8 && [detailed_route_num_drvs] > 0} {incr pass} {
  drt::step_dr 7 [lindex $offsets [expr {$pass % 7}]] 8 8 [expr {32 << min($pass / 4, 3)}] 16 0.95 0 0
  utl::info FLW 981 "route_mend: [detailed_route_num_drvs] markers after pass [expr {$pass + 1}]"
}
set left [detailed_route_num_drvs]
drt::step_end
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
set kept 0
foreach {net copy} $copies {
  if {[$net getWire] ne "NULL" && [wire_text $net] eq [dict get $before [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    incr kept
  } else {
    odb::dbWire_destroy $copy
  }
}
if {$keep_rules} {
  utl::info FLW 983 "route_mend: wires of $kept of [expr {[llength $rules] / 2}] clock nets kept with their rule"
}

set changed {}
dict for {name text} $before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [wire_text $net] ne $text} {
    lappend changed $name
  }
}
set sink [open $::env(MEND_NETS) w]
puts $sink [join $changed \n]
close $sink
utl::info FLW 982 "route_mend: $found markers found, $left left, wires of [llength $changed] nets changed"
write_db $::env(MEND_OUTPUT)
