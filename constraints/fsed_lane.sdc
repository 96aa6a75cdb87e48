# times in ps, capacitances in fF

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  error "fsed_lane.sdc: set SIGNOFF_MODE to func, shift or both"
}
if {$mode ni {func shift both}} {
  error "fsed_lane.sdc: unknown mode $mode"
}

# Functional period: 1000 ps for the DDR5-8000 product (releases 1.0 and
# 1.1), 952 ps for the DDR5-8400 speed grade (release 1.2), chosen by the
# setting FSED_PERIOD (in the environment or as a variable of the same name).
if {[info exists ::env(FSED_PERIOD)]} {
  set func_period $::env(FSED_PERIOD)
} elseif {[info exists ::FSED_PERIOD]} {
  set func_period $::FSED_PERIOD
} else {
  set func_period 1000
}
if {$func_period ni {1000 952}} {
  error "fsed_lane.sdc: no port budgets for a period of $func_period ps"
}

# core clock
set period [dict get [list func $func_period shift 10000 both $func_period] $mode]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The table macro has a typical view only, which stands in for every corner,
# so its delays are derated by 10% instead of 5%, and its setup time is
# raised by 10% as well. Its hold time is left as given, since a smaller
# early value would make hold optimistic.
set table_macro [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 $table_macro
set_timing_derate -late -cell_delay 1.10 $table_macro
set_timing_derate -late -cell_check 1.10 $table_macro

# test controls
# Scan shift holds scan_en and test_mode high and the functional mode holds
# both low, so each mode times only its own paths through the scan muxes and
# clock gate test enables. The flow's own mode (both) leaves them free and
# times shift paths at the functional period, so that its hold repair also
# covers the scan links, among them those behind the clock gates, which
# OpenSTA leaves untimed while a gate's SE is held at 1.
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

# port budgets
# Inputs are launched by the top's registers in the spine and cross up to
# about 250 um of it, so the top keeps 400 ps and the lane's pin-to-register
# paths (read multiplexer selects included) get the rest of the cycle.
# Outputs leave lane registers and reach the top's registers through the
# output chains, so each side gets half the cycle. Shift mode gives every
# port 4 ns of its 10 ns. At 952 ps the budgets are derived again from the
# slack that each side showed across the lane's edge (chapter Speed grade
# DDR5-8400, section Budgets): the lane's read-request inputs were the
# tightest inputs and its outputs had 200 ps to spare, while the top's paths
# from the lane's outputs were the longest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share [dict get {1000 {400 500} 952 {360 600}} $func_period]
set input_budget [dict get [list func [lindex $top_share 0] shift 4000 both [lindex $top_share 0]] $mode]
set output_budget [dict get [list func [lindex $top_share 1] shift 4000 both [lindex $top_share 1]] $mode]
set_input_delay {*}$outside -max $input_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
