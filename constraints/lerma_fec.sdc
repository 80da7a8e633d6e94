# ============================================================================
# lerma_fec.sdc : top-level constraints, func and shift modes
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
    error "lerma_fec.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

# ctrl_clk is clk divided by two in the chip's clock unit, with its rising
# edges on every second rising edge of clk. Both are created on their ports
# with a common origin, so paths between them are timed as ordinary
# synchronous paths.
if {$mode eq "shift"} {
    set clk_period      40.0
    set ctrl_clk_period 40.0
} else {
    set clk_period      9.708
    set ctrl_clk_period 19.416
}
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ctrl_clk -period $ctrl_clk_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ctrl_clk}]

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
# wires to the scan flops, the clock gates and the engines are timed against
# its budget.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# The flow's mode leaves both free so that shift paths get hold repair. They
# change only while the clocks run at the shift period of 40 ns, four
# functional periods or more, so their setup is given four cycles here. This
# guides repair alone. Sign-off times scan_en in mode shift at 40 ns; test_mode
# is static in test and held in both sign-off modes. Both counts are in
# cycles of the capturing clock (-end), so that hold stays at the launch edge
# for the ctrl_clk flops too.
if {$mode eq "flow"} {
    set_multicycle_path -setup 4 -end -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold  3 -end -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Demodulator port on clk, west edge
# ============================================================================

set clk_reference [at_mean_arrival clk]

set_input_delay  {*}$clk_reference -max 3.9 [get_ports {dm_valid dm_llr* dm_carrier* dm_sof dm_sos}]
set_input_delay  {*}$clk_reference -min 0.0 [get_ports {dm_valid dm_llr* dm_carrier* dm_sof dm_sos}]
set_output_delay {*}$clk_reference -max 3.9 [get_ports dm_ready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports dm_ready]

# ============================================================================
# Framer port on clk, east edge
# ============================================================================

set_output_delay {*}$clk_reference -max 4.4 [get_ports {fr_valid fr_data* fr_carrier* fr_status*}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {fr_valid fr_data* fr_carrier* fr_status*}]
set_input_delay  {*}$clk_reference -max 4.4 [get_ports fr_ready]
set_input_delay  {*}$clk_reference -min 0.0 [get_ports fr_ready]

# ============================================================================
# AXI4-Lite port on ctrl_clk, north edge
# ============================================================================

set ctrl_clk_reference [at_mean_arrival ctrl_clk]

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$ctrl_clk_reference -max 9.7 $axi_inputs
set_input_delay  {*}$ctrl_clk_reference -min 0.0 $axi_inputs
set_output_delay {*}$ctrl_clk_reference -max 9.7 $axi_outputs
set_output_delay {*}$ctrl_clk_reference -min 0.0 $axi_outputs

# ============================================================================
# Scan ports, south edge
# ============================================================================

# Chain 11 holds the ctrl_clk flops, the others start and end on clk flops.
set clk_scan_budget      [expr {0.4 * $clk_period}]
set ctrl_clk_scan_budget [expr {0.4 * $ctrl_clk_period}]

set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_en test_mode}]
set_input_delay {*}$clk_reference -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0.0              $clk_scan_inputs

set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                 scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$clk_reference -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0.0              $clk_scan_outputs

set_input_delay  {*}$ctrl_clk_reference -max $ctrl_clk_scan_budget [get_ports {scan_in[11]}]
set_input_delay  {*}$ctrl_clk_reference -min 0.0                   [get_ports {scan_in[11]}]
set_output_delay {*}$ctrl_clk_reference -max $ctrl_clk_scan_budget [get_ports {scan_out[11]}]
set_output_delay {*}$ctrl_clk_reference -min 0.0                   [get_ports {scan_out[11]}]

# ============================================================================
# Resets
# ============================================================================

# rst_n is asynchronous to both clocks and is resynchronized in each domain,
# so only its wires to the synchronizers (and to the bypass in shift mode) are
# bounded, by one clk period; a late edge is resolved by the second stage, so
# hold is not checked. The zero input delays only make the ports start points
# of the bounds.
set_input_delay {*}$clk_reference 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ctrl_rst_n is asynchronous to ctrl_clk and is resynchronized, as rst_n is.
set_input_delay {*}$ctrl_clk_reference 0.0 [get_ports ctrl_rst_n]
set_max_delay $ctrl_clk_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# In mode flow test_mode is free, so the bypass of each reset synchronizer
# joins both reset ports to every flop behind it: to the asynchronous reset
# pins, and to the data pins of flops that take the reset synchronously. Those
# paths are live only in mode shift, whose period is 40 ns, and sign-off
# times them there. At the functional bound they would ask the flow for a
# die-wide reset tree within about 4 ns, since the port's input delay counts
# from the tree's mean arrival (5.7 ns) and -ignore_clock_latency leaves that
# in (4,941 ends at -4.66 ns after the tree, record
# 2026-12-21-lerma_fec-spread-pins). So mode flow bounds the paths from the
# ports by the shift period, and only the wires to the synchronizers' first
# stages keep the functional bounds.
if {$mode eq "flow"} {
    set synchronizer_inputs [get_pins *.stage1_n*/D]
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $synchronizer_inputs
    set_max_delay $ctrl_clk_period -ignore_clock_latency -from [get_ports ctrl_rst_n] -to $synchronizer_inputs
}
