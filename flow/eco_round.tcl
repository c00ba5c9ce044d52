# ==============================================================================
# eco_round.tcl    One round of the ECO: repair, placement, route, extraction
# ==============================================================================
# Sourced by eco.tcl at the top level for each round, with the routed
# database open, its SPEF read for both corners, scan enable and scan mode
# free, the transmit outputs left out, and $before and $round set.

# ------------------------------------------------------------------------------
# Cells and connections before repair
# ------------------------------------------------------------------------------
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Pin shapes of a master by terminal. A threshold swap keeps the footprint,
# so the wires on the cell's pins stay valid and its nets are not routed again.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend boxes [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
    }
    return [list [$master getWidth] [$master getHeight] [lsort -stride 2 -index 0 $shapes]]
}

proc same_footprint {state inst} {
    lassign $state master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { return 0 }
    set old [[ord::get_db] findMaster $master]
    expr {$old ne "NULL" && [pin_shapes $old] eq [pin_shapes [$inst getMaster]]}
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
# A later round repairs setup only where it fails: its margin was met on the
# first round's estimate, and each resize to another footprint is routed again.
set setup_floor [expr {$round == 1 ? $eco_setup_margin : 0}]
if {[dict get $before setup_ss] < $setup_floor || [dict get $before setup_ff] < $setup_floor} {
    repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -setup_margin $eco_setup_margin -max_passes $repair_passes
}
# Hold repair legalizes the whole design after inserting its buffers
# (DPL-0005 over all 59,272 cells). In a trial on the third pass's routed
# database that moved 2,535 cells that no repair had touched, and 8,538 nets
# were up for routing again. The cells that setup repair left alone are
# locked for it, so that it places only its own buffers and the resized
# cells (2,314 cells and 4,590 nets then).
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
repair_hold eco_$round $eco_hold_margin
if {[dict get $before shift_hold_ss] < $eco_hold_margin || [dict get $before shift_hold_ff] < $eco_hold_margin} {
    read_repair_constraints shift
    repair_hold eco_$round $eco_hold_margin
    read_repair_constraints func
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The ECO's own figure: SPEF on the untouched nets, global routes on the rest
set repaired [worst_slacks]
puts "after repair: $repaired"

# ------------------------------------------------------------------------------
# Legal placement of the new and changed cells
# ------------------------------------------------------------------------------
# Every cell that repair left alone, or swapped to another threshold on the
# same footprint, is locked, so that the placer moves only the new and resized
# ones and the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set state [dict get $cells_before $name]
    if {$state eq [cell_state $inst] || [same_footprint $state $inst]} {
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
# A net is routed again when its pins changed (new buffers, moved loads) or
# when it reaches a cell that is new, moved or of another footprint. Threshold
# swaps alone leave their wires.
set changed_cells {}
set swapped_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    if {[dict exists $cells_before $name] && [same_footprint [dict get $cells_before $name] $inst]} {
        lappend swapped_cells $name
    } else {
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
set signal_nets [llength [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : 1}}]]
puts "ECO: [llength $changed_cells] cells new, moved or resized, [llength $swapped_cells] threshold\
      swaps in place, [dict size $dirty] of $signal_nets signal nets to route"

# Nets whose kept wires can stop the router with DRT-1231 (route_access.tcl)
source [file join [file dirname [info script]] route_access.tcl]

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set off_access [off_access_nets $block $dirty $eco_access_far]
puts "ECO: [dict size $off_access] more nets meet a pin over $eco_access_far um from its access point, routed again too"
set dirty [dict merge $dirty $off_access]

set boundary_access [boundary_access_nets $block $dirty]
puts "ECO: [dict size $boundary_access] more nets meet a pin on a gcell line away from its access point, routed again too"
set dirty [dict merge $dirty $boundary_access]
dict for {name net} $dirty { destroy_wire $net }
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------
# DRT-1231 (a pin without access point) stopped the incremental route of the
# second pass, and of a trial on the third pass's database, on register pins
# that the ECO had not touched: their nets kept their wires, no new or
# resized cell lay within 3 um, and every unchanged pin kept its access
# point. Those wires meet the pins' M2 shapes about 1 um from the preferred
# access point, and the router, rebuilding each kept net's pins from its wire ends,
# found no access point inside the worker (runs/eco_incremental.rst). Such
# nets are routed again above; for a pin still named, each fallback destroys
# the wires of the nets named and routes again, and after eco_route_attempts
# routes every signal net is routed from its guides.
set attempt 0
set route_mode incremental
set drt1231_count 0
set rerouted [dict size $dirty]
set route_start [clock seconds]
while 1 {
    incr attempt
    puts "ECO detailed route, attempt $attempt ($route_mode, $route_threads threads)"
    utl::teeStringBegin
    set_thread_count $route_threads
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations} message]
    set_thread_count $threads
    set drt_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $drt_log] {set pin}]]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $route_mode eq "full"} {
        error "ECO detailed route, attempt $attempt ($route_mode): $message"
    }
    incr drt1231_count [llength $pins]
    if {$attempt < $eco_route_attempts} {
        set nets {}
        foreach pin $pins {
            set slash [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "DRT-1231 names $pin, which is not an instance pin on a net"
            }
            set net [$iterm getNet]
            lappend nets [$net getName]
            if {![dict exists $dirty [$net getName]]} { incr rerouted }
            dict set dirty [$net getName] $net
            destroy_wire $net
        }
        set note "FALLBACK in round $round after attempt $attempt: DRT-1231 on [join $pins {, }]; wires of [join [lsort -unique $nets] {, }] destroyed, routed again"
    } else {
        foreach net [$block getNets] {
            if {![$net isSpecial]} { destroy_wire $net }
        }
        set rerouted $signal_nets
        set route_mode full
        set note "FALLBACK in round $round after attempt $attempt: DRT-1231 on [join $pins {, }]; LAST RESORT, every signal net routed again from its guides"
    }
    puts "WARNING: $note"
    lappend fallbacks $note
}
set route_seconds [expr {[clock seconds] - $route_start}]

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
puts "after ECO round $round: [worst_slacks]"

# This round's figures, written to the summary after the last round
set prefix [expr {$round == 1 ? "" : "round${round}_"}]
lappend round_lines [format "%-28s %s" ${prefix}eco_cells_changed [llength $changed_cells]]
lappend round_lines [format "%-28s %s" ${prefix}eco_vt_swaps_in_place [llength $swapped_cells]]
lappend round_lines [format "%-28s %s" ${prefix}eco_nets_off_access [dict size $off_access]]
lappend round_lines [format "%-28s %s" ${prefix}eco_nets_boundary_access [dict size $boundary_access]]
lappend round_lines [format "%-28s %s" ${prefix}eco_route_mode $route_mode]
lappend round_lines [format "%-28s %s" ${prefix}eco_route_attempts $attempt]
lappend round_lines [format "%-28s %s" ${prefix}eco_nets_routed $rerouted]
lappend round_lines [format "%-28s %s" ${prefix}drt1231_count $drt1231_count]
lappend round_lines [format "%-28s %s" ${prefix}drc_violations $drc_count]
lappend round_lines [format "%-28s %s" ${prefix}eco_route_s $route_seconds]
dict for {key value} $before { lappend round_lines [format "%-28s %.1f" ${prefix}before_${key}_ps $value] }
dict for {key value} $repaired { lappend round_lines [format "%-28s %.1f" ${prefix}repaired_${key}_ps $value] }
