# yosys -c flow/fsed_top/lane_ports.tcl
# Writes the lane's ports as a black-box module for the top's synthesis, and a
# LEF of the lane's outline with those ports on its south edge, which stands
# in for the lane's abstract until that exists.
yosys -import

set kit $::env(KIT_DIR)
set width $::env(LANE_STANDIN_WIDTH)
set height $::env(LANE_STANDIN_HEIGHT)
set output $::env(LANE_STANDIN_LEF)
set stub $::env(LANE_STUB)

# lane ports
read_liberty -lib $kit/lib/NLDM/fakeram7_256x32.lib
read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_slang {*}$::env(LANE_VERILOG) --top fsed_lane --blackboxed-module fsed_lane
set ports {}
set declarations {}
foreach line [split [tee -q -s result.string portlist fsed_lane] "\n"] {
  if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
    if {$msb == 0 && $lsb == 0} {
      lappend declarations "  $direction logic $name"
      lappend ports [list $name [string toupper $direction]]
    } else {
      lappend declarations "  $direction logic \[$msb:$lsb\] $name"
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ports [list "$name\[$bit\]" [string toupper $direction]]
      }
    }
  }
}
if {[llength $ports] == 0} {
  error "lane_ports: no ports found for fsed_lane"
}

set module [open $stub w]
puts $module "module fsed_lane (\n[join $declarations ",\n"]\n);\nendmodule"
close $module

# pins on M5 tracks, three tracks apart, centred on the south edge
set track 0.048
set track_offset 0.012
set pin_pitch [expr {3 * $track}]
set pin_width 0.024
set pin_length 0.384
set span [expr {([llength $ports] - 1) * $pin_pitch}]
set first_track [expr {round(($width - $span) / 2.0 / $track)}]
set first_x [expr {$track_offset + $first_track * $track}]
if {$first_x < 1.0 || $first_x + $span > $width - 1.0} {
  error "lane_ports: [llength $ports] pins do not fit on a $width um edge"
}

set lef [open $output w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO fsed_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN fsed_lane 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

set x $first_x
foreach port $ports {
  lassign $port name direction
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef [format "        RECT %.3f 0.000 %.3f %.3f ;" \
    [expr {$x - $pin_width / 2}] [expr {$x + $pin_width / 2}] $pin_length]
  puts $lef "    END\n  END $name"
  set x [expr {$x + $pin_pitch}]
}

# supply straps on M6, as in the lane's own grid
set strap_width 0.288
set strap_pitch 5.4
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + $strap_width < $height - 1.0} {set y [expr {$y + $strap_pitch}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap_width}]]
  }
  puts $lef "    END\n  END $net"
}

# every layer the lane routes on, clear of the pins' ends on M5
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER M5 ;\n      RECT 0.000 %.3f %.3f %.3f ;" \
  [expr {$pin_length + 0.096}] $width $height]
puts $lef "  END\nEND fsed_lane\n\nEND LIBRARY"
close $lef
puts "lane_ports: [llength $ports] pins, $width x $height um, written to $stub and $output"
