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
# channel. M6 pairs repeat at a third of the spine's height across the die,
# which puts three in the spine and five in each channel, where they feed
# the clock channel's rows. Two more pairs lie over the spine's first and
# last rows: without them the rows by the south lanes' pin edge hung 10 um
# down thin M5 straps and dropped 1.69% (limit 1.6).
set m5_pitch [format "%.3f" [expr {$lane_pitch / 10.0}]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.504 -pitch $m5_pitch \
  -offset [pair_offset $clock_channel $core_x0 $m5_pitch 0.12 0.504]
set m6_pitch [format "%.3f" [expr {($spine_y1 - $spine_y0) / 3.0}]]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.512 -pitch $m6_pitch \
  -offset [pair_offset [expr {$spine_y0 + $m6_pitch / 2.0}] $core_y0 $m6_pitch 0.288 0.512]
set m6_inset 3.4
set m6_edge_pitch [format "%.3f" [expr {$spine_y1 - $spine_y0 - 2 * $m6_inset}]]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.512 -pitch $m6_edge_pitch \
  -offset [format "%.3f" [expr {$spine_y0 + $m6_inset - 0.288 - 0.512 / 2.0 - $core_y0}]] -number_of_straps 2

# margin straps
# The rows in the north and south margins reach the grid through an M6 pair
# along the middle of each margin, which the M5 pairs and the M7 straps cross.
set margin $::env(FSED_MARGIN)
set margin_pitch [format "%.3f" [expr {[[$block getDieArea] dy] / double($dbu) - $margin}]]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.512 -pitch $margin_pitch \
  -offset [pair_offset [expr {$core_y0 + $margin / 2.0}] $core_y0 $margin_pitch 0.288 0.512]

# straps over the lanes
# M7 to M9 have 0.4 ohm a square, and each lane draws about 55 mA through the
# M7 straps that cross its M6 pins. Sign-off's drop analysis takes a lane's
# current at the middle of each of its M6 supply pins, so one M7 pair
# straddles every lane's centre line, VSS to the west and VDD to the east,
# at the least spacing of wide M7. The pairs repeat twenty to a lane pitch.
# pdngen puts the centre line of a pattern's first strap at the offset.
set lane_centre [expr {([[dict get $lanes 0] xMin] + [[dict get $lanes 0] xMax]) / 2.0 / $dbu}]
set m7_pitch [format "%.3f" [expr {$lane_pitch / 20.0}]]
set m7_first [expr {$lane_centre - (0.544 + 0.072) / 2.0 - $core_x0}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch $m7_pitch \
  -offset [format "%.3f" [expr {fmod($m7_first, $m7_pitch)}]]

# mesh
# Straps of 2 um, the widest that M8 and M9 allow, stand 1 um apart, the
# least beside so wide a strap, alternating VDD and VSS. Each rail thus has
# a strap every 6 um on both layers, and every 20 um bump pad lands on three
# or four M9 straps of its own net.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts 0.078 um apart keep the 45 nm cut spacing, pdngen's own array
# does not; each lane pin crossing then has 28 cuts
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply straps meet the M7 straps
# The core grid keeps 2 um from a lane's pin edge, which faces the spine, and
# reaches its outer edge, so that the margin rows beside it meet M5 straps.
# pdngen reads the halo in the lane's own frame (left, bottom, right, top).
define_pdn_grid -macro -cells fsed_lane -name lanes -voltage_domains CORE \
  -halo {2 2 2 0} -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
