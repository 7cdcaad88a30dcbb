# ------------------------------------------------------------------------------
# macro_gate_bypassed.tcl   Database with one SRAM clock pin on its gate's clock
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(CASE_DB)

set block [ord::get_db_block]
set inst [$block findInst $::env(CASE_MACRO)]
if {$inst eq "NULL"} { error "macro_gate_bypassed: no instance $::env(CASE_MACRO)" }
set pin [$inst findITerm $::env(CASE_PIN)]
foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
}
set clock [[$gate findITerm CLK] getNet]
# The tree step holds the gate's output net and its feed net as they are.
[$pin getNet] setDoNotTouch 0
$clock setDoNotTouch 0
$pin disconnect
$pin connect $clock
puts "macro_gate_bypassed: [$inst getName]/$::env(CASE_PIN) moved from [$gate getName] to [$clock getName]"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
