# ==============================================================================
# eco_change.tcl     Functional ECO on the released routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# ECO_START is the released final database and ECO_SPEF its extraction.
# ECO_EDITS is written by scripts/eco_cones.py.
foreach name {ECO_START ECO_SPEF ECO_EDITS} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "$name must name an existing file"
    }
}
set start_db   $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
source $::env(ECO_EDITS)

set fill_prefixes   {FILLER DECAP}
set route_threads   8
set route_iterations 10

source [file join [file dirname [info script]] report.tcl]

if {[info exists ::env(REPORT_CORNER)]} {
    report_one_corner eco $::env(REPORT_CORNER)
    exit
}

set eco_start [clock seconds]
set ::clock_tree_built 1
read_db $start_db
read_timing_libraries
set ::mode func
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
foreach corner {ss ff} {
    read_spef -corner $corner $start_spef
}

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------
# With both corners in one session the forwarded clocks mix their latencies,
# so the transmit outputs are judged at one corner a session (final.tcl).
set transmit [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}]

proc worst_slacks {} {
    set slacks {}
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        dict set slacks setup_$corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        dict set slacks hold_$corner  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    }
    return $slacks
}

# The SDC sets port loads, and a load set after the SPEF is timed wrongly
# until the SPEF is read again.
proc mode_slacks {spef} {
    set slacks {}
    foreach mode {func shift} {
        set ::mode $mode
        read_sdc $::sdc_file
        set_false_path -to $::transmit
        foreach corner {ss ff} {
            read_spef -corner $corner $spef
        }
        dict for {key value} [worst_slacks] { dict set slacks ${mode}_$key $value }
    }
    set ::mode func
    read_sdc $::sdc_file
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    return $slacks
}

set before [mode_slacks $start_spef]
puts "before the change: $before"

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------
# The database keeps a bracket inside a name escaped, as in
# storage\[5\]\[128\]$_DFFE_PP_, while the netlist writes it plain.
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] }
    if {$inst eq "NULL"} { error "instance $name not in the database" }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "pin $name/$pin not in the database" }
    return $iterm
}

proc resolve_net {kind args} {
    switch $kind {
        new   { set net [$::block findNet [lindex $args 0]] }
        port  {
            set bterm [$::block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "port [lindex $args 0] not in the database" }
            set net [$bterm getNet]
        }
        pin   { set net [[find_iterm {*}$args] getNet] }
        default { error "net reference $kind $args" }
    }
    if {$net eq "NULL"} { error "net $kind $args not found" }
    return $net
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Global routing follows the edits from here on
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    puts "no global routes stored with the database, routing again"
    global_route
}

set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# New cells and their nets
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master origin
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "master $master not in the libraries read" }
    if {[$block findInst $name] ne "NULL"} { error "instance $name already exists" }
    lappend new_insts [odb::dbInst_create $block $master_object $name]
}
foreach connection $eco_connections {
    lassign $connection name pin kind
    set ref [lrange $connection 3 end]
    if {$kind eq "new" && [$block findNet [lindex $ref 0]] eq "NULL"} {
        odb::dbNet_create $block [lindex $ref 0]
    }
    if {$kind eq "const"} { error "constant input on $name/$pin: tie cells are not handled" }
    [find_iterm $name $pin] connect [resolve_net $kind {*}$ref]
}

# Released pins moved to the new logic
foreach move $eco_moves {
    lassign $move name pin kind
    set iterm [find_iterm $name $pin]
    $iterm disconnect
    $iterm connect [resolve_net $kind {*}[lrange $move 3 end]]
}

# Released gates that drive nothing now
set swept_nets {}
foreach name $eco_swept {
    set inst [find_instance $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend swept_nets $net }
    }
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $swept_nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
connect_supplies

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Every released cell but the fill that a new cell replaces stays where it
# is.

# A new cell is aimed at the drivers of its inputs and the loads of its
# output. The other loads of a net that it taps can lie far away.
proc connected_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            if {$output == ([$other getIoType] eq "OUTPUT")} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { error "[$inst getName] connects to no placed cell" }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# New cells are given targets in order, so that a cell that feeds another
# has its target first
set pending $new_insts
for {set round 0} {[llength $pending] && $round < 10} {incr round} {
    set left {}
    foreach inst $pending {
        if {[catch {connected_centre $inst} centre]} { lappend left $inst; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending]} { error "new cells without a placed neighbour: [lmap inst $pending {$inst getName}]" }

# Fill by row, as runs of abutting cells. Each new cell takes the run of
# fill nearest its target that is wide enough, and only that fill is taken
# out. What is left of the run is filled again at the fill stage.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [$row getOrient]
}
set fill {}
foreach inst [$block getInsts] {
    if {![regexp "^([join $fill_prefixes |])" [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row_y cells} $fill {
    dict set fill $row_y [lsort -integer -index 0 $cells]
}

proc take_fill {inst} {
    global fill rows
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] target_x target_y
    set best {}
    dict for {row_y cells} $fill {
        set row_distance [expr {abs($row_y - $target_y)}]
        if {[llength $best] && $row_distance >= [lindex $best 0]} continue
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $cells $first 0]
            set end   [lindex $cells $first 1]
            set last  $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $cells $last 1]
            }
            if {$end - $start < $width} continue
            set distance [expr {$row_distance + abs($start - $target_x)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $row_y $first $last $start]
            }
        }
    }
    if {![llength $best]} { error "no fill run wide enough for [$inst getName]" }
    lassign $best distance row_y first last start
    set taken {}
    foreach cell [lrange [dict get $fill $row_y] $first $last] {
        lappend taken [[lindex $cell 2] getName]
        odb::dbInst_destroy [lindex $cell 2]
    }
    dict set fill $row_y [lreplace [dict get $fill $row_y] $first $last]
    $inst setOrient [dict get $rows $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    return $taken
}

set removed_fill {}
foreach inst $new_insts {
    lappend removed_fill {*}[take_fill $inst]
}
puts "ECO: [llength $removed_fill] fill cells taken out for [llength $new_insts] new cells: [join $removed_fill]"

# The placer checks the result with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# A net is routed again when its pins changed or when it reaches a new cell.
# The released wires of every other net are kept.
set dirty {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
}
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_change_congestion.rpt
puts "ECO: [dict size $dirty] nets to route: [lsort [dict keys $dirty]]"

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------
# A pin left without an access point (DRT-1231) on a kept wire is met by
# destroying that net's wire and routing once more (eco.tcl).
set route_start [clock seconds]
set drt1231 {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set_thread_count $route_threads
    set failed [catch {detailed_route -output_drc $reports/eco_change_drc.rpt -verbose 1 -droute_end_iter $route_iterations} message]
    set_thread_count $threads
    set drt_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $drt_log] {set pin}]]
    if {$attempt > 1 || ![string match *DRT-1231* $message] || ![llength $pins]} {
        error "ECO detailed route, attempt $attempt: $message"
    }
    foreach pin $pins {
        set slash [string last / $pin]
        set net [[find_iterm [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]] getNet]
        dict set dirty [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend drt1231 $pin
    }
    puts "WARNING: DRT-1231 on [join $pins {, }]; their nets are routed again"
}
set route_seconds [expr {[clock seconds] - $route_start}]
set drc_count [drt::detailed_route_num_drvs]
if {$drc_count > 0 || ![design_is_routed -verbose]} {
    write_db $build/eco_failed.odb
    error "ECO route: $drc_count DRC violations or unrouted nets"
}
write_db $build/eco.odb

# ------------------------------------------------------------------------------
# Extraction and record
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco.spef
}
set after [mode_slacks $build/eco.spef]
puts "after the ECO route: $after"

# Paths through the new cells, at both corners
set new_pins [get_pins -quiet [lmap inst $new_insts {string cat [$inst getName]/Y}]]
set paths $reports/eco_change_paths.txt
file delete $paths
foreach delay {max min} {
    foreach corner {ss ff} {
        report_checks -path_delay $delay -scenes $corner -through $new_pins -format full_clock_expanded \
            -fields {slew capacitance} -digits 1 -group_path_count 1 >> $paths
    }
}
# and the worst path of the block at each corner
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $paths
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $paths
# The stage report is for reading only, and a stage that has routed its
# change is not lost to it
if {[catch {report_stage eco} message]} {
    puts "WARNING: no eco stage report: $message"
}

# The change may not make a path fail that passed in the released database
set broken {}
dict for {key value} $after {
    if {$value < 0 && $value < [dict get $before $key]} { lappend broken "$key [format %.1f $value] ps" }
}

# Cells added, removed, resized and moved against the released database
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} { lappend added $name; continue }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} { lappend resized $name }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} { lappend moved $name }
}
set removed [lmap name [dict keys $cells_before] {expr {[$block findInst $name] eq "NULL" && $name ni $removed_fill ? $name : [continue]}}]

set out [open $reports/eco_change_summary.txt w]
foreach {key value} [list \
    eco_cells_added        [llength $added] \
    eco_cells_removed      [llength $removed] \
    eco_cells_resized      [llength $resized] \
    eco_cells_moved        [llength $moved] \
    eco_fill_taken         [llength $removed_fill] \
    eco_nets_routed        [dict size $dirty] \
    drt1231_pins           [llength $drt1231] \
    drc_violations         $drc_count \
    eco_route_s            $route_seconds \
    eco_stage_s            [expr {[clock seconds] - $eco_start}]] {
    puts $out [format "%-28s %s" $key $value]
}
foreach {label slacks} [list before $before after $after] {
    dict for {key value} $slacks { puts $out [format "%-28s %.1f" ${label}_${key}_ps $value] }
}
foreach name [lsort $added]   { puts $out "added    $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $removed] { puts $out "removed  $name [lindex [dict get $cells_before $name] 0]" }
foreach name [lsort $removed_fill] { puts $out "fill     $name [lindex [dict get $cells_before $name] 0]" }
foreach name [lsort $resized] { puts $out "resized  $name" }
foreach name [lsort $moved]   { puts $out "moved    $name" }
foreach name [lsort [dict keys $dirty]] { puts $out "net      $name" }
close $out
if {[llength $broken]} {
    error "the change made paths fail: [join $broken {, }] (eco_change_paths.txt)"
}
