set kit $::env(KIT_DIR)
set cell $::env(VIEW_CELL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set tag [dict get {slow SS typical TT fast FF} $corner]

# one corner a session, so that each view keeps its own clock to output
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*]] {
    read_liberty $file
  }
}
foreach file $::env(VIEW_MACRO_LIBS) {
  read_liberty $file
}
read_db $::env(VIEW_DB)

# The level is timed as built, in the mode given (the lane in both, with its
# scan paths). Its constraints are read without their driving cell, which
# the timing model would count into every arc.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set filtered $views/${cell}_$corner.sdc
set sink [open $filtered w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
# The port budgets are replaced below, so the constraints are read as
# before the tree. A budget counted from a reference pin can neither be
# unset nor moved to another clock.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
read_sdc $filtered
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  report_clock_latency -clock [get_name $clock]
}

# pins, capacitances and clock insertion from the model writer
set model $views/${cell}_${corner}_model.lib
write_timing_model -library_name ${cell}_$corner -cell_name $cell $model

# measured arcs
# write_timing_model drops the level's derates, times every input from an
# ideal edge, ignores the clock pin's slew and the wire behind each output,
# and gives an output its late value only. The arcs are measured here
# instead, as slack at the ports against budgets of 0 from the ideal edge
# without uncertainty, one clock at a time. Input checks keep the level's
# derates, since the parent derates no check arc. Clock to output is
# measured without them, late and early, so that the parent's own derates
# act on it as on any cell.
set clock_slews {5 20 40 80}
set data_slews {5 20 40 80 160 320 640}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set clocks [all_clocks]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clock_ports {}
foreach clock $clocks {
  dict set clock_ports [get_name $clock] [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
}

# An input that the constraints leave without an input delay is
# asynchronous (a reset into its synchronizer). Its setup check is measured
# against a bound of 0 with the clock's insertion ignored, so that it holds
# the delay to the first register plus setup, for a parent bound given with
# set_max_delay -ignore_clock_latency as in the level's own constraints.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set unclocked [regexp -all -inline {\S+} [sta::redirect_string_end]]
set asynchronous {}
foreach port $inputs {
  if {[get_name $port] in $unclocked} {
    lappend asynchronous [get_name $port]
  }
}

set_clock_uncertainty 0 $clocks
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
# Paths between clocks are false for the measurement, over the constraints'
# own bounds on the crossings, so that each port gets arcs only to the
# clocks whose registers it reaches.
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}
if {[llength $asynchronous]} {
  set_max_delay 0 -ignore_clock_latency -from [get_ports $asynchronous]
}

proc finite {values} {
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return 0
    }
  }
  return 1
}

# input checks, derated
set checks {}
foreach clock $clocks {
  set clock_name [get_name $clock]
  set clock_port [dict get $clock_ports $clock_name]
  set_input_delay 0 -clock $clock $inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        set name [get_name $port]
        foreach rf {rise fall} {
          dict lappend checks $name,$clock_name,setup,$rf [get_property $port slack_max_$rf]
          dict lappend checks $name,$clock_name,hold,$rf [get_property $port slack_min_$rf]
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# clock to output, without derates
unset_timing_derate
set arcs {}
foreach load $loads {
  set_load $load $outputs
  # OpenSTA times a changed port load only once the parasitics are read again
  read_spef $::env(VIEW_SPEF)
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set clock_port [dict get $clock_ports $clock_name]
    set_output_delay 0 -clock $clock $outputs
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach port $outputs {
        set name [get_name $port]
        foreach rf {rise fall} {
          dict set arcs $name,$clock_name,late,$rf,$clock_slew,$load \
            [list [get_property $port slack_max_$rf] [get_property $port slew_max_$rf]]
          dict set arcs $name,$clock_name,early,$rf,$clock_slew,$load \
            [list [get_property $port slack_min_$rf] [get_property $port slew_min_$rf]]
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }
}

# liberty groups
proc numbers {values} {
  return [join [lmap value $values {format %.4f $value}] ", "]
}

proc table {kind template index_1 index_2 values indent} {
  set rows {}
  set width [llength $index_2]
  for {set start 0} {$start < [llength $values]} {incr start $width} {
    lappend rows "\"[numbers [lrange $values $start [expr {$start + $width - 1}]]]\""
  }
  set text "$indent$kind\($template\) \{\n"
  append text "$indent  index_1(\"[numbers $index_1]\");\n"
  append text "$indent  index_2(\"[numbers $index_2]\");\n"
  append text "$indent  values([join $rows ", \\\n$indent         "]);\n"
  append text "$indent\}\n"
  return $text
}

set groups {}
set check_count 0
foreach port $inputs {
  set name [get_name $port]
  set text ""
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set clock_pin [get_name [dict get $clock_ports $clock_name]]
    set period [get_property $clock period]
    foreach check {hold setup} {
      set tables ""
      foreach rf {rise fall} {
        set slacks [dict get $checks $name,$clock_name,$check,$rf]
        if {![finite $slacks]} {
          continue
        }
        if {$check eq "setup" && $name ni $asynchronous} {
          set values [lmap slack $slacks {expr {$period - $slack}}]
        } else {
          set values [lmap slack $slacks {expr {-$slack}}]
        }
        append tables [table ${rf}_constraint check_template $clock_slews $data_slews $values "        "]
      }
      if {$tables ne ""} {
        append text "      timing() \{\n        related_pin : \"$clock_pin\";\n        timing_type : ${check}_rising;\n"
        append text $tables "      \}\n"
        incr check_count
      }
    }
  }
  dict set groups $name $text
}

# An output has a late and an early arc from the clock. OpenSTA takes the
# larger of two parallel arcs in late analysis and the smaller in early
# analysis, so the early arc is clipped to the late one. It gives two equal
# arcs the first one's tables, so the early arc carries a condition (clock
# high, which holds whenever the arc fires) that keeps it apart.
set arc_count 0
foreach port $outputs {
  set name [get_name $port]
  set text ""
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set clock_pin [get_name [dict get $clock_ports $clock_name]]
    set period [get_property $clock period]
    foreach side {late early} {
      set tables ""
      foreach rf {rise fall} {
        set delays {}
        set slews {}
        foreach clock_slew $clock_slews {
          foreach load $loads {
            lassign [dict get $arcs $name,$clock_name,late,$rf,$clock_slew,$load] late_slack late_slew
            lassign [dict get $arcs $name,$clock_name,$side,$rf,$clock_slew,$load] slack slew
            set late_delay [expr {$period - $late_slack}]
            if {$side eq "late"} {
              lappend delays $late_delay
              lappend slews $slew
            } else {
              lappend delays [expr {min($slack, $late_delay)}]
              lappend slews [expr {min($slew, $late_slew)}]
            }
          }
        }
        if {![finite [concat $delays $slews]]} {
          continue
        }
        append tables [table cell_$rf drive_template $clock_slews $loads $delays "        "]
        append tables [table ${rf}_transition drive_template $clock_slews $loads $slews "        "]
      }
      if {$tables ne ""} {
        append text "      timing() \{\n        related_pin : \"$clock_pin\";\n        timing_type : rising_edge;\n"
        if {$side eq "early"} {
          append text "        when : \"$clock_pin\";\n"
        }
        append text $tables "      \}\n"
        incr arc_count
      }
    }
  }
  dict set groups $name $text
}

# The view is the model with these arcs in place of its own. An output's
# capacitance is left at 0, since its arcs already carry the level's wire
# behind the pin.
set templates "  lu_table_template(check_template) \{\n    variable_1 : related_pin_transition;\n"
append templates "    variable_2 : constrained_pin_transition;\n"
append templates "    index_1(\"[numbers $clock_slews]\");\n    index_2(\"[numbers $data_slews]\");\n  \}\n"
append templates "  lu_table_template(drive_template) \{\n    variable_1 : input_net_transition;\n"
append templates "    variable_2 : total_output_net_capacitance;\n"
append templates "    index_1(\"[numbers $clock_slews]\");\n    index_2(\"[numbers $loads]\");\n  \}\n"
set output_names [lmap port $outputs {get_name $port}]

set source [open $model]
set lines [split [read $source] "\n"]
close $source
set sink [open $views/${cell}_$corner.lib w]
set depth 0
set pin ""
set pin_depth 0
set skip_depth 0
foreach line $lines {
  set opens [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]
  if {[regexp {^\s*cell\s*\(} $line]} {
    puts -nonewline $sink $templates
  }
  if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && [dict exists $groups $name]} {
    set pin $name
    set pin_depth $depth
  }
  if {$pin ne ""} {
    if {$skip_depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set skip_depth [expr {$depth + 1}]
    }
    if {$skip_depth > 0} {
      set depth [expr {$depth + $opens - $closes}]
      if {$depth < $skip_depth} {
        set skip_depth 0
      }
      continue
    }
    if {$closes && $depth + $opens - $closes == $pin_depth} {
      puts -nonewline $sink [dict get $groups $pin]
      set pin ""
    } elseif {$pin in $output_names && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    }
  }
  set depth [expr {$depth + $opens - $closes}]
  puts $sink $line
}
close $sink
file delete $model
utl::info FLW 921 "$cell $corner: $check_count input checks and $arc_count clock to output arcs measured"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
}
utl::info FLW 920 "$cell $corner views written to $views"
