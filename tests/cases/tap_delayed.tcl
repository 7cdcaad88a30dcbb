# ------------------------------------------------------------------------------
# tap_delayed.tcl   Clock tree database with one tap held back
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_libraries
read_db $::env(CASE_DB)

# Eight buffers behind the first clk_core tap delay its whole leaf tree by
# well over the skew limit. An SRAM feed on the tap net is held against
# changes, and is moved with the rest.
set block [ord::get_db_block]
set tap [$block findNet clk_core_tap_0_0]
set driver [$block findInst clk_core_tap_0_0_buf]
lassign [$driver getLocation] x y
set net $tap
for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] case_delay_${stage}_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block case_delay_$stage]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $next
        $load setDoNotTouch $held
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
}
puts "tap_delayed: 8 buffers behind [$tap getName]"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
