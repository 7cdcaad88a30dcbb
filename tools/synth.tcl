# ------------------------------------------------------------------------------
# synth.tcl   gatesyn script for brecon_rxd, slow corner
# ------------------------------------------------------------------------------

set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir  $::env(SYNTH_DIR)
set rtl      $::env(RTL_FILES)
set sdc_file $::env(SYNTH_SDC)
set defines  $::env(RTL_DEFINES)
set threads  $::env(THREADS)

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first, so it sets the units and supplies the flops.
foreach vt {L R SL} {
    foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Weak and narrow cells, as in the placement settings
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# DFFHQx4 has no scan twin, and no scan flop has an asynchronous control.
set_dont_use {DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF*}

# Flops and clock gates stay LVT.
set_dont_use {DFF*_R DFF*_SL ICG*_R ICG*_SL}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_flatten_separator .

# Registers keep their names and count, so the layout and the RTL stay
# comparable register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The configuration's defines (RXD_WAYS) come from its design description.
foreach define $defines { read_rtl -define $define }
read_rtl -top brecon_rxd {*}$rtl

read_sdc -read_dir /opt/signoff $sdc_file

# The estimate leaves out the constraints' 5% derate and the SRAMs' 10%, so
# it is told of them and aims 7% short of the period.
set_layout_estimate -figures {derate 0.06 aim 0.93}

# Instantiated clock gates stay, even where their enable is always on.
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist -flat $out_dir/synth.v
