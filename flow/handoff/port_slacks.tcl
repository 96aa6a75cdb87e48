set kit $::env(KIT_DIR)
set level $::env(CHECK_LEVEL)
set side $::env(CHECK_SIDE)
set tag [dict get {slow SS typical TT fast FF} $::env(CHECK_CORNER)]

# the same libraries as the view's own session
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*]] {
    read_liberty $file
  }
}
foreach file $::env(CHECK_MACRO_LIBS) {
  read_liberty $file
}

# the routed netlist with its SPEF, or the level's view alone in a shell
if {$side eq "netlist"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
} else {
  read_liberty $::env(CHECK_VIEW)
  read_verilog $::env(CHECK_SHELL)
  link_design ${level}_shell
}

# Budgets count from the ideal edge, as the view's arcs do. The driving
# cells and loads stay, so that the view's slew and load tables are used.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
read_sdc $::env(CHECK_SDC)
if {$side eq "netlist"} {
  read_spef $::env(CHECK_SPEF)
}
set_propagated_clock [all_clocks]

set sink [open $::env(CHECK_OUT) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  puts $sink "[get_name $port] [join $values]"
}
close $sink
puts "port_slacks: $level $side setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
