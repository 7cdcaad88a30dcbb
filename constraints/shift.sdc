# ------------------------------------------------------------------------------
# shift.sdc   Scan shift mode constraints (ps, fF)
# ------------------------------------------------------------------------------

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

# Scan clock selected at every mux, and every scan flop shifting.
set_case_analysis 1 [get_ports scan_mode]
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

set tester_inputs  [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay  -clock scan_clk -max 4000 $tester_inputs
set_input_delay  -clock scan_clk -min 0    $tester_inputs
set_output_delay -clock scan_clk -max 4000 $tester_outputs
set_output_delay -clock scan_clk -min 0    $tester_outputs
