# Cells are counted as the floorplan will hold them, every DFFHQN swapped for
# its SDFH twin and the tie cells split to one a load.

set utilization 0.56
set margin_rows 4
set row_step 8
set row_offset 4

read_db $::env(OUTLINE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells and macros as synthesized
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
set swap_area 0.0
set flops 0
set tie_area 0.0
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells

  # scan swap
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set swap_area [expr {$swap_area + [master_area $twin] - $area}]
    incr flops
  }

  # tie split: one tie cell for each load
  if {[string match TIE* $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads > 1} {
      set tie_area [expr {$tie_area + ($loads - 1) * $area}]
      incr ties [expr {$loads - 1}]
    }
  }
}
set total [expr {$cell_area + $swap_area + $tie_area + $macro_area}]

# near-square core in whole rows and sites
# The row count is 8k+4, so that the core's north edge, and the macros flush
# with it, fall on the macros' M4 pin tracks.
set core_target [expr {$total / $utilization}]
set margin [expr {$margin_rows * $row_height}]
if {[info exists ::env(OUTLINE_FROZEN_DIE)]} {
  # A netlist built after the freeze (another period, or a timing patch) is
  # placed on the frozen outline, which is then an input: its core is the
  # die less the margins, and the utilization on it is reported beside the
  # target.
  lassign $::env(OUTLINE_FROZEN_DIE) x0 y0 die_width die_height
  set core_height [expr {$die_height - 2 * $margin}]
  set core_width [expr {$die_width - 2 * $margin}]
  set rows [expr {round($core_height / $row_height)}]
  set sites [expr {round($core_width / $site_width)}]
  if {abs($rows * $row_height - $core_height) > 1e-6 || ($rows - $row_offset) % $row_step != 0
      || abs($sites * $site_width - $core_width) > 1e-6} {
    error "outline: the frozen die $::env(OUTLINE_FROZEN_DIE) is not 8k+4 whole rows and whole sites inside its margins"
  }
  set source "frozen outline"
} else {
  set side [expr {sqrt($core_target)}]
  set rows [expr {round(($side / $row_height - $row_offset) / $row_step) * $row_step + $row_offset}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round($core_target / $core_height / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set source "derived at [format %.0f%% [expr {100 * $utilization}]]"
}
set core_area [expr {$core_width * $core_height}]

set file [open $::env(OUTLINE_MK) w]
puts $file [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $file [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $file

set file [open $::env(OUTLINE_REPORT) w]
puts $file [format "standard cells at synthesis    %6d  %9.1f um2" $cells $cell_area]
puts $file [format "scan swap to SDFH              %6d  %+9.1f um2" $flops $swap_area]
puts $file [format "tie cells split                %6d  %+9.1f um2" $ties $tie_area]
puts $file [format "macros                         %6d  %9.1f um2" $macros $macro_area]
puts $file [format "total                                  %9.1f um2" $total]
puts $file [format "core at %.0f%%                          %9.1f um2" [expr {100 * $utilization}] $core_target]
puts $file [format "core height, %d rows               %9.3f um" $rows $core_height]
puts $file [format "core width, %d sites              %9.3f um" $sites $core_width]
puts $file [format "core area                              %9.1f um2" $core_area]
puts $file [format "utilization                            %9.2f%%  (target %.2f%%)" [expr {100 * $total / $core_area}] [expr {100 * $utilization}]]
puts $file [format "die                                    %.3f x %.3f um, %s" $die_width $die_height $source]
close $file
puts [exec cat $::env(OUTLINE_REPORT)]
