# sta -no_init -exit -threads N scripts/flat_timing.tcl, one corner and mode a
# session, as scripts/flat_timing.py runs it. FLAT_VIEW is flat (both
# netlists), lane (the lane alone) or top (the top with the lanes' timing
# views). FLAT_SPEF is the flat SPEF that flat_timing.py stitches from both
# levels; without it, the lane's SPEF is read once for each lane with -path.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: error $name is not set"
    exit 1
  }
  return $::env($name)
}
proc input {name} {
  set path [setting $name]
  if {![file readable $path]} {
    puts "flat_timing: error $name $path is missing"
    exit 1
  }
  return $path
}

set view [setting FLAT_VIEW]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set kit [input FLAT_KIT]
set report [setting FLAT_REPORT]
set lanes 8
if {$view ni {flat lane top} || $corner ni {slow fast typical} || $mode ni {func shift}} {
  puts "flat_timing: error unknown view, corner or mode: $view $corner $mode"
  exit 1
}
set tag [dict get {slow SS fast FF typical TT} $corner]
set started [clock seconds]

# libraries of the corner
# The kit holds a second release of SIMPLE_RVT_FF; the flow reads the first
# of each group, and so does this session.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]]
    if {![llength $files]} {
      puts "flat_timing: error no $group $vt library at $tag"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

# netlists and parasitics
# The SDC sets port loads after the parasitics are read, and OpenSTA times a
# later load wrongly until the SPEF is read again, so the nets at the ports
# are read a second time after the constraints.
if {$view eq "lane"} {
  read_verilog [input FLAT_LANE_NETLIST]
  link_design fsed_lane
  set spef [input FLAT_LANE_SPEF]
  read_spef $spef
  set port_spef $spef
  set sdc [input FLAT_LANE_SDC]
} elseif {$view eq "top"} {
  read_liberty [input FLAT_LANE_VIEWS]/fsed_lane_$corner.lib
  read_verilog [input FLAT_TOP_NETLIST]
  link_design fsed_top
  set spef [input FLAT_TOP_SPEF]
  read_spef $spef
  set port_spef $spef
  set sdc [input FLAT_TOP_SDC]
} else {
  read_verilog [input FLAT_LANE_NETLIST]
  read_verilog [input FLAT_TOP_NETLIST]
  link_design fsed_top
  if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
    set spef [input FLAT_SPEF]
    read_spef $spef
    set port_spef [file rootname $spef]_ports.spef
  } else {
    set port_spef [input FLAT_TOP_SPEF]
    read_spef $port_spef
    set lane_spef [input FLAT_LANE_SPEF]
    for {set lane 0} {$lane < $lanes} {incr lane} {
      read_spef -path u_lane$lane $lane_spef
    }
  }
  set sdc [input FLAT_TOP_SDC]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
read_spef $port_spef
set_propagated_clock [all_clocks]

# port budgets
# The SDC counts each port budget from the register nearest the mean clock
# arrival. Timed flat, that mean takes in the lanes' flip-flops, which the
# top's tree clocks apart from its own, so the flat session counts from the
# registers that the top's own session chose (FLAT_REFERENCE) and both
# sessions time the same budgets.
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set source [open $written]
set sdc_lines [split [read $source] "\n"]
close $source
set chosen {}
if {$view eq "flat" && [info exists ::env(FLAT_REFERENCE)]} {
  set chosen $::env(FLAT_REFERENCE)
}
set delays {}
set references {}
set sdc_references {}
foreach line $sdc_lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set sdc_references $clock $pin
    if {[dict exists $chosen $clock]} {
      set line [string map [list "\{$pin\}" "\{[dict get $chosen $clock]\}"] $line]
      set pin [dict get $chosen $clock]
    }
    dict set references $clock $pin
  }
  lappend delays $line
}
if {$view eq "flat"} {
  if {![dict size $chosen] || ![dict size $sdc_references]} {
    puts "flat_timing: error the flat session has no port budget reference of the top's own session"
    exit 1
  }
  dict for {clock pin} $chosen {
    if {![llength [get_pins -quiet $pin]]} {
      puts "flat_timing: error reference pin $pin of $clock is not in the flat netlist"
      exit 1
    }
  }
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  foreach line $delays {
    eval $line
  }
}

# OpenSTA passes no rising edge through an ICG cell whose SE is held at 1,
# which leaves every register behind a clock gate untimed in shift mode. The
# gates' SE pins are held at 0 there instead, so the clock passes and the
# gates' enables are timed at the shift period.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

# path classes
# Every path is put in exactly one group by where it starts and ends: inside
# one lane, from the top into a lane, from a lane into the top, or within
# the top. The timer puts a path in every group that matches it, so each
# group names both ends. What is left in the clock groups runs from one lane
# to another (or, in the lane alone, between its registers).
if {$view eq "lane"} {
  group_path -name lane_in -from [all_inputs]
  group_path -name lane_out -to [all_outputs]
} else {
  set top_cells {}
  set lane_cells {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "fsed_lane" || [get_property $cell is_hierarchical]} {
      lappend lane_cells $cell
    } else {
      lappend top_cells $cell
    }
  }
  if {[llength $lane_cells] != $lanes} {
    puts "flat_timing: error [llength $lane_cells] lane instances, expected $lanes"
    exit 1
  }
  if {$view eq "flat"} {
    set lane_cells {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set cells [get_cells u_lane$lane/*]
      if {![llength $cells]} {
        puts "flat_timing: error u_lane$lane has no cells"
        exit 1
      }
      group_path -name lane$lane -from $cells -to $cells
      lappend lane_cells {*}$cells
    }
  }
  set top_starts [concat $top_cells [all_inputs]]
  set top_ends [concat $top_cells [all_outputs]]
  group_path -name lane_out -from $lane_cells -to $top_ends
  group_path -name lane_in -from $top_starts -to $lane_cells
  group_path -name top -from $top_starts -to $top_ends
}

proc class_of {group} {
  if {[regexp {^lane\d+$} $group] || $group in {lane_in lane_out top}} {
    return $group
  }
  return [expr {$::view eq "lane" ? "lane" : "other"}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# worst slack of every endpoint in each class
set out [open $report w]
dict for {clock pin} $references {
  puts $out "reference $view $corner $mode $clock $pin"
}
dict for {clock pin} $sdc_references {
  puts $out "mean_reference $view $corner $mode $clock $pin"
}
foreach {check side} {setup max hold min} {
  set worst {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set class [class_of $group]
    foreach path_end [find_timing_paths -path_delay $side -path_group [list $group] \
                        -group_path_count 10000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $worst $class $endpoint] || $slack < [dict get $worst $class $endpoint]} {
        dict set worst $class $endpoint $slack
      }
    }
  }
  dict for {class slacks} $worst {
    set wns 1e30
    set tns 0.0
    set failing 0
    dict for {endpoint slack} $slacks {
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts $out [format "slack %s %s %s %s %s %.2f %.2f %d %d" $view $corner $mode $check $class \
      $wns $tns $failing [dict size $slacks]]
  }
}

# clock arrival at the registers
# The figure is the midpoint of the early and late arrival of the rising edge
# at each flip-flop's clock pin, averaged by region. Macro clock pins are
# left out, as in the port budgets.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![finite [get_property $pin arrival_max_rise]] && ![finite [get_property $pin arrival_max_fall]]} {
    incr unclocked
  }
}
puts $out "unclocked $view $corner $mode $unclocked"

set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set instance [$pin instance]
  if {![regexp {^(SDF|DFF)} [get_property $instance ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp {^u_lane(\d+)/} $name -> lane]} {
    set region lane$lane
  } else {
    set region [expr {$view eq "lane" ? "lane" : "top"}]
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    continue
  }
  dict lappend arrivals $region [expr {($early + $late) / 2.0}]
}
if {$view eq "top"} {
  foreach cell $lane_cells {
    set pin [get_pins [get_full_name $cell]/clk]
    dict lappend arrivals [get_full_name $cell]_pin \
      [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
} elseif {$view eq "flat"} {
  # A hierarchical pin has no arrival of its own, so the lane's clock pin is
  # read at the cells that its net drives inside the lane.
  for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach pin [get_pins -of_objects [get_nets u_lane$lane/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        dict lappend arrivals u_lane${lane}_pin \
          [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      }
    }
  }
}
dict for {region values} $arrivals {
  puts $out [format "arrival %s %s %s %s %.2f %d" $view $corner $mode $region \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# worst paths of each class, for the log
foreach side {max min} {
  foreach group [sta::path_group_names] {
    if {$group ne "unconstrained"} {
      report_checks -path_delay $side -path_group [list $group] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    }
  }
}
report_parasitic_annotation -report_unannotated
puts $out "done $view $corner $mode [expr {[clock seconds] - $started}]"
close $out
puts "flat_timing: $view $corner $mode done in [expr {[clock seconds] - $started}] s"
