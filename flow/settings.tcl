# ------------------------------------------------------------------------------
# settings.tcl   Stage settings and library loading for brecon_rxd
# ------------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set threads   $::env(THREADS)

set_thread_count $threads

# Settings that belong to the layout tool alone are kept with its other
# files, and its command line names them.
if {[info exists ::env(PNR_TOOL_STEPS)]} { source $::env(PNR_TOOL_STEPS) }
if {[info exists ::env(PNR_TOOL_SETUP)]} { source $::env(PNR_TOOL_SETUP) }

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die, core and signal pins come from the abstract kept since release 1.3;
# the planned utilization and aspect are what that outline was sized for.
set abstract_table   [file join [file dirname [info script]] abstract.tsv]
set core_utilization 0.53
set core_aspect      0.5
set site_name        asap7sc7p5t

# Macro keep-outs: the halo stays free of rows, the channel between facing pin
# edges holds the logic that talks to both macros, and back-to-back columns
# sit one gap apart.
set macro_halo       1.08
set macro_channel    10.0
set macro_gap        2.16
set macro_stack_gap  0.96

# Macro columns put the middle of their pins 4 nm east of an M5 track.
set macro_pin_middle 0.012
set macro_pin_shift  0.004
set m5_offset        0.012
set m5_pitch         0.048

# Columns stand in this order from west to east, so that the meter register
# files face east: at R0 their pins drew hundreds of router violations
# against their supply pins (runs pd-06 and pd-07), where the other macros
# at R0 drew none.
set lookup_macros  {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set buffer_macro   fakeregfile_64x64
set buffer_clock   u_mux_core

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

set pin_hor_layer M4
set pin_ver_layer M5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flop      SDFHx1_ASAP7_75t_L
set scan_chains    16
set flow_scan_free 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals stay within M1 to M7. The router starts on M2, above the cell pins
# and rails.
set signal_layers M2-M7

# Rounds in which the nets that the router left in violation lose their
# wires and are routed again.
set route_clean_rounds 4
set clock_layers  M4-M7

# Macros whose pins need a short M4 exit before any via
set planar_pin_macros {fakeregfile_128x64}

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set place_density    0.62

# Constant pins of one macro that share a tie cell after the tree; pins
# stand 0.096 um apart, so a group spans 1.5 um of the pin edge.
set tie_group_size   16

set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* ICG* SDF*}

# Hold repair may use the kit's hold buffers, which the pattern *xp* above
# bars, at the highest threshold: HB4xp67 gives 2.8 times the delay of
# BUFx2 at the fast corner for 1.4 times its area (flow/hold_cells.py).
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Flops stay LVT through repair.
set lvt_only_cells   {DFF*_R DFF*_SL}

# Port buffers, strong and SLVT on the clock inputs
set port_buffer       BUFx4_ASAP7_75t_R
set clock_ports       {clk_core scan_clk}
set clock_port_buffer BUFx16f_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Hold margins come from the spread between each step's view and the
# sign-off's, measured by make hold-terms (record pd-15 hold, section 3):
# the slack on the placement estimate less the slack on extracted wires
# reads +2.4 to +3.1 ps at the 90th percentile and +5.9 to +7.4 ps at the
# 95th over the ends within 50 ps of hold. The hold steps aim at 5 ps,
# between the two; the ends that still fall under zero once routed are left
# to the ECO, which times the sign-off's parasitics.
set hold_margin            5
set hold_buffer_percent    30

# In shift, the tester inputs count from the register nearest the mean
# arrival, which the estimate moves: their spread reads +8.5 ps as a median
# (rel-1.0), and the shift step aims at that, leaving the rest to the ECO.
# Paths between trees take the general margin over the base uncertainty of
# shift.sdc.
set shift_port_margin      8
set shift_tree_margin      5
set shift_hold_uncertainty 10

# Setup margins (ps) of the repair after the tree and on the global routes:
# the +25 ps that the sign-off keeps at the slow corner, less the spread of
# each view to the sign-off at the 10th percentile of the endpoints under
# 150 ps (+5.8 ps on the tree, +0.9 ps on the global routes, record pd-16
# setup). Placement repair, whose ideal clocks give no steady spread, keeps
# the tool's default.
set tree_setup_margin      19
set route_setup_margin     24

# ECO on the routed database: hold margin on extracted wires, and the
# largest share of buffers that one round may add. Its final reading and the
# sign-off's agree within 0.04 ps (rel-1.0, pd-15), so 1 ps is left for what
# its own rerouting changes.
set eco_hold_margin        1
set eco_buffer_percent     5

# Func paths whose setup slack at the slow corner is under this (ps) keep
# their nets and cells through the hold ECO, which sees only the fast corner.
set eco_setup_guard        100

# Hold buffers of an end's own go right before its pin: at most
# eco_own_rounds each, each priced at eco_buffer_cost of slow setup (ps),
# and only while the end's func setup slack stays above eco_setup_floor.
# Ends with setup slack over eco_end_budget are not priced.
set eco_hold_buffer        BUFx2_ASAP7_75t_R
set eco_own_rounds         6
set eco_buffer_cost        40
set eco_setup_floor        20
set eco_end_budget         400

# clk_reg is held back in shift by buffers ahead of its port.
set forwarded_clock        clk_reg
set forwarded_delay_buffer BUFx4_ASAP7_75t_L

# Crossing registers more than eco_skew_target apart on the sign-off's
# extraction get a delay buffer ahead of the early register's clock pin
# (eco_skew.tcl), 5 ps inside the specification's 80 ps.
set eco_skew_clocks        {clk_core clk_div2 clk_div4}
set eco_skew_target        75
set eco_skew_buffer        BUFx4_ASAP7_75t_SL
set eco_skew_rounds        3

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Fill matches the threshold of its neighbours, so every flavour is offered.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock nets keep to the upper layers after the tree is built, where the
# extracted tree came out 8 to 10 ps shorter than on M4 to M7, and trunk
# nets get a wide rule there. Clock buffers are SLVT:
# with SLVT the extracted clk_core tree still misses its insertion limit,
# and LVT buffers of the same size are slower at every level.
set trunk_layers     M6-M7
set trunk_buffer     BUFx24_ASAP7_75t_SL
# Trunk wires take the first wide entry of the M6 and M7 width tables. The
# router writes a rule width that the table lacks as taper at the least
# width, so the triple-width rule routed the whole trunk at 0.032 um.
set trunk_width      0.16
set trunk_spacing    0.08
set htree_buffer     BUFx16f_ASAP7_75t_SL
set clock_buffers    {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_skew        40
set leaf_slew        65
set leaf_fanout      32
set divider_flop     DFFHQx4_ASAP7_75t_SL
set divider_inverter INVx2_ASAP7_75t_L
set clock_mux_cell   AO22x2_ASAP7_75t_SL
set trunk_reach      200
set tap_delay_buffer BUFx12f_ASAP7_75t_SL
set tap_tolerance    10
# Largest gap (ps, placement estimate) between the clk_core taps and clk_div2
set core_div2_gap    80
set gate_cell        ICGx4_ASAP7_75t_SL
# Scan leg of the divided clock muxes, as long as the divider and its mux
# (80 ps at the slow corner, 46 ps at the fast one). Four buffers put the
# divided trees 43 and 17 ps late in shift (run pd-14a).
set scan_leg_buffer  BUFx4_ASAP7_75t_R
set scan_leg_buffers 3
# Registers a gate copy drives: 20 gave 1,177 copies against 1,262 at 16
# (pd-17j). It stopped on an SRAM lead in pd-16q, before the tree step hung
# macros again until their pins came near the aim.
set gate_group_size  20
# Largest half perimeter (um) of the registers that one gate copy drives.
# Groups are cut to it before legalization, which took two groups 0.7 um past
# it (run pd-16a), so a gate copy still drives a group within the second
# figure directly.
set gate_group_reach  24
set gate_direct_reach 28

# scan_en tree: loads a group, reach (half perimeter, um) and buffer of each
# level from the leaves up, then the port buffer and the chain of repeaters
# that carries scan_en to the top buffers, at most scan_tree_step (um) apart.
# Leaves of 96 pins read 162 ps of slew with BUFx12f and 233 ps with BUFx8
# (pd-17j, pd-17h); leaves of 64 took 536 buffers against 277.
set scan_tree_levels {
    {96 48  BUFx12f_ASAP7_75t_R}
    {12 100 BUFx12f_ASAP7_75t_R}
    {12 100 BUFx12f_ASAP7_75t_R}
}
set scan_tree_root_buffer BUFx16f_ASAP7_75t_R
set scan_tree_repeater    BUFx16f_ASAP7_75t_R
set scan_tree_step        90
# Slew (ps) that the planned tree may reach on the placement estimate, 100 ps
# inside the library's 320 for the routed wires.
set scan_tree_max_slew    220

# SRAM clock pins lead the flops of their clock by about their hold time.
# Each pin loads 25 fF and has a clock gate of its own, which the tree step
# hangs on the tree net that keeps the lead. A macro whose pins
# land further than sram_lead_tolerance off their target is hung again, in
# up to sram_rounds rounds, with its gates' own delay as measured.
# The window is 50 +- 25 ps on the final layout. From this step's estimate
# to the final clock check a pin's lead moved by -8.3 to +23.2 ps (runs
# rel-1.3, pd-17g and pd-17j), most on the undo records' long feeds, and
# every ps of lead is taken from the setup of the macro inputs: aimed at
# 50 ps, the pins averaged 52.2 ps against 41.1 and the tree step's setup
# repair added about 1,100 cells more (trials pd-17d and pd-17e). The step
# aims at 43 ps, which put the final leads at 32.5 to 68.9 ps (pd-17j).
set sram_lead           50
set sram_lead_aim       43
set sram_lead_tolerance 10
set sram_rounds         6
# Nets tried and timed for each macro
set sram_tries          6
set sram_feeds_per_net  10
# Window of the lead at each pin (ps either side), as the clock check judges it
set sram_lead_window    25
set sram_gate_cell      ICGx4_ASAP7_75t_SL
# Feed buffer and gate, from the tree net to the pin (ps)
set sram_gate_delay     70
set sram_feed_buffer    BUFx12f_ASAP7_75t_SL
# Clock wire from a tree buffer to a gate (ps per um): 80 um took 15 ps on
# the placement estimate (run pd-16a).
set sram_wire_delay     0.2

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# A check that judges one corner at a time loads that corner alone, since
# with both loaded a divided clock takes the slow latency to its divider.
proc read_libraries {{corners {slow fast}}} {
    set lib_dir $::platform/lib/NLDM
    define_corners {*}$corners
    foreach {corner tag} {slow SS fast FF} {
        if {$corner ni $corners} continue
        foreach vt {L R SL} {
            foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date
            }
        }
        foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc read_layouts {} {
    set lef_dir $::platform/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $lef_dir/$macro.lef
    }
}

proc load_stage {database} {
    read_libraries
    read_db $database
    read_sdc $::env(FUNC_SDC)
    source $::platform/setRC.tcl
}

# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

# Name of the scan clock mux (u_mux_core, u_mux_div2, u_mux_div4) that clocks
# an instance, found by walking back from its clock pin through buffers and
# clock gates; empty for registers clocked ahead of the muxes (the dividers).
proc clock_root {inst} {
    set iterm ""
    foreach candidate [$inst getITerms] {
        if {[[$candidate getMTerm] getSigType] eq "CLOCK"} { set iterm $candidate; break }
    }
    for {set depth 0} {$iterm ne "" && $depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst]; break }
        }
        if {$driver eq ""} { return "" }
        if {[regexp {u_clocks.(u_mux_[a-z0-9]+)} [$driver getName] -> mux]} { return $mux }
        set iterm ""
        foreach candidate [$driver getITerms] {
            if {![$candidate isInputSignal]} continue
            if {$iterm eq "" || [[$candidate getMTerm] getSigType] eq "CLOCK"} { set iterm $candidate }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Grouping by place
# ------------------------------------------------------------------------------

# Sinks ({item x y} in um) cut at the median of their longer side until each
# group holds at most size sinks within a half perimeter of reach.
proc place_groups {sinks size reach} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && $width + $height <= $reach)} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [place_groups [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
           [place_groups [lrange $sorted $half end] $size $reach]
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Names of the nets in a router violation report
proc violation_nets {report_file} {
    set nets {}
    set report [open $report_file]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
        if {$name ni $nets} { lappend nets $name }
    }
    close $report
    return $nets
}

# Detailed routing on the signal layers, then rounds in which the nets in
# violation lose their wires and are routed again along their guides. Power
# nets keep theirs. Gives the number of violations left.
proc detailed_route_clean {report_file} {
    lassign [split $::signal_layers -] bottom top
    detailed_route -output_drc $report_file -bottom_routing_layer $bottom -top_routing_layer $top
    set block [ord::get_db_block]
    for {set round 1} {$round <= $::route_clean_rounds} {incr round} {
        set names [violation_nets $report_file]
        set count 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
        }
        puts "route: clean-up round $round, [llength $names] nets in violation, $count routed again"
        if {$count == 0} break
        detailed_route -output_drc $report_file -bottom_routing_layer $bottom -top_routing_layer $top
    }
    set report [open $report_file]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    return $violations
}

# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

# A derivative's own settings (flow/CONFIG.tcl, which make names) come last
# and replace the ones above that they name. The block has none.
if {[info exists ::env(CONFIG_SETTINGS)] && $::env(CONFIG_SETTINGS) ne ""} {
    source $::env(CONFIG_SETTINGS)
}
