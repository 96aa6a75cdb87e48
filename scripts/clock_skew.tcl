# KIT_DIR=build/kit/asap7 FSED_LANE_LEF=LEF SKEW_DB=ODB SKEW_CORNER=slow|typical|fast [SKEW_SPEF=SPEF]
#   [SKEW_LIMIT_PS=PS] openroad -exit -no_init scripts/clock_skew.tcl
# Reads the top's clock arrivals on a trial tree, one corner a session, in
# the functional mode of the project's SDC. The sign-off's clocks check
# judges the routed top; this script serves the trees before routing.
set root [file normalize [file dirname [info script]]/..]
set kit $root/$::env(KIT_DIR)
set corner $::env(SKEW_CORNER)
set corner_lib [dict get {slow SS typical TT fast FF} $corner]

# cells and lane views
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(FSED_LANE_LEF)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_lib}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
set lane_lib [file dirname $::env(FSED_LANE_LEF)]/fsed_lane_$corner.lib
if {[file exists $lane_lib]} {
  read_liberty $lane_lib
} else {
  puts "note: no lane timing view at $lane_lib, so the lanes' clock pins carry no insertion delay"
}
read_db $::env(SKEW_DB)

# parasitics
# Without a SPEF the clock wires take the tree's own M5 estimate.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "spef [file tail $::env(SKEW_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/fsed_top.sdc

# arrivals at every register
# The latencies are the helper's own, midway between early and late, with the
# lanes' clock pins left out as the sign-off leaves them out.
lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $means]} {
  error "clock_skew: core_clk has no propagated arrival at any register"
}
set mean [lindex [dict values $means] 0]

# registers on port paths
set ports [get_ports -filter "direction == input"]
set ports [lmap port $ports {
  if {[get_name $port] in {clk apb_pclk}} continue
  set port
}]
set port_registers {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $ports] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set outputs {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
  if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
    lappend outputs [$end pin]
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  dict set port_registers [get_full_name $pin] 1
}

# regions of the floorplan
set block [ord::get_db_block]
set north_lane [[$block findInst u_lane0] getBBox]
set south_lane [[$block findInst u_lane4] getBBox]
proc region {pin} {
  global north_lane south_lane
  set y [[[sta::sta_to_db_inst [$pin instance]] getBBox] yMin]
  if {$y >= [$north_lane yMax]} {
    return north
  }
  if {$y < [$south_lane yMin]} {
    return south
  }
  if {$y >= [$north_lane yMin] || $y < [$south_lane yMax]} {
    return channel
  }
  return spine
}

set worst 0
set worst_pin ""
set counted 0
foreach label {north south channel spine} {
  set sum($label) 0
  set count($label) 0
  set low($label) 1e9
  set high($label) -1e9
  set port_count($label) 0
}
dict for {pin corners} $pins {
  set latency [lindex [dict values $corners] 0]
  set label [region $pin]
  set sum($label) [expr {$sum($label) + $latency}]
  incr count($label)
  set low($label) [expr {min($low($label), $latency)}]
  set high($label) [expr {max($high($label), $latency)}]
  if {[dict exists $port_registers [get_full_name $pin]]} {
    incr counted
    incr port_count($label)
    set off [expr {abs($latency - $mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin "[get_full_name $pin] at [format %.1f [expr {$latency * 1e12}]]"
    }
  }
}
if {$counted == 0} {
  error "clock_skew: no register of core_clk lies on a port path"
}

# clock-pin slew
set slew 0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set value [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  if {$value > $slew} {
    set slew $value
    set slew_pin [get_full_name $pin]
  }
}

# clock buffers
set buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    incr buffers
  }
}

if {$buffers == 0} {
  error "clock_skew: the database has no clock tree"
}

set ps 1e12
puts "clock_skew: $corner, $parasitics, period [get_property [get_clocks core_clk] period] ps"
puts [format "figure %s mean_arrival_ps %.1f (%d registers)" $corner [expr {$mean * $ps}] [dict size $pins]]
puts [format "figure %s port_skew_ps %.1f (%d port registers; %s)" $corner [expr {$worst * $ps}] $counted $worst_pin]
puts [format "figure %s clock_buffers %d" $corner $buffers]
puts [format "figure %s clock_pin_slew_ps %.1f (%s)" $corner [expr {$slew * $ps}] $slew_pin]
foreach label {north south channel spine} {
  if {$count($label)} {
    puts [format "figure %s %s_arrival_ps %.1f (%.1f to %.1f, %d registers, %d on ports)" $corner $label \
      [expr {$sum($label) / $count($label) * $ps}] [expr {$low($label) * $ps}] [expr {$high($label) * $ps}] \
      $count($label) $port_count($label)]
  }
}
foreach lane [get_cells -filter "ref_name == fsed_lane" *] {
  set pin [get_pins [get_full_name $lane]/clk]
  puts [format "figure %s lane_clock_ps %s %.1f" $corner [get_full_name $lane] [get_property $pin arrival_max_rise]]
}
puts [format "figure %s setup_ps %.1f" $corner [expr {[sta::worst_slack_cmd max] * $ps}]]
puts [format "figure %s hold_ps %.1f" $corner [expr {[sta::worst_slack_cmd min] * $ps}]]

if {[info exists ::env(SKEW_LIMIT_PS)] && $worst * $ps > $::env(SKEW_LIMIT_PS)} {
  puts "clock_skew: port skew [format %.1f [expr {$worst * $ps}]] ps is over $::env(SKEW_LIMIT_PS) ps at $corner"
  exit 1
}
