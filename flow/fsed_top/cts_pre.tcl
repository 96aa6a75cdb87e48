# clock wires
# The tree is routed on M4 to M7. Its estimate takes M5 (19 ohm/um) instead of
# the platform's 51 ohm/um, which would size the tree for wires twice as slow.
set_wire_rc -clock -layer M5

# tree cells with SLVT
# With SLVT among the top's cells (TOP_SLVT), the tree's wire repair took SLVT
# buffers for the lanes' clock nets. SLVT delays scale with the corner unlike
# the tree's LVT buffers, so the tree keeps to LVT, and the cells are freed
# again before the timing repair in cts_post.tcl.
set ::slvt_held {}
if {[info exists ::env(TOP_SLVT)] && $::env(TOP_SLVT)} {
  foreach cell [get_lib_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}] {
    set name [get_name $cell]
    if {![string match *xp* $name] && ![string match *x1p* $name] && ![get_property $cell dont_use]} {
      lappend ::slvt_held $cell
    }
  }
  set_dont_use $::slvt_held
  utl::info FLW 946 "cts_pre: [llength $::slvt_held] SLVT buffers and inverters held out of the tree"
}
