set root $::env(FSED_ROOT)
set kit $root/$::env(KIT_DIR)
set views $root/$::env(LANE_VIEWS)
set database $root/$::env(LANE_DATABASE)
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# one corner a session, so that every view gets its own clock-to-output
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*] {
      read_liberty $file
    }
  }
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

# A lane placed without its clock tree would show every register's load on
# its clock pin. The slow session then builds a trial tree, which is kept in
# the top's own folder for the other corners and goes no further.
set stage [file rootname [file tail $database]]
set trial $root/$::env(TOP_DIR)/lane/fsed_lane_trial_tree.odb
if {$stage eq "3_place" && $corner ne "slow"} {
  read_db $trial
} else {
  read_db $database
}

# The lane's constraints are read without their driving cell, which the
# timing model would otherwise count into every arc.
set ::env(SIGNOFF_MODE) func
set source [open $root/constraints/fsed_lane.sdc]
set constraints [read $source]
close $source
set filtered $root/$::env(TOP_DIR)/lane/fsed_lane_views_$corner.sdc
set sink [open $filtered w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
read_sdc $filtered
source $kit/setRC.tcl

if {$stage eq "3_place" && $corner eq "slow"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
  detailed_placement
  write_db $trial
}
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fsed_lane_$corner -cell_name fsed_lane $views/fsed_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fsed_lane.lef
}
utl::info FLW 910 "fsed_lane $corner views from $stage written to $views"
report_clock_latency -clock core_clk
