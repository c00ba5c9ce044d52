# ==============================================================================
# pdn.tcl     Power grid from M1 rails to M9 supply pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage scan
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
foreach {name type} {VDD POWER VSS GROUND} {
    if {[$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M9 straps are the block's supply pins. Sparse M7 straps land the vias
# between M6 and M8, which pdngen does not stack through an empty layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $top_pitch -offset [expr {$top_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $supply_width -spacing $supply_width -pitch $supply_pitch -offset [expr {$supply_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $supply_width -spacing $supply_width -pitch $supply_pitch -offset [expr {$supply_pitch / 4}]

# The default via arrays above M6 break the deck's V6 spacing and the GDS
# check on V8, so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The register files have their supply pins as M4 bars across the whole macro,
# so M5 straps at a finer pitch cross each one and meet the core M6 straps.
# The macros draw most of the block's power, and fed from the core M7 straps
# alone their thin M6 straps dropped 12 mV over 4 um beside each macro. One
# M7 strap of each net over every macro takes the current straight down from
# the M8 straps above it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap -offset 1.0
set macro_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double([$block getDbUnitsPerMicron])}]
add_pdn_stripe -grid banks -layer M7 -width $macro_top_width -spacing 0.544 -pitch $macro_width -offset 3.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8}

pdngen

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
# Tie cells stand off the rows until placement, so only the grid itself is
# checked here. The placed stage checks every cell.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
