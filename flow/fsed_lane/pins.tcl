# pins
# Every signal pin is on the south edge, which faces the top's spine. The
# clock enters at the middle of that edge, and the two data buses keep their
# bit order so that the spine's buses reach them without crossing.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $signals

foreach bus {bc_data rd_data} {
  set bits {}
  for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $bits
}

# the clock pin sits on an M5 track
set track 0.048
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle [expr {0.012 + round(($middle - 0.012) / $track) * $track}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.084} -force_to_die_boundary
