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
read_db $::env(REPORT_DB)
set ::env(SIGNOFF_MODE) both
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# one extraction, read for each corner
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "$corner: setup [format %.1f [sta::worst_slack -corner $corner -max]] hold [format %.1f [sta::worst_slack -corner $corner -min]]"
}
report_check_types -max_slew -max_capacitance -violators -digits 1
