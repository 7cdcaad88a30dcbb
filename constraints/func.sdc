# ------------------------------------------------------------------------------
# func.sdc   Functional mode constraints (ps, fF)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]

set div2_root [get_pins -of_objects [get_cells u_clocks?u_mux_div2?* -filter "ref_name =~ AO22*"] -filter "direction == output"]
set div4_root [get_pins -of_objects [get_cells u_clocks?u_mux_div4?* -filter "ref_name =~ AO22*"] -filter "direction == output"]

# clk_div2 and clk_div4, on the AND-OR output cell of each scan clock mux
# after the dividers. A generated clock on a divider register's own output
# stops the tree builder, so the mux output is the defining point.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 $div2_root
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 $div4_root

# clk_reg, the forwarded copy of clk_div4 at its output port
create_generated_clock -name clk_reg -source $div4_root -master_clock clk_div4 -divide_by 1 [get_ports clk_reg]

set_clock_uncertainty -setup 28.23  [get_clocks clk_core]
set_clock_uncertainty -setup 56.46  [get_clocks clk_div2]
set_clock_uncertainty -setup 112.92 [get_clocks {clk_div4 clk_reg}]
set_clock_uncertainty -hold  10     [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional clocks pass the scan clock muxes, and scan_in and scan_out are
# gated off.
set_case_analysis 0 [get_ports scan_mode]

# Scan flops load their functional input. The layout flow sets
# ::flow_scan_free to leave scan_en free, so that the scan paths between
# flops are repaired for hold as well.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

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
# MAC input, west
# ------------------------------------------------------------------------------

set core_arrival [at_mean_arrival clk_core]
set mac_inputs   [get_ports mac_*]
set_input_delay {*}$core_arrival -max 400 $mac_inputs
set_input_delay {*}$core_arrival -min 40  $mac_inputs

# ------------------------------------------------------------------------------
# Decapsulated output, east
# ------------------------------------------------------------------------------

set dec_outputs [get_ports dec_*]
set_output_delay {*}$core_arrival -max 470 $dec_outputs
set_output_delay {*}$core_arrival -min 30  $dec_outputs

# ------------------------------------------------------------------------------
# Register port, north
# ------------------------------------------------------------------------------

# Timed at the pins against the forwarded clock.
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_irq reg_rdata*}]
set_input_delay  -clock clk_reg -max 1500 $reg_inputs
set_input_delay  -clock clk_reg -min 0    $reg_inputs
set_output_delay -clock clk_reg -max 1700 $reg_outputs
set_output_delay -clock clk_reg -min 0    $reg_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Asynchronous reset inputs reach only their two-flop synchronizers. They are
# bounded to one clk_core period, and their hold check is meaningless.
set reset_inputs [get_ports rst_*_n]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
