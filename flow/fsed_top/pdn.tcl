add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions from the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fsed_lane"} {
    regexp {u_lane(\d+)$} [$inst getName] -> index
    dict set lanes $index [$inst getBBox]
  }
}
set lane_x0 [expr {[[dict get $lanes 0] xMin] / double($dbu)}]
set lane_pitch [expr {[[dict get $lanes 1] xMin] / double($dbu) - $lane_x0}]
set clock_channel [expr {([[dict get $lanes 5] xMax] + [[dict get $lanes 6] xMin]) / 2.0 / $dbu}]
set spine_y0 [expr {[[dict get $lanes 4] yMax] / double($dbu)}]
set spine_y1 [expr {[[dict get $lanes 0] yMin] / double($dbu)}]

proc pair_offset {centre origin pitch width spacing} {
  set first [expr {$centre - $width - $spacing / 2.0 - $origin}]
  return [format "%.3f" [expr {fmod(fmod($first, $pitch) + $pitch, $pitch)}]]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# spine and channel straps
# M5 pairs stand ten to a lane pitch, so one falls in the middle of every
# channel. The spine gets three M6 pairs, away from the lanes' pin rows.
set m5_pitch [format "%.3f" [expr {$lane_pitch / 10.0}]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.504 -pitch $m5_pitch \
  -offset [pair_offset $clock_channel $core_x0 $m5_pitch 0.12 0.504]
set m6_pitch [format "%.3f" [expr {($spine_y1 - $spine_y0) / 3.0}]]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.512 -pitch $m6_pitch \
  -offset [pair_offset [expr {$spine_y0 + $m6_pitch / 2.0}] $core_y0 $m6_pitch 0.288 0.512]

# straps over the lanes and the mesh
# M7 to M9 have 0.4 ohm a square, and each lane draws about 55 mA through the
# M7 straps that cross its M6 pins. M7 pairs stand twenty to a lane pitch,
# alternating VDD and VSS evenly from a quarter pitch inside the lanes' west
# edges, so that no strap overhangs a lane's edge. The M8 and M9 mesh uses
# the layers' widest wire (2 um) with a strap of each rail every 10 um, which
# covers a fifth of the area for each rail.
set m7_pitch [format "%.3f" [expr {$lane_pitch / 20.0}]]
# a hair under half a pitch, since pdngen wants the pitch to exceed the pair
set m7_spacing [format "%.3f" [expr {floor(($m7_pitch / 2.0 - 0.544) * 1000.0) / 1000.0 - 0.004}]]
set m7_offset [expr {$lane_x0 + $m7_pitch / 4.0 - 0.272 - $core_x0}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch \
  -offset [format "%.3f" [expr {fmod($m7_offset, $m7_pitch)}]]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 arrays at the default pitch break the cut spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply straps meet the M7 straps
define_pdn_grid -macro -cells fsed_lane -name lanes -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
