# ------------------------------------------------------------------------------
# eco_paths.tcl   Slack of the paths that the ECO changed
# ------------------------------------------------------------------------------
# One corner a session, on the sign-off's parasitics of the layout given:
# setup at the slow corner and hold at the fast one, in func, at the D pin of
# each register whose next state the ECO changes, with the worst slack of the
# whole layout beside it.

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(PATHS_CORNER)
set delay  [expr {$corner eq "slow" ? "max" : "min"}]
set ::flow_scan_free 0
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(PATHS_DB)
source $platform/setRC.tcl
# Parasitics ahead of the constraints, as in the layout checks
read_spef $::env(PATHS_SPEF)
read_sdc $::env(FUNC_SDC)

set worst [sta::worst_slack -$delay]
puts [format "eco_paths: %s %s worst of the layout, slack %.1f ps" $corner $delay $worst]
foreach register $::env(PATHS_REGISTERS) {
    set pin [get_pins [string map {[ \\[ ] \\]} $register]/D]
    set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    if {$path eq ""} {
        puts "eco_paths: FAIL no path to $register/D"
        exit 1
    }
    puts [format "eco_paths: %s %s %s/D slack %.1f ps" $corner $delay $register [get_property $path slack]]
    report_checks -to $pin -path_delay $delay -format full_clock_expanded -digits 1
}
