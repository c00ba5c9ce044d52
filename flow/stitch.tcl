# ==============================================================================
# stitch.tcl     Scan chains stitched by placement, by clock domain
# ==============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set scan_en [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Scan elements
# ------------------------------------------------------------------------------
# An element is a scan flop (SI on the flop) or a flop with a set or reset
# behind its scan mux (SI on the mux). The chain continues from QN either way.
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    expr {$driver eq "NULL" ? "" : [$driver getInst]}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The clock port that reaches a flop, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_inst $net]
        if {$driver eq ""} { error "no clock source for [$inst getName]" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [input_net $driver]
        }
    }
}

set elements {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set si ""
    if {[string match SDFH* $master]} {
        set si [$inst findITerm SI]
        set d_net [[$inst findITerm D] getNet]
    } elseif {[string match DFFASRHQN* $master]} {
        # Timing-driven placement may buffer the mux output, so the mux is
        # found through buffers.
        set mux [driver_inst [[$inst findITerm D] getNet]]
        while {$mux ne "" && [regexp {^(BUF|HB)} [[$mux getMaster] getName]] && [input_net $mux] ne "NULL"} {
            set mux [driver_inst [input_net $mux]]
        }
        if {$mux ne "" && [string match AO22* [[$mux getMaster] getName]] && [[$mux findITerm B2] getNet] eq $scan_en} {
            set si [$mux findITerm B1]
            set d_net [[$mux findITerm A1] getNet]
        }
    }
    if {$si eq ""} continue
    lassign [$inst getLocation] x y
    dict set elements $inst [dict create si $si d_net $d_net clock [clock_root $inst] x $x y $y]
}

# A first synchronizer stage takes its D from another domain's flop or from an
# asynchronous port, through buffers or inverters at most.
proc first_stage {inst element} {
    set net [dict get $element d_net]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[regexp {rst_n$|^ring_node_id} [$bterm getName]]} { return 1 }
        }
        set driver [driver_inst $net]
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return [expr {[clock_root $driver] ne [dict get $element clock]}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [input_net $driver]
    }
    return 0
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Each domain's elements are ordered in a serpentine over horizontal bands and
# cut into balanced chains. A chain never ends on a first synchronizer stage,
# whose output would then also reach scan_out.
set band  [expr {int($scan_band * $dbu)}]
set chains {}
set first_chain 0
foreach {clock count} $scan_chains {
    set keyed {}
    dict for {inst element} $elements {
        if {[dict get $element clock] ne $clock} continue
        set row [expr {[dict get $element y] / $band}]
        set x   [dict get $element x]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    if {![llength $keyed]} { error "no scan flops on $clock" }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    set total [llength $ordered]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set chain  [lrange $ordered $start [expr {$start + $length - 1}]]
        set start  [expr {$start + $length}]
        for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
            if {![first_stage [lindex $chain $last] [dict get $elements [lindex $chain $last]]]} break
        }
        if {$last < 0} { error "chain [expr {$first_chain + $index}] holds first synchronizer stages only" }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        lappend chains [list [expr {$first_chain + $index}] $clock $chain]
    }
    incr first_chain $count
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set handle [open $build/chains.txt w]
puts $handle "# chain clock scan_in scan_out length, then one element a line from scan_in"
puts $handle "# (instance, cell); every element inverts, since the chain runs through QN"
foreach item $chains {
    lassign $item index clock chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    puts $handle "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach inst $chain {
        set si [dict get $elements $inst si]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "scan_${index}_[$inst getId]"]
        }
        set previous [$qn getNet]
        puts $handle "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
    }

    # scan_out leaves its tie cell for the chain's last QN
    set port [$block findBTerm "scan_out\[$index\]"]
    set old  [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] <= 1} {
        set tie [driver_inst $old]
        if {$tie ne ""} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
    }
}
close $handle

set lengths [lmap item $chains {llength [lindex $item 2]}]
puts "scan chains [llength $chains], elements [tcl::mathop::+ {*}$lengths], lengths $lengths"

# Every scan mux of the scan stage must now take a chain on B1
set open_muxes {}
foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]] || [[$inst findITerm B2] getNet] ne $scan_en} continue
    if {[[$inst findITerm B1] getNet] eq "NULL"} { lappend open_muxes [$inst getName] }
}
if {[llength $open_muxes]} { error "scan muxes left off the chains: [join $open_muxes {, }]" }
