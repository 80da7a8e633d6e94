# ============================================================================
# turbo_engine.sdc : partition constraints, func and shift modes
# ============================================================================

source /opt/signoff/sdc.tcl

# The mode is the sign-off run's (SIGNOFF_MODE) or the flow's (SDC_MODE). The
# flow builds in mode "flow": functional clocks with scan_en and test_mode left
# free, so that shift paths are timed and repaired for hold as well.
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift flow}} {
    error "turbo_engine.sdc: unknown mode $mode"
}

# ============================================================================
# Clock clk
# ============================================================================

if {$mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 9.708
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ============================================================================
# Variation and electrical limits
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ============================================================================
# Test controls
# ============================================================================

# Functional mode holds scan shift and the reset bypass off.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift mode holds the reset bypass on. scan_en is left free, so that its
# wires to the scan flops and clock gates are timed against its budget.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drive and load
# ============================================================================

# The abstract is written without a driver on clk, because the timing model
# would otherwise count that cell into every arc of the partition.
set driven_inputs [all_inputs -no_clocks]
if {!([info exists ::env(SDC_CLOCK_DRIVER)] && $::env(SDC_CLOCK_DRIVER) == 0)} {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load 0.010 [all_outputs]

# ============================================================================
# Engine ports on clk
# ============================================================================

set clk_reference [at_mean_arrival clk]

# Sign-off takes its reference register on the extracted tree, and in the first
# routed run that choice moved the port paths by up to 0.2 ns of hold against
# the flow's. The flow's mode therefore repairs port hold 0.25 ns beyond the
# budget. Sign-off reads the budget itself.
set port_hold_margin 0.0
if {$mode eq "flow"} {
    set port_hold_margin 0.25
}
set minimum_delay [expr {-$port_hold_margin}]

# The top takes 4.5 ns of each port path and 0.7 ns is kept for the clock
# offset between the levels, which leaves the partition 4.2 ns after the
# uncertainty.
set port_budget 5.208

set engine_inputs [get_ports {desc_valid desc_carrier* desc_punct* desc_iterations* desc_ext_scale*
                              fetch_valid fetch_data* dec_credit tbl_we tbl_addr* tbl_data*}]
set_input_delay {*}$clk_reference -max $port_budget $engine_inputs
set_input_delay {*}$clk_reference -min $minimum_delay $engine_inputs

set engine_outputs [get_ports {desc_credit fetch_req dec_valid dec_data* dec_last dec_carrier* stat_*}]
set_output_delay {*}$clk_reference -max $port_budget $engine_outputs
set_output_delay {*}$clk_reference -min $minimum_delay $engine_outputs

# ============================================================================
# Scan ports on clk
# ============================================================================

set scan_budget [expr {0.4 * $clk_period}]
set_input_delay  {*}$clk_reference -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$clk_reference -min $minimum_delay [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$clk_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_reference -min $minimum_delay [get_ports scan_out*]

# ============================================================================
# Reset
# ============================================================================

# rst_n is asynchronous to clk and is resynchronized inside, so only its wire
# to the synchronizer (and to the bypass in shift mode) is bounded, by one
# period; a late edge is resolved by the second stage, so hold is not checked.
# The zero input delay only makes the port a start point of the bound.
set_input_delay {*}$clk_reference 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
