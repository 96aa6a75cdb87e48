# Scan insertion by odb. The tool's own scan insertion fails on this kit, so
# every DFFHQN is swapped for the SDFH of the same drive and flavour at the
# floorplan, and the chains are stitched by placement after the first global
# placement. SDFH has only QN, so every link inverts.

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm scan_en] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }

  # every flip-flop must be a scan flop
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      error "scan_swap: [$inst getName] ($master) has no scan twin"
    }
  }
  utl::info FLW 901 "scan_swap: $swapped flip-flops swapped for SDFH"
}

# Drops the drivers of a net that nothing reads any more, back to the ties.
proc scan_drop_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_drop_dead $input
    }
  }
}

proc scan_output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
    $iterm connect $net
  }
  return $net
}

proc scan_centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# Cuts the flops into equal vertical stripes, one a chain from west to east.
# Each chain runs up the west half of its stripe and down the east half, so
# that it starts and ends at the south edge next to its pins. A chain never
# ends on a synchronizer's first stage (first_stage: a pattern of names).
proc scan_stitch {chains max_length first_stage} {
  set block [ord::get_db_block]
  set flops [scan_flops $block]
  set count [llength $flops]
  if {$count == 0} {
    error "scan_stitch: no scan flops"
  }
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $max_length} {
    error "scan_stitch: $count flops need chains of $length, more than $max_length"
  }

  set by_x {}
  foreach flop $flops {
    lappend by_x [list [scan_centre $flop x] [scan_centre $flop y] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set stripe [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {($size + 1) / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 2]
    }
    if {[string match $first_stage [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }

    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $in_port connect $previous
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $block $flop]
    }

    # the port was tied low in the RTL
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
      scan_drop_dead $old
    }
    $out_port connect $previous
  }
  utl::info FLW 902 "scan_stitch: $count flops in $chains chains of at most $length"
}

# Clock port behind a flop's clock pin, through buffers and clock gates.
proc scan_clock_port {block flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan_clock_port: no clock port behind [$flop getName]"
}

# Stitches the given flops into chains first to last of the scan ports. The
# flops are cut into horizontal stripes, and each chain runs east along the
# south half of its stripe and back west along the north half, so that it
# starts and ends at the west edge next to its pins. Each scan_out goes
# through an AND with scan_en, so that it is constant in func.
proc scan_stitch_rows {flops first last max_length first_stage} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains [expr {$last - $first + 1}]
  set count [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$count == 0} {
    error "scan_stitch_rows: no flops for chains $first to $last"
  }
  if {$length > $max_length} {
    error "scan_stitch_rows: $count flops need chains of $length, more than $max_length"
  }
  set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
  set enable_net [[$block findBTerm scan_en] getNet]

  set by_y {}
  foreach flop $flops {
    lappend by_y [list [scan_centre $flop x] [scan_centre $flop y] $flop]
  }
  set by_y [lsort -integer -index 1 $by_y]

  set start 0
  for {set chain $first} {$chain <= $last} {incr chain} {
    set index [expr {$chain - $first}]
    set size [expr {$count / $chains + ($index < $count % $chains ? 1 : 0)}]
    set stripe [lrange $by_y $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {($size + 1) / 2}]
    set east [lsort -integer -index 0 [lrange $stripe 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $east $west] {
      lappend order [lindex $entry 2]
    }
    if {[string match $first_stage [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan_stitch_rows: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $in_port connect $previous
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $block $flop]
    }

    # the port was tied low in the RTL
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
      scan_drop_dead $old
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$gate findITerm Y] connect $out_net
    $out_port connect $out_net
    utl::info FLW 903 "scan_stitch_rows: chain $chain of [llength $order] flops"
  }
}
