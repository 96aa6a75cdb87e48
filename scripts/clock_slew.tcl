# sta -no_init -exit -threads N scripts/clock_slew.tcl, one corner and mode
# a session, as `make clock-slew` runs it.
#
# Reads the routed top and its lanes flat (both final netlists, and their
# extracted parasitics joined at the lane pins into one SPEF), the
# top's SDC in the mode SLEW_MODE, and the libraries of SLEW_CORNER. It then
# reads the slew at every pin of the clock network of each clock that the
# SDC limits by set_max_transition -clock_path: the inputs and outputs of the
# tree's buffers and inverters, clock gates and any multiplexer, and the
# clock pins of registers, macros and, timed flat, the lanes' own trees
# behind their clock ports. It judges the worse of the rising and falling
# slew against the SDC's limit, which SLEW_LIMIT_PS replaces (a lower one
# shows the check failing).
#
# Last line: "clock_slew: PASS|FAIL corner mode ...". A setting, file,
# library, limit or parasitic that it cannot read fails it.

proc fail {text} {
  puts "clock_slew: FAIL $::corner $::mode $text"
  exit 1
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_slew: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}
proc input {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name $path is missing"
  }
  return $path
}

set corner [setting SLEW_CORNER]
set mode [setting SLEW_MODE]
if {$corner ni {slow typical fast} || $mode ni {func shift}} {
  puts "clock_slew: FAIL unknown corner or mode: $corner $mode"
  exit 1
}
set kit [input SLEW_KIT]
set report [setting SLEW_REPORT]
set tag [dict get {slow SS fast FF typical TT} $corner]

# libraries of the corner; the kit holds a second release of SIMPLE_RVT_FF,
# and the flow reads the first of each group
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]]
    if {![llength $files]} {
      fail "no $group $vt library at $tag"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [input SLEW_MACRO_LIB]

# both levels flat with their extracted parasitics, from the SPEF in which
# scripts/flat_timing.py joins each lane's parasitics to the top's at the
# lane pins
read_verilog [input SLEW_LANE_NETLIST]
read_verilog [input SLEW_TOP_NETLIST]
link_design fsed_top
set flat_spef [input SLEW_FLAT_SPEF]
set port_spef [input SLEW_PORT_SPEF]
read_spef $flat_spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [input SLEW_SDC]
# the SDC sets port loads after the parasitics, which OpenSTA times wrongly
# until the nets at the ports are read again (as the flat timing check does)
read_spef $port_spef
set_propagated_clock [all_clocks]

# the SDC's clock-path limits, as OpenSTA wrote them back
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set source [open $written]
set limits {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    foreach clock $clocks {
      dict set limits $clock $value
    }
  }
}
close $source
if {![dict size $limits]} {
  fail "the SDC sets no set_max_transition -clock_path"
}
foreach clock [dict keys $limits] {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "the SDC limits clock $clock, which it does not create"
  }
}
set source_note "SDC"
if {[info exists ::env(SLEW_LIMIT_PS)] && $::env(SLEW_LIMIT_PS) ne ""} {
  foreach clock [dict keys $limits] {
    dict set limits $clock $::env(SLEW_LIMIT_PS)
  }
  set source_note "SLEW_LIMIT_PS"
}

# parasitics: every driver of the clock network must be annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  set name [string trim $line]
  if {$section ne "" && $name ne ""} {
    dict set unannotated $name $section
  }
}

# every pin of the clock network, with the limited clocks that reach it;
# at a port, the clocks that it is the source of
report_worst_slack -max -digits 1
set port_clocks {}
foreach clock [dict keys $limits] {
  foreach source [get_property [get_clocks $clock] sources] {
    dict lappend port_clocks [get_full_name $source] $clock
  }
}
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend pins [list $pin [lsort -unique [lmap edge [get_property $pin clocks] {get_name $edge}]] \
      [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin direction]]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $port_clocks $name]} {
    lappend pins [list $port [dict get $port_clocks $name] port [get_property $port direction]]
  }
}
if {![llength $pins]} {
  fail "no pin of the clock network found"
}

set lines {}
set worst {}
set over 0
set zero {}
set missing {}
foreach item $pins {
  lassign $item pin reaching cell direction
  set name [get_full_name $pin]
  set limited [lmap clock $reaching {if {[dict exists $limits $clock]} {set clock} else continue}]
  if {![llength $limited]} {
    continue
  }
  set limit [tcl::mathfunc::min {*}[lmap clock $limited {dict get $limits $clock}]]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    lappend missing $name
    continue
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew <= 0 && $cell ne "port"} {
    lappend zero $name
    continue
  }
  set entry [list $slew $limit $name $cell $direction [join $limited ,]]
  lappend lines $entry
  if {$slew > $limit} {
    incr over
  }
  foreach clock $limited {
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock $entry
    }
  }
}

# drivers of clock nets without parasitics; a driver that drives no load
# (the tree builder's dummy loads) has no net to annotate
set clock_unannotated {}
foreach entry $lines {
  set name [lindex $entry 2]
  if {![dict exists $unannotated $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  lappend clock_unannotated "$name ([dict get $unannotated $name])"
}

set out [open $report w]
puts $out "# clock_slew $corner $mode: [llength $lines] pins of limited clocks, limits from $source_note: $limits"
puts $out "# slew_ps limit_ps pin cell direction clocks, worst first"
foreach entry [lsort -real -decreasing -index 0 $lines] {
  puts $out [format "%8.1f %6.1f %s %s %s %s" {*}$entry]
}
close $out

dict for {clock entry} $worst {
  lassign $entry slew limit name cell direction
  puts [format "clock_slew: worst %s %s %s %.1f ps (limit %.1f) at %s (%s %s)" $corner $mode $clock $slew $limit $name $cell $direction]
}
foreach clock [dict keys $limits] {
  if {![dict exists $worst $clock]} {
    fail "clock $clock reaches no pin"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] clock pins have no slew, first [lindex $missing 0]"
}
if {[llength $zero]} {
  fail "[llength $zero] clock pins read a slew of 0, first [lindex $zero 0]"
}
if {[llength $clock_unannotated]} {
  fail "[llength $clock_unannotated] clock drivers lack parasitics, first [lindex $clock_unannotated 0]"
}
if {$over} {
  set names [lrange [lmap entry [lsort -real -decreasing -index 0 $lines] {
    if {[lindex $entry 0] > [lindex $entry 1]} {format "%s %.1f" [lindex $entry 2] [lindex $entry 0]} else break
  }] 0 19]
  foreach name $names {
    puts "clock_slew: over $corner $mode $name"
  }
  fail "$over of [llength $lines] clock pins over the limit (report $report)"
}
puts "clock_slew: PASS $corner $mode [llength $lines] clock pins within the limit"
