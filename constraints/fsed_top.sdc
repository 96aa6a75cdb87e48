# times in ps, capacitances in fF

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  error "fsed_top.sdc: set SIGNOFF_MODE to func, shift or both"
}
if {$mode ni {func shift both}} {
  error "fsed_top.sdc: unknown mode $mode"
}

# Functional period: 1000 ps for the DDR5-8000 product (releases 1.0 and
# 1.1), 952 ps for the DDR5-8400 speed grade (release 1.2), chosen by the
# setting FSED_PERIOD (in the environment or as a variable of the same name).
# The external port delays stay the same in absolute time.
if {[info exists ::env(FSED_PERIOD)]} {
  set func_period $::env(FSED_PERIOD)
} elseif {[info exists ::FSED_PERIOD]} {
  set func_period $::FSED_PERIOD
} else {
  set func_period 1000
}
if {$func_period ni {1000 952}} {
  error "fsed_top.sdc: no budgets for a period of $func_period ps"
}

# clocks
set core_period [dict get [list func $func_period shift 10000 both $func_period] $mode]
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# The specification's clock-pin slew holds at the typical corner. The trees
# are built to it at the slow corner, so that it holds at every corner.
set_max_transition 60 -clock_path [get_clocks {core_clk apb_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The table macros sit inside the lanes and have a typical view only. They
# are seen here only when the lanes are timed flat, and are then derated as
# in the lane: 10% on their delays and their setup time.
set table_macro [get_lib_cells -quiet */fakeram7_256x32]
if {[llength $table_macro]} {
  set_timing_derate -early -cell_delay 0.90 $table_macro
  set_timing_derate -late -cell_delay 1.10 $table_macro
  set_timing_derate -late -cell_check 1.10 $table_macro
}

# test controls
# Scan shift holds scan_en and test_mode high and the functional mode holds
# both low, so each mode times only its own paths through the scan muxes,
# the reset bypasses and the clock gate test enables. The flow's own mode
# (both) leaves them free and times the scan links at the functional period,
# so that its hold repair covers them too.
if {$mode ne "both"} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_level [get_ports scan_en]
  set_case_analysis $test_level [get_ports test_mode]
} else {
  # Both controls are static in every real mode, so no path starts at them.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# port groups
set stream_inputs [get_ports {in_valid in_last in_data[*] in_tag[*] in_set in_len[*]}]
set stream_outputs [get_ports {in_ready in_active in_release[*]}]
set channel_inputs [get_ports {out0_credit out1_credit}]
set channel_outputs [get_ports {out0_valid out0_last out0_err out0_tag[*] out0_data[*] out0_active
                                 out1_valid out1_last out1_err out1_tag[*] out1_data[*] out1_active}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# Chain 71 is the APB domain's own chain, the others are clocked by clk.
set apb_scan_in [get_ports {scan_in[71]}]
set apb_scan_out [get_ports {scan_out[71]}]
set core_scan_in [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $apb_scan_in]
set core_scan_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $apb_scan_out]

# port budgets, from the mean clock arrival at the registers
if {$mode ne "shift"} {
  set_input_delay {*}$core_outside -max 400 $stream_inputs
  set_output_delay {*}$core_outside -max 400 $stream_outputs
  set_input_delay {*}$core_outside -max 500 $channel_inputs
  set_output_delay {*}$core_outside -max 500 $channel_outputs
  set_input_delay {*}$apb_outside -max 4500 $apb_inputs
  set_output_delay {*}$apb_outside -max 4500 $apb_outputs
  set_input_delay {*}$core_outside -max 500 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 500 $core_scan_in
  set_output_delay {*}$core_outside -max 500 $core_scan_out
  set_input_delay {*}$apb_outside -max 500 $apb_scan_in
  set_output_delay {*}$apb_outside -max 500 $apb_scan_out
} else {
  set_input_delay {*}$core_outside -max 4000 [concat $stream_inputs $channel_inputs [get_ports {scan_en test_mode}] $core_scan_in]
  set_output_delay {*}$core_outside -max 4000 [concat $stream_outputs $channel_outputs $core_scan_out]
  set_input_delay {*}$apb_outside -max 4000 [concat $apb_inputs $apb_scan_in]
  set_output_delay {*}$apb_outside -max 4000 [concat $apb_outputs $apb_scan_out]
}
set_input_delay {*}$core_outside -min 0 [concat $stream_inputs $channel_inputs [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core_outside -min 0 [concat $stream_outputs $channel_outputs $core_scan_out]
set_input_delay {*}$apb_outside -min 0 [concat $apb_inputs $apb_scan_in]
set_output_delay {*}$apb_outside -min 0 [concat $apb_outputs $apb_scan_out]

# APB and core crossings
# The bridge and the core exchange one transfer at a time by a four-phase
# handshake through two-flop synchronizers, with address, data and direction
# held stable. Each crossing is bounded to one core period so that the held
# fields settle before the synchronized request, and has no hold relation.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# asynchronous resets
# rst_n and apb_presetn are asynchronous to both clocks and enter through
# reset synchronizers (bypassed in test mode). They are bounded to one core
# period and have no hold relation.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# scan ports in the flow's mode
# The scan pins reach the far lanes only through gates on scan_en, so their
# setup is timed in shift, and in func they are constant. Without case
# analysis those paths would be timed at 1 GHz and buffered for nothing; their
# hold is still repaired here.
if {$mode eq "both"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
