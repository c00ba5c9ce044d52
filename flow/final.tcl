# ==============================================================================
# final.tcl     Filler cells, final views and final timing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# ------------------------------------------------------------------------------
# Timing at one corner
# ------------------------------------------------------------------------------
# As at the route stage, tx_fclk_a and tx_fclk_b are judged with one corner
# loaded (REPORT_CORNER set), on the final database and its SPEF.
source [file join [file dirname [info script]] report.tcl]

if {[info exists ::env(REPORT_CORNER)]} {
    report_one_corner final $::env(REPORT_CORNER)
    exit
}

# FINAL_FROM=route builds the final database from the routed one when the
# ECO stage cannot run, so that the rest of the flow and sign-off still run.
set ::clock_tree_built 1
open_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Filler and decap cells
# ------------------------------------------------------------------------------
# The filler placer matches the implant of the cells beside each gap, so every
# flavour in use needs its own set (DPL-0050 otherwise).
set fill_masters {}
foreach flavour $flavours {
    lappend fill_masters {*}[lmap cell $fill_cells {string cat $cell _ASAP7_75t_ $flavour}]
}
foreach master $fill_masters {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "filler cell $master not in the libraries read"
    }
}
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Netlist names
# ------------------------------------------------------------------------------
# Verilog forbids an instance and a net of the same name in one module, and
# the tools' own names can meet (a buffer and the net it drives). Such a net
# is renamed, or the instance where the net is a port's.
set inst_names {}
foreach inst [$block getInsts] {
    dict set inst_names [$inst getName] $inst
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $inst_names $name]} continue
    set object [expr {[llength [$net getBTerms]] ? [dict get $inst_names $name] : $net}]
    set suffix [expr {$object eq $net ? "_net" : "_inst"}]
    set new $name$suffix
    for {set index 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr index} {
        set new $name$suffix$index
    }
    $object rename $new
    incr renamed
}
puts "$renamed names changed to keep instances and nets apart"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v
set netlist [open $build/final.v]
set text [read $netlist]
close $netlist
foreach master $physical {
    if {[string first "$master " $text] >= 0} { error "final.v still holds $master" }
}

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_stage final

# Filler area counts into utilization_l above, so the figure without it is
# given as well.
set fillers 0
set fill_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $fill_masters} continue
    incr fillers
    set fill_area [expr {$fill_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $reports/final_summary.txt]
set text [read $summary]
close $summary
if {![regexp -line {^l_core_um2\s+(\S+)} $text -> l_core] || ![regexp -line {^utilization_l\s+(\S+)} $text -> utilization]} {
    error "final_summary.txt lacks l_core_um2 or utilization_l"
}
set out [open $reports/final_summary.txt a]
foreach {key value} [list \
    fill_cells          $fillers \
    fill_area_um2       $fill_area \
    utilization_l_logic [expr {$utilization - $fill_area / $l_core}] \
    names_changed       $renamed \
    forwarded_clocks    "judged in final_ss.txt and final_ff.txt"] {
    puts $out [format "%-28s %s" $key $value]
}
close $out
