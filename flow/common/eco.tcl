set kit $::env(KIT_DIR)

# both repair corners, as in the flow, with the level's own macro views
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach file $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) both
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $kit/setRC.tcl
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) $::env(ECO_MAX_LAYER)
source $kit/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The parasitics come from a session of their own (extract.tcl), since
# extraction drops the router's patches from the database it reads.
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# pins of every net, to find the wires that the repair invalidates
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# cells as routed, with their masters, so that legalisation moves only the
# cells that the repair adds or resizes
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
  }
}

# repair with the extracted parasitics
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
# Unchanged cells are locked during legalisation and placed again after it.
# Left free, legalisation moved enough of their neighbours that the first
# top ECO routed 718 nets again and left 328 markers.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 932 "eco: [llength $locked] unchanged cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of nets whose pins changed or moved are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 930 "eco: $touched nets to route again"
global_route -end_incremental
if {$touched == 0} {
  close [open $::env(ECO_DRC) w]
  write_db $::env(ECO_OUTPUT)
  exit
}

# The router can stop on a pin without an access point, on a net that the
# repair did not touch. That net loses its wires too, and routing starts
# again.
# The error itself carries only its code, so the router's output is kept in
# a file and the pin's name read from there.
set attempts 0
set route_log $::env(ECO_DRC).log
# the router's own default is 64 iterations
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 40}]
while {[catch {tee -file $route_log [list detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $route_iterations -verbose 1]} message]} {
  set source [open $route_log]
  set output [read $source]
  close $source
  if {![regexp {Pin (\S+) does not have access point} $output -> pin_name] || [incr attempts] > 5} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  utl::warn FLW 931 "eco: no access to $pin_name, routing [$net getName] again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect

write_db $::env(ECO_OUTPUT)
