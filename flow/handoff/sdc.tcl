set kit $::env(KIT_DIR)
set level $::env(SDC_LEVEL)
set written $::env(SDC_OUT)

foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*]] {
    read_liberty $file
  }
}
foreach file $::env(SDC_MACRO_LIBS) {
  read_liberty $file
}
read_verilog $::env(SDC_NETLIST)
link_design $level

# The level's constraints are resolved for one mode, with the tree built,
# and written as plain SDC. The read-back session reads that file alone and
# must time the netlist exactly as the source did. The SPEF is read again
# after the constraints, since OpenSTA times a port load set after the
# parasitics wrongly until then.
read_spef $::env(SDC_SPEF)
if {$::env(SDC_STEP) eq "write"} {
  set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SOURCE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $written
} else {
  read_sdc $written
}
read_spef $::env(SDC_SPEF)

puts "sdc_timing: $level $::env(SDC_MODE) setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
puts "sdc_timing: $level $::env(SDC_MODE) [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
