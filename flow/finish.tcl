# ------------------------------------------------------------------------------
# finish.tcl   Fill, final database, netlist and timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage $build_dir/7_eco.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
set masters [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]
puts "finish: [llength [lsearch -all -regexp $masters {^(FILLER|DECAP)}]] fill and decap cells"

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# The timer sees the extracted wires only once they pass through the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
}
report_design_area
