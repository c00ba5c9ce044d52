# ==============================================================================
# eco.tcl     Setup and hold repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set eco_route_attempts  3
set route_threads       14
set route_iterations    10

# Setup and hold are repaired on the routed wires, but every signal net is
# then routed again from the guides. In the third pass that moved the worst
# setup at SS from +0.6 to -23.1 ps and the worst hold at FF from +4 to
# -1.4 ps. The margins cover those moves: on the same routed database setup
# repair took 98 resizes (73 threshold swaps) to reach +25.1 ps, and hold
# repair then 42 buffers to reach +7.0 ps. In the first pass a 10 ps hold
# margin, without the setup margin, had inserted about 5,300 buffers.
set eco_setup_margin    25
set eco_hold_margin     7

set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $build/route.spef
}

# As at the tree stage, scan enable and scan mode are free, so that shift
# paths are repaired with the functional ones.
unset_case_analysis [get_ports {scan_en scan_mode}]

# With both corners in one session the forwarded clocks mix their latencies,
# so the transmit outputs would be repaired against figures that no one-corner
# session shows. They are left out here and judged at one corner a session.
set transmit [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}]
set_false_path -to $transmit

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------
proc worst_slacks {} {
    set slacks {}
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        dict set slacks setup_$corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        dict set slacks hold_$corner  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    }
    return $slacks
}

set before [worst_slacks]
puts "before ECO: $before"
set failing [dict filter $before script {key value} {expr {$value < 0}}]
if {![dict size $failing]} {
    puts "nothing violates, database passed on unchanged"
    write_db $build/eco.odb
    file copy -force $build/route.spef $build/eco.spef
    set out [open $reports/eco_summary.txt w]
    dict for {key value} $before { puts $out [format "%-28s %.1f" ${key}_ps $value] }
    puts $out [format "%-28s %s" eco_cells_changed 0]
    close $out
    exit
}

# ------------------------------------------------------------------------------
# Cells and connections before repair
# ------------------------------------------------------------------------------
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------------------
# Repair, SLVT allowed
# ------------------------------------------------------------------------------
# On a routed database repair_timing keeps the SPEF on untouched nets and
# estimates the nets it changes from the global router, which takes its routes
# from the guides stored with the database. Without guides it routes afresh.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    puts "no global routes stored with the database, routing again"
    global_route
}
# Setup is repaired by sizing and Vt swap alone. Rebuffering builds its tree
# from the guides stored with the database, which need not join every pin of
# a routed net, and stops with RSZ-0074 where they do not.
if {[dict get $before setup_ss] < $eco_setup_margin || [dict get $before setup_ff] < $eco_setup_margin} {
    repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -setup_margin $eco_setup_margin -max_passes $repair_passes
}
repair_timing -hold -hold_margin $eco_hold_margin

# ------------------------------------------------------------------------------
# Legal placement of the new and changed cells
# ------------------------------------------------------------------------------
# Every cell that repair left alone is locked, so that the placer moves only
# the new and resized ones and the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
connect_supplies
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        lappend changed_cells $name
    }
}
set dirty {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
}
puts "ECO: [llength $changed_cells] cells new or changed, [dict size $dirty] nets to route"

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict for {name net} $dirty { destroy_wire $net }
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Routed only on the changed nets, the detailed route stopped on DRT-1231 at
# pins of untouched registers, one at a time, and each restart cost a first
# iteration as long as that of the whole route. Every signal net is routed
# again from its guides instead, so that all pin access is computed afresh.
foreach net [$block getNets] {
    if {![$net isSpecial]} { destroy_wire $net }
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router can stop with DRT-1231 (a pin without access point) on nets that
# the ECO did not touch. Their wires are destroyed as well and the route is
# run again.
set attempt 0
while 1 {
    incr attempt
    utl::teeStringBegin
    set_thread_count $route_threads
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations} message]
    set_thread_count $threads
    set drt_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $drt_log]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt >= $eco_route_attempts} {
        error "ECO detailed route, attempt $attempt: $message"
    }
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 names $pin, which is not an instance pin on a net"
        }
        puts "DRT-1231 on $pin: wires of [[$iterm getNet] getName] destroyed"
        destroy_wire [$iterm getNet]
    }
}

set drc_count [drt::detailed_route_num_drvs]
set problems {}
if {$drc_count > 0} { puts "WARNING: $drc_count DRC violations left after the ECO route (eco_drc.rpt)" }
if {![design_is_routed -verbose]} { lappend problems "unrouted nets" }
if {[llength $problems]} {
    write_db $build/eco_failed.odb
    error "ECO: [join $problems {, }]"
}
write_db $build/eco.odb

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco.spef
}
puts "after ECO: [worst_slacks]"
unset_path_exceptions -to $transmit
read_sdc $sdc_file
source [file join [file dirname [info script]] report.tcl]
report_stage eco

set out [open $reports/eco_summary.txt a]
puts $out [format "%-28s %s" eco_cells_changed [llength $changed_cells]]
puts $out [format "%-28s %s" eco_nets_routed [dict size $dirty]]
puts $out [format "%-28s %s" drc_violations $drc_count]
close $out
