# ------------------------------------------------------------------------------
# eco_finish.tcl   Final database, DEF and netlist of the ECO
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_layouts
read_def $::env(ECO_SPLICED_DEF)
# Cells added here take the supplies by the grid's rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco_finish: $unrouted nets with several pins and no wires"
if {$unrouted > 0} {
    puts "eco_finish: FAIL unrouted nets"
    exit 1
}

set out_dir $::env(ECO_OUT_DIR)
write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# The netlist for the proofs leaves out the cells with no signal pin (fill,
# decap and taps).
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0 && [$master getName] ni $physical} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out_dir/final_logic.v
