# ------------------------------------------------------------------------------
# shift.sdc   Scan shift mode constraints (ps, fF)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# scan_clk drives all three trees through the scan clock muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_clk selected at every clock mux
set_case_analysis 1 [get_ports scan_mode]

# Every scan flop shifting
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Tester ports
# ------------------------------------------------------------------------------

# The tester drives and samples the ports against the mean arrival of
# scan_clk at the registers, as func counts its port budgets from clk_core's.
# The reset inputs are left out here and bounded below.
set reset_inputs   [get_ports rst_*_n]
set tester_inputs  {}
foreach port [all_inputs -no_clocks] {
    if {![string match rst_*_n [get_name $port]]} { lappend tester_inputs $port }
}
set tester_outputs [all_outputs]
set shift_arrival  [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_arrival -max 4000 $tester_inputs
set_input_delay  {*}$shift_arrival -min 0    $tester_inputs
set_output_delay {*}$shift_arrival -max 4000 $tester_outputs
set_output_delay {*}$shift_arrival -min 0    $tester_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Reset inputs stay asynchronous in shift and reach only their two-flop
# synchronizers, as in func, so they are bounded to one clk_core period.
set_max_delay 941 -ignore_clock_latency -from $reset_inputs

# The hold check of an asynchronous reset input is meaningless.
set_false_path -hold -from $reset_inputs
