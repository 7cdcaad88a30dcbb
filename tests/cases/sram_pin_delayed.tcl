# ------------------------------------------------------------------------------
# sram_pin_delayed.tcl   Clock tree database with one SRAM pin held back
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_libraries
read_db $::env(CASE_DB)

# Four buffers between a latency-buffer write gate and its macro pin take
# the pin's lead below the clock check's 30 ps.
set block [ord::get_db_block]
set macro [$block findInst $::env(CASE_MACRO)]
set pin [$macro findITerm $::env(CASE_PIN)]
set net [$pin getNet]
$net setDoNotTouch 0
lassign [$macro getLocation] x y
$pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] case_lead_${stage}_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block case_lead_$stage]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
}
$pin connect $net
puts "sram_pin_delayed: 4 buffers ahead of $::env(CASE_MACRO)/$::env(CASE_PIN)"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
