# ------------------------------------------------------------------------------
# gate_timing.tcl   Enable checks of the SRAM gates and the macro paths
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DB)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set sdc      [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# One corner per session, parasitics ahead of the constraints, as in the
# clock-pair check
set ::flow_scan_free 0
set ::clock_tree_built 1
read_libraries $corner
read_db $database
source $platform/setRC.tcl
if {$spef eq ""} {
    set spef [file rootname $database].gate_timing.$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef
read_sdc $sdc

set block [ord::get_db_block]
set failures 0
set report [open $::env(CHECK_REPORT) w]

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

proc line {kind name setup hold} {
    set text [format "%-8s %-6s %-5s %-14s %-60s %9s %9s" gate_timing $::mode $::corner $kind $name \
        [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
    puts $::report $text
    puts $text
    if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0} { incr ::failures }
}

# ------------------------------------------------------------------------------
# Gate enables and macro read data
# ------------------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk}} continue
        set gate ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set gate [[$other getInst] getName] }
        }
        if {$gate eq "" || ![string match ICG* [[[$block findInst $gate] getMaster] getName]]} {
            line enable $macro/$pin "" ""
            continue
        }
        incr gates
        set enable [get_pins $gate/ENA]
        line enable $gate/ENA [worst max -to $enable] [worst min -to $enable]
    }
    # Read data into the first registers
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    line "read data" $macro [worst max -from $outputs] [worst min -from $outputs]
}

# The meter read-modify-write: read data of a meter bank to its write data
foreach bank {0 1} {
    set macro "u_tables.g_meter\\\[$bank\\\].u_rf.u_macro"
    set from [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set to   [get_pins $macro/wdata_in*]
    line "meter rmw" $macro [worst max -from $from -to $to] [worst min -from $from -to $to]
}

close $report
puts "gate_timing: $mode $corner, $gates gates, $failures failed"
exit [expr {$failures > 0 || $gates == 0}]
