# Bump sites of the top for sign-off's drop analysis, printed as the
# [power] sources of signoff/fsed_top.toml. Each rail has a bump every 50 um
# in both directions. VDD bumps sit on every second VDD strap of M9 from the
# second one, and VSS bumps on the VSS strap east of each, half a pitch
# higher. A bump's pad lands on the strap beneath it, so each site feeds
# seven points along 15 um of that strap.
# openroad -exit scripts/bump_sites.tcl, with BUMP_DB set.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set pitch 50.0
set pad 15.0

proc strap_centres {block net_name dbu} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {[llength $centres] < 4} {
    error "bump_sites: $net_name has [llength $centres] M9 straps"
  }
  return [lsort -real -unique $centres]
}

set vdd_straps [strap_centres $block VDD $dbu]
set vss_straps [strap_centres $block VSS $dbu]
set strap_pitch [expr {[lindex $vdd_straps 1] - [lindex $vdd_straps 0]}]
set step [expr {round($pitch / $strap_pitch)}]

set columns(VDD) {}
set columns(VSS) {}
for {set index 1} {$index < [llength $vdd_straps]} {incr index $step} {
  set x [lindex $vdd_straps $index]
  set east ""
  foreach strap $vss_straps {
    if {$strap > $x && ($east eq "" || $strap < $east)} {
      set east $strap
    }
  }
  if {$east eq ""} {
    break
  }
  lappend columns(VDD) $x
  lappend columns(VSS) $east
}

foreach net {VDD VSS} first_y [list [expr {$pitch / 2.0}] $pitch] {
  set points {}
  set sites 0
  foreach x $columns($net) {
    for {set y $first_y} {$y + $pad / 2.0 < $height - 5.0} {set y [expr {$y + $pitch}]} {
      incr sites
      for {set point -3} {$point <= 3} {incr point} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $point * $pad / 6.0}]]
      }
    }
  }
  puts "# $net: $sites bump sites in [llength $columns($net)] columns"
  puts "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 7} {
    puts "  [join [lrange $points $index [expr {$index + 6}]] {, }],"
  }
  puts "\]"
}
