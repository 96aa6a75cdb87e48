set root $::env(FSED_ROOT)
set kit $root/$::env(KIT_DIR)
set results $root/$::env(TOP_DIR)/results
set reports $root/$::env(TOP_DIR)/reports
set stage $::env(REPORT_STAGE)

# slow corner only: placed setup is judged at SS
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $root/$::env(FSED_LANE_LEF)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $file
    }
  }
  read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set lane_timed 0
foreach lib $::env(FSED_LANE_LIBS) {
  if {[string match *_slow.lib $lib]} {
    read_liberty $root/$lib
    set lane_timed 1
  }
}

if {$stage eq "1_synth"} {
  read_verilog $results/1_synth.v
  link_design fsed_top
} else {
  read_db $results/$stage.odb
}
read_sdc $results/[expr {$stage eq "1_synth" ? "1_synth" : $stage}].sdc
source $kit/setRC.tcl

# cells of the top's own logic
set cells 0
set physical 0
set lanes 0
set flops 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq "fsed_lane"} {
    incr lanes
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } else {
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
      incr vt_count($vt)
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master]} {
      incr flops
    }
  }
}
puts [format "figure %s cells %d" $stage $cells]
puts [format "figure %s sequential_cells %d" $stage $flops]
puts [format "figure %s lanes %d" $stage $lanes]
puts [format "figure %s physical_cells %d" $stage $physical]
foreach vt {L R SL} {
  puts [format "figure %s %sVT_cells %d (%.1f%%)" $stage $vt $vt_count($vt) \
    [expr {100.0 * $vt_count($vt) / max($cells, 1)}]]
}

if {$stage eq "1_synth"} {
  exit
}

# global-route figures
# The global routes are gone once the stage ends, and placement parasitics
# read setup 114 ps apart from theirs on the second top, so the stage's
# figures are the flow's own, taken with the global routes' parasitics.
if {$stage eq "5_1_grt"} {
  set source [open $root/$::env(TOP_DIR)/logs/5_1_grt.json]
  set metrics [read $source]
  close $source
  foreach key {setup__ws setup__tns hold__ws drv__max_slew drv__max_cap} {
    if {![regexp "\"globalroute__timing__$key\": (\[-0-9.e+\]+)" $metrics -> value]} {
      error "report: globalroute__timing__$key missing from 5_1_grt.json"
    }
    puts "figure 5_1_grt $key $value (global-route parasitics)"
  }
  puts "note: the slack reported below uses placement parasitics and only locates paths"
}

# placed or routed timing at SS
estimate_parasitics -placement
if {[string match 4_* $stage] || [string match 5_* $stage]} {
  set_propagated_clock [all_clocks]
}
if {!$lane_timed} {
  puts "note: the lane has no timing view, so paths into and out of the lanes are not timed"
}
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
foreach group {{in_*} {out0_* out1_*}} {
  report_checks -path_delay max -from [get_ports $group] -format end -group_path_count 3
  report_checks -path_delay max -to [get_ports $group] -format end -group_path_count 3
}
if {$lane_timed} {
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == fsed_lane" *]]
  report_checks -path_delay max -through $lane_pins -group_path_count 5 -format end
  report_checks -path_delay max -through $lane_pins -fields {slew capacitance fanout} -digits 1
}
