# clock wires
# The tree is routed on M4 to M6. Its estimate takes M5 (19 ohm/um) instead of
# the platform's 51 ohm/um, which would size the tree for wires twice as slow.
set_wire_rc -clock -layer M5

# clock gates
# The wrapper's ICG is RVT, and its delay scales with the corner unlike the
# LVT buffers of the tree. A tree balanced at SS then clocked the gated
# registers 50 ps before the others at FF, so the gates take their LVT twins.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
    incr swapped
  }
}
utl::info FLW 912 "cts_pre: $swapped clock gates swapped to LVT"

# table macro clocks
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers. Their clock pins leave the clock net here and are
# hung on the register tree once it is built (cts_post.tcl).
set ::table_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::table_clock_pins $pin
    $pin disconnect
  }
}
utl::info FLW 910 "cts_pre: [llength $::table_clock_pins] macro clock pins taken off the clock net"
