# Placed timing at the slow corner, the density map and a layout picture.
# openroad -exit scripts/report_lane_place.tcl, with REPORT_DB, REPORT_SDC,
# REPORT_LIBS (slow corner), REPORT_RC (the kit's setRC.tcl), REPORT_DIR and
# SIGNOFF_MODE set.

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement
set out $::env(REPORT_DIR)
file mkdir $out

# timing
set block [ord::get_db_block]
set report $out/timing.rpt
set file [open $report w]
puts $file "mode $::env(SIGNOFF_MODE), slow corner, placement parasitics, ideal clocks"
close $file
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

# density by floorplan region
# Standard cell area over the free area of each region, taps included; the
# regions follow the table macros' columns.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set left {}
set right {}
foreach box $macro_boxes {
  lappend left [$box xMin]
  lappend right [$box xMax]
}
set left [lsort -unique -integer $left]
set right [lsort -unique -integer $right]
set top [[lindex $macro_boxes 0] yMin]
foreach box $macro_boxes {
  set top [expr {min($top, [$box yMin])}]
}
set regions [list \
  "west channel" [lindex $right 0] $top [lindex $left 1] [$core yMax] \
  "centre" [lindex $right 1] $top [lindex $left 2] [$core yMax] \
  "east channel" [lindex $right 2] $top [lindex $left 3] [$core yMax] \
  "south band" [$core xMin] [$core yMin] [$core xMax] $top]
set file [open $report a]
puts $file "\nregion          free um2   cells um2   density"
foreach {name x0 y0 x1 y1} $regions {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts $file [format "%-14s %9.1f %11.1f %8.1f%%" $name [expr {$free / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] [expr {100 * $cells / $free}]]
}
close $file

# pictures
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
set resolution [expr {$height / 400.0}]
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $out/layout.png
save_image -resolution $resolution -display_option {{Layers/*} false} \
  -display_option {{Heat Maps/Placement Density} true} $out/density.png
