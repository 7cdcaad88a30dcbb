# ------------------------------------------------------------------------------
# route.tcl   Global and detailed routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage $build_dir/6_cts.odb

set_dont_use $dont_use_cells
set_dont_use $lvt_only_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Any overflow stops the run here, with the congestion map written for it.
global_route -congestion_report_file $build_dir/7_congestion.rpt
puts "route: global route has no overflow"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew is repaired again on the routes, before setup.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set violations [detailed_route_clean $build_dir/7_route_drc.rpt]
puts "route: $violations violations after detailed route"

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def
