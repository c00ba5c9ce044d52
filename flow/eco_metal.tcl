# ==============================================================================
# eco_metal.tcl     Metal-only change on the released final database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# ECO_START is release 1.3's final database, fill included. The change moves
# pins between existing nets and tie cells only: no cell is added, moved,
# resized or removed.
if {![info exists ::env(ECO_START)] || ![file isfile $::env(ECO_START)]} {
    error "ECO_START must name an existing database"
}
set start_db         $::env(ECO_START)
set modules          {a b}
set route_threads    8
set route_iterations 10

# A detailed route that stops on DRT-1231 (a pin without access point on a
# kept wire) is run again with the named pins' nets routed afresh, up to
# this many routes in all.
set route_attempts   4

read_db $start_db
read_timing_libraries
set ::mode func
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
# The register's own tie cells carry its name with a suffix, so the master
# is matched too
proc find_register {pattern master_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] $master_pattern instances match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc find_registers {pattern master_pattern count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "[llength $found] $master_pattern instances match $pattern, expected $count"
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not on a net"
    }
    return [$iterm getNet]
}

# A net that only a tie-high cell drives
proc tie_high_net {net} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        error "net [$net getName] has [llength $drivers] drivers"
    }
    set driver [[[lindex $drivers 0] getInst] getMaster]
    if {![string match TIEHI* [$driver getName]]} {
        error "net [$net getName] is driven by a [$driver getName], not a tie-high cell"
    }
    return $net
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    lappend ::edits [format "%-46s %-7s %-26s -> %s" [$inst getName] $pin $old_name [$net getName]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# ------------------------------------------------------------------------------
# State before the change
# ------------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    puts "no global routes stored with the database, routing again"
    global_route
}

set places_before [cell_places]
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------
# Each new AND is a spare AO21 (A1 A2 + B) or AO32 (A1 A2 A3 + B1 B2) whose
# B inputs stay on the group's tie-low net. The AO32's A3 joins A2.
set and_kinds {AO21x1_ASAP7_75t_L {A1 A2} AO32x1_ASAP7_75t_L {A1 A2 A3}}
set free_ands {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName]] || ![dict exists $and_kinds $master]} continue
    lappend free_ands $inst
}
puts "ECO: [llength $free_ands] spare AO21 and AO32 cells"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_and {inst} {
    lassign [centre $inst] x y
    set best ""
    foreach spare $::free_ands {
        lassign [centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no spare AND left for [$inst getName]" }
    set ::free_ands [lsearch -all -inline -not -exact $::free_ands $best]
    return [list $best [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
}

# Y = a & b on a spare near the instance named; the output goes to net out
proc spare_and {near a b out} {
    lassign [nearest_and $near] spare distance
    set kind [[$spare getMaster] getName]
    $spare setDoNotTouch 0
    set inputs [dict get $::and_kinds $kind]
    move_pin $spare [lindex $inputs 0] $a
    foreach pin [lrange $inputs 1 end] { move_pin $spare $pin $b }
    move_pin $spare Y $out
    lappend ::spares_used [format "%-18s %-20s %-46s %6.1f" [$spare getName] $kind [$near getName] $distance]
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name already exists" }
    return [odb::dbNet_create $::block $name]
}

# The driver of a net through buffers, back to the first gate that is not one
proc root_driver {net} {
    while 1 {
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} { error "net [$net getName] has [llength $drivers] drivers" }
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [lindex $drivers 0] }
        set net [pin_net $inst A]
    }
}

# A chained register with a clear keeps its cell behind a scan mux, an AO22
# named scan_mux_N that the scan stage put in front of D, with the functional
# input on A1 and the chain on B1
proc is_scan_mux {inst} {
    expr {[string match scan_mux_* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]}
}

proc functional_input {inst} {
    set driver [[root_driver [pin_net $inst D]] getInst]
    if {[is_scan_mux $driver]} { return [list $driver A1] }
    return [list $inst D]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# In each module:
# - u_phy_rst_sync takes module_rst_n on D and loses its clear, and so do
#   the transmit FIFO's write pointers and u_rd_gray_sync;
# - the first stage of u_tx_rst takes the module reset on D in place of its
#   tie-high, which goes to its clear pin, and the second stage's clear goes
#   to the tie-high of its own set pin, so that tx_rst_n asserts through the
#   two flops at tx_clk edges;
# - every register that tx_rst_n cleared gets the tie-high of its own set
#   pin on its clear pin;
# - the launch valid, tx_started and the read side's position and Gray
#   pointer take an AND of their D with tx_rst_n, after the scan mux, which
#   scan_mode holds inactive in shift.
set edits {}
set spares_used {}
set cleared_expected 22
foreach module $modules {
    set meta [find_register "u_port_$module.u_tx_rst.release_meta*" DFFASRHQN*]
    set out  [find_register "u_port_$module.u_tx_rst.release_out*"  DFFASRHQN*]

    set module_reset [pin_net $meta RESETN]
    if {[pin_net $out RESETN] ne $module_reset} {
        error "u_tx_rst of module $module: the two stages are cleared by different nets"
    }
    set meta_tie [tie_high_net [pin_net $meta D]]
    move_pin $meta D      $module_reset
    move_pin $meta RESETN $meta_tie
    move_pin $out RESETN [tie_high_net [pin_net $out SETN]]

    # The module reset into core_clk takes core_rst_n as well, as data, and
    # the transmit FIFO's write side and its read pointer synchronizer lose
    # their clears. mod_down, which already clears the write side at a
    # core_clk edge, then follows a core reset as it follows a PHY reset.
    set phy_meta [find_register "u_port_$module.u_phy_rst_sync.sync_meta*" DFFASRHQN*]
    set phy_out  [find_register "u_port_$module.u_phy_rst_sync.sync_out*"  DFFASRHQN*]
    lassign [functional_input $phy_meta] input_inst input_pin
    move_pin $input_inst $input_pin $module_reset
    set write_side [list $phy_meta $phy_out]
    foreach pattern {wr_position wr_gray u_rd_gray_sync.sync_meta u_rd_gray_sync.sync_out} {
        lappend write_side {*}[find_registers "u_port_$module.u_tx_fifo.$pattern*" DFFASRHQN* 5]
    }
    foreach inst $write_side {
        set clear [pin_net $inst RESETN]
        if {[llength [$clear getITerms]] < 2 || ![catch {tie_high_net $clear}]} {
            error "[$inst getName]/RESETN is not on a reset net"
        }
        move_pin $inst RESETN [tie_high_net [pin_net $inst SETN]]
    }

    # The synchronized reset and the registers on its buffer tree
    set reset_root [$block findNet u_port_$module.tx_rst_n]
    if {$reset_root eq "NULL"} { error "net u_port_$module.tx_rst_n not found" }
    set cleared {}
    set front [list $reset_root]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend front [pin_net $inst Y]
            } elseif {[[$iterm getMTerm] getName] eq "RESETN"} {
                lappend cleared [list $inst $net]
            } else {
                error "tx_rst_n of module $module reaches [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $cleared] != $cleared_expected} {
        error "tx_rst_n of module $module clears [llength $cleared] registers, expected $cleared_expected"
    }

    foreach entry $cleared {
        lassign $entry inst reset_net
        set name [$inst getName]
        set expected [format {^u_port_%s\.(tx_launch_valid|tx_started|u_tx_fifo\.(rd_position|rd_gray|u_wr_gray_sync\.sync_(meta|out))\\?\[[0-9]\\?\])\$} $module]
        if {![regexp $expected $name]} {
            error "tx_rst_n of module $module clears $name, which the change does not expect"
        }
        move_pin $inst RESETN [tie_high_net [pin_net $inst SETN]]
        if {[regexp {tx_launch_valid|tx_started|rd_position|rd_gray} $name]} {
            set d_net [pin_net $inst D]
            set gated [new_net eco14_[string map {. _ \\ {} [ _ ] {}} [lindex [split $name $] 0]]_d]
            move_pin $inst D $gated
            spare_and $inst $d_net $reset_net $gated
        }
    }
}
puts "ECO: [llength $edits] pin moves, [llength $spares_used] spare gates"
foreach line $edits { puts "  $line" }
foreach line $spares_used { puts "  $line" }

# ECO_EDITS_ONLY writes the edited database without routing, for a proof of
# the edits against the new synthesis before the route
if {[info exists ::env(ECO_EDITS_ONLY)]} {
    write_db $build/eco_edits.odb
    exit
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# A net is routed again when its pins changed. Every other wire is kept.
set dirty {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
set changed_nets [lsort [dict keys $dirty]]
puts "ECO: [llength $changed_nets] nets changed: [join $changed_nets]"

# Kept nets whose wire meets a pin on a gcell line away from its access point
# stop the router with DRT-1231 when a worker next to them is routed. On the
# 1.3 database the ANDs' nets brought that on net12654, a scan enable net, in
# the second iteration, and the route had to start again without its wire.
# Such nets are routed again from the start. The far larger set of nets that
# only meet a pin away from its access point (1,332 there) is left, and a
# DRT-1231 on one of them is met by the retry below.
source [file join [file dirname [info script]] route_access.tcl]
set boundary_access [boundary_access_nets $block $dirty]
puts "ECO: [dict size $boundary_access] kept nets meet a pin on a gcell line away from its access point, routed again too"
set dirty [dict merge $dirty $boundary_access]

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict for {name net} $dirty { destroy_wire $net }
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------
# The fill stage placed filler and decap cells after the release was routed,
# and the router, given them, reports spacing faults between their supply
# shapes and the kept clock wires (265 on the 1.3 database) that it cannot
# clear. They are taken out for the route, as at the release's own route,
# and put back under the same names, masters and places after it.
set fill_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} continue
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                            [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
puts "ECO: [llength $fill_cells] filler and decap cells out for the route"

set drt1231 {}
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    puts "ECO detailed route, attempt $attempt ($route_threads threads)"
    utl::teeStringBegin
    set_thread_count $route_threads
    set failed [catch {detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1 -droute_end_iter $route_iterations} message]
    set_thread_count $threads
    set drt_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $drt_log] {set pin}]]
    if {$attempt >= $route_attempts || ![string match *DRT-1231* $message] || ![llength $pins]} {
        error "ECO detailed route, attempt $attempt: $message"
    }
    foreach pin $pins {
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 names $pin, which is not an instance pin on a net"
        }
        set net [$iterm getNet]
        dict set dirty [$net getName] $net
        destroy_wire $net
        lappend drt1231 $pin
    }
    puts "WARNING: DRT-1231 on [join $pins {, }]; their nets are routed again"
}
set route_seconds [expr {[clock seconds] - $route_start}]
set drc_count [drt::detailed_route_num_drvs]

foreach cell $fill_cells {
    lassign $cell name master x y orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "fill cell $name not created again" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------
set problems {}
if {$drc_count > 0} { lappend problems "$drc_count DRC violations after the route" }
if {![design_is_routed -verbose]} { lappend problems "unrouted nets" }
# The fill cells come back last, so the cells are compared by name
set places_after [cell_places]
set moved [lmap name [dict keys $places_after] {
    expr {[dict exists $places_before $name] && [dict get $places_before $name] eq [dict get $places_after $name] ? [continue] : $name}
}]
if {[llength $moved]} {
    lappend problems "cells added, moved or changed: [lrange $moved 0 9]"
}
if {[dict size $places_after] != [dict size $places_before]} {
    lappend problems "[dict size $places_before] cells before, [dict size $places_after] after"
}
if {[llength $problems]} {
    write_db $build/eco_failed.odb
    error "ECO: [join $problems {, }]"
}
write_db $build/eco.odb

set out [open $reports/eco_summary.txt w]
foreach {key value} [list \
    eco_start_db        [file normalize $start_db] \
    eco_pin_moves       [llength $edits] \
    eco_spares_used     [llength $spares_used] \
    eco_nets_changed    [llength $changed_nets] \
    eco_nets_boundary   [dict size $boundary_access] \
    eco_nets_routed     [dict size $dirty] \
    eco_route_attempts  $attempt \
    drt1231_pins        [llength $drt1231] \
    drc_violations      $drc_count \
    eco_route_s         $route_seconds \
    cells               [dict size $places_after]] {
    puts $out [format "%-28s %s" $key $value]
}
puts $out ""
puts $out "Pin moves"
foreach line $edits { puts $out "  $line" }
puts $out ""
puts $out "Spare gates (spare, kind, register or gate served, distance in um)"
foreach line $spares_used { puts $out "  $line" }
puts $out ""
puts $out "Nets changed"
foreach name $changed_nets { puts $out "  $name" }
close $out
puts "ECO: route $route_seconds s, $drc_count violations, [llength $drt1231] DRT-1231 pins"
