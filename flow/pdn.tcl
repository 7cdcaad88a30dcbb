# ------------------------------------------------------------------------------
# pdn.tcl   Power grid from M1 rails to the M8 and M9 supply pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage $build_dir/2_scan.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps. M5 and M6 carry the rows, and M7, M8 and M9 form a mesh at
# 10.8 um, each layer joined to the next, so that no stacked via leaves an
# M7 pad as wide as an M9 strap (over the deck's largest M7 width of
# 640 nm). M7 stays at 0.544 um for that reason. At a pitch of 21.6 um the
# M7 straps left 3.56% of drop at the latency-buffer macros. M8 and M9
# carry no signals and take 1.6 um.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8  -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, so their cut
# pitch is set by hand: V6 cuts of 32 nm need 45 nm between them (pitch
# 78 nm), V7 cuts keep the technology's 46 nm, and V8 arrays at 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# M5 straps cross each macro's M4 supply pins and meet the M6 straps above.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} { lappend macro_masters [$master getName] }
}
define_pdn_grid -macro -cells $macro_masters -name macros -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
