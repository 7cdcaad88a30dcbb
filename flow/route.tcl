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
# Register-file pin edges
# ------------------------------------------------------------------------------

# The meter register files' M4 pins touch the ends of their own M4 supply
# stripes. A via from M5 inside such a pin broke corner spacing against the
# stripe end at 163 pins (run pd-14b), where a short M4 exit to a via off
# the pin routed clean. M5 is therefore closed over the pin column.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m5    [[[ord::get_db] getTech] findLayer M5]
set pin_clearance [expr {round(0.036 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $planar_pin_macros} continue
    set x0 1e12
    set x1 -1e12
    set y0 1e12
    set y1 -1e12
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    odb::dbObstruction_create $block $m5 [expr {int($x0) - $pin_clearance}] [expr {int($y0) - $pin_clearance}] \
        [expr {int($x1) + $pin_clearance}] [expr {int($y1) + $pin_clearance}]
    puts "route: M5 closed over the pins of [$inst getName]"
}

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
