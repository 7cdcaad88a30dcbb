# ------------------------------------------------------------------------------
# eco_paths.tcl   Slack of the paths that the ECO changed
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(PATHS_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_layouts
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)
source $platform/setRC.tcl
read_spef $::env(PATHS_SPEF)

set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach name $::env(PATHS_ENDS) {
    set pin [get_pins $name]
    set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    if {$path eq ""} {
        puts "eco_paths: FAIL no path to $name"
        exit 1
    }
    puts [format "eco_paths: %s %s %s slack %.1f ps" $corner $delay $name [get_property $path slack]]
    report_checks -to $pin -path_delay $delay -format full_clock_expanded -digits 1
}
