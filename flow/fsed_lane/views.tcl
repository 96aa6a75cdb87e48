set kit $::env(KIT_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set tag [dict get {slow SS typical TT fast FF} $corner]

# one corner a session, so that each view keeps its own clock to output
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*]] {
    read_liberty $file
  }
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_db $::env(VIEW_DB)

# The lane is timed as built, with its scan paths. Its constraints are read
# without their driving cell, which the timing model would count into every
# arc.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set filtered $views/fsed_lane_$corner.sdc
set sink [open $filtered w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
set ::env(SIGNOFF_MODE) both
set ::clock_tree_built 1
read_sdc $filtered
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
report_clock_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name fsed_lane_$corner -cell_name fsed_lane $views/fsed_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fsed_lane.lef
}
utl::info FLW 920 "fsed_lane $corner views written to $views"
