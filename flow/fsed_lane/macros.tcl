# table macros
# Copy A (u_ram_s?a?) stands in the two west columns and copy B in the two
# east columns, flush with the north edge. Set 0 takes the outer column and
# set 1 the inner one, even banks above odd banks. The macros have all their
# pins on the left edge, so the west column of each copy is mirrored (MY) and
# the two columns face each other across the copy's 14 um channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set channel [expr {round(14.0 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]

proc snap {value grid origin direction} {
  set steps [expr {double($value - $origin) / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$origin + int($steps) * $grid}]
}

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_ram_s([01])([ab])([eo])} $name -> set copy bank]} {
    error "macros.tcl: $name is not a table macro"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # columns from the west edge: A outer, A inner, B inner, B outer
  set west [$core xMin]
  set east [snap [expr {[$core xMax] - $width}] $site_width $west down]
  switch $copy$set {
    a0 { set x $west ; set orient MY }
    a1 { set x [snap [expr {$west + $width + $channel}] $site_width $west up] ; set orient R0 }
    b1 { set x [snap [expr {$east - $channel - $width}] $site_width $west down] ; set orient MY }
    b0 { set x $east ; set orient R0 }
  }

  # rows of two from the north edge; pins stay on M4 tracks
  # The even macro's lowest pin (rd_out[0]) lies 0.048 um above its edge,
  # where its wire breaks the 0.072 um spacing to the wide M4 obstruction of
  # an abutting macro. The odd macro therefore stands one track lower.
  set rank [expr {$bank eq "e" ? 1 : 2}]
  set y [snap [expr {[$core yMax] - $rank * $height - ($rank - 1) * $track}] $track 0 down]

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macros.tcl: $name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) $orient"
  incr placed
}
if {$placed != 8} {
  error "macros.tcl: placed $placed table macros, expected 8"
}
