source $::env(FSED_ROOT)/flow/common/scan.tcl

# chains never mix clocks: 64 to 70 for clk, 71 for apb_pclk
set block [ord::get_db_block]
set core_flops {}
set apb_flops {}
foreach flop [scan_flops $block] {
  set port [scan_clock_port $block $flop]
  switch -- $port {
    clk {lappend core_flops $flop}
    apb_pclk {lappend apb_flops $flop}
    default {error "place_skip_io_post: [$flop getName] is clocked from $port"}
  }
}
scan_stitch_rows $core_flops 64 70 540 {*.first$*}
scan_stitch_rows $apb_flops 71 71 540 {*.first$*}
global_connect
