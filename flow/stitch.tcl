# ==============================================================================
# stitch.tcl     Scan chains by clock domain, by placement or by tree
# ==============================================================================

# Global placement stitches the chains in placement order. The cts stage
# stitches them again in clock tree order (scan_order tree) and writes them
# to chains_tree.txt, so that chains.txt stays the list of gpl.odb.
if {![info exists scan_order]} { set scan_order place }
if {$scan_order ni {place tree}} { error "unknown scan order $scan_order" }
set chains_file [expr {$scan_order eq "tree" ? "$build/chains_tree.txt" : "$build/chains.txt"}]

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

# Clock nets from the clock port down to a register's clock pin
proc clock_path {inst} {
    set net  [[$inst findITerm CLK] getNet]
    set path [list $net]
    while {![llength [$net getBTerms]]} {
        set driver [driver_inst $net]
        if {$driver eq ""} { error "no clock source for [$inst getName]" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [input_net $driver]
        }
        set path [linsert $path 0 $net]
    }
    return $path
}

# The clock port that reaches a flop
proc clock_root {inst} {
    [lindex [[lindex [clock_path $inst] 0] getBTerms] 0] getName
}

# A scan mux takes scan_en on B2, behind the port's buffers once placement
# has buffered it
proc is_scan_mux {inst} {
    global scan_en
    if {![string match AO22* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm B2] getNet]
    while {$net ne "NULL" && $net ne $scan_en} {
        set driver [driver_inst $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [input_net $driver]
    }
    expr {$net eq $scan_en}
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
        if {$mux ne "" && [is_scan_mux $mux]} {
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
# In placement order each domain's elements follow a serpentine over
# horizontal bands. In tree order they follow the clock tree depth first, so
# that a hop's launch and capture share all of their clock path but the last
# nets: the registers of one leaf in a row, nearest first, and the branches
# below each net in falling order of their registers' mean arrival at FF, so
# that a hop between branches is clocked no later at capture than at launch.
# Either order is cut into balanced chains. A chain never ends on a first
# synchronizer stage, whose output would then also reach scan_out.
proc place_order {insts} {
    global elements scan_band dbu
    set band [expr {int($scan_band * $dbu)}]
    set keyed {}
    foreach inst $insts {
        set row [expr {[dict get $elements $inst y] / $band}]
        set x   [dict get $elements $inst x]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers of one net, nearest neighbour first from the last one stitched
proc nearest_order {insts} {
    global elements last_x last_y
    set ordered {}
    while {[llength $insts]} {
        set best ""
        foreach inst $insts {
            set distance [expr {abs([dict get $elements $inst x] - $last_x) + abs([dict get $elements $inst y] - $last_y)}]
            if {$best eq "" || $distance < $best} {
                set best   $distance
                set chosen $inst
            }
        }
        lappend ordered $chosen
        set insts  [lsearch -all -inline -not -exact $insts $chosen]
        set last_x [dict get $elements $chosen x]
        set last_y [dict get $elements $chosen y]
    }
    return $ordered
}

proc branch_order {net} {
    global branches registers_on branch_arrivals
    set items {}
    if {[dict exists $registers_on $net]} {
        set times [lmap inst [dict get $registers_on $net] {dict get $branch_arrivals $inst}]
        lappend items [list [mean $times] registers]
    }
    if {[dict exists $branches $net]} {
        foreach lower [dict get $branches $net] {
            lappend items [list [mean [dict get $branch_arrivals $lower]] $lower]
        }
    }
    set ordered {}
    foreach item [lsort -real -decreasing -index 0 $items] {
        if {[lindex $item 1] eq "registers"} {
            lappend ordered {*}[nearest_order [dict get $registers_on $net]]
        } else {
            lappend ordered {*}[branch_order [lindex $item 1]]
        }
    }
    return $ordered
}

proc tree_order {insts} {
    global branches registers_on branch_arrivals last_x last_y elements
    set branches        {}
    set registers_on    {}
    set branch_arrivals {}
    foreach inst $insts {
        set path [clock_path $inst]
        set pin  [get_pins [string map {\\ {}} [$inst getName]]/CLK]
        set time [get_property $pin arrival_min_rise]
        dict set branch_arrivals $inst $time
        dict lappend registers_on [lindex $path end] $inst
        foreach upper [lrange $path 0 end-1] lower [lrange $path 1 end] {
            if {![dict exists $branches $upper] || $lower ni [dict get $branches $upper]} {
                dict lappend branches $upper $lower
            }
        }
        foreach net $path { dict lappend branch_arrivals $net $time }
    }
    set last_x 0
    set last_y 0
    branch_order [lindex [clock_path [lindex $insts 0]] 0]
}

set chains {}
set first_chain 0
foreach {clock count} $scan_chains {
    set insts [dict keys [dict filter $elements script {inst element} {expr {[dict get $element clock] eq $clock}}]]
    if {![llength $insts]} { error "no scan flops on $clock" }
    set ordered [${scan_order}_order $insts]
    if {[llength $ordered] != [llength $insts]} { error "$clock: $scan_order order holds [llength $ordered] of [llength $insts] elements" }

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
# Once placement has buffered the ports, a chain starts at its scan_in
# buffer's output and ends at its scan_out buffer's input.
proc chain_start {index} {
    global block
    set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && [string match input* [$buffer getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

set handle [open $chains_file w]
puts $handle "# chain clock scan_in scan_out length, then one element a line from scan_in"
puts $handle "# (instance, cell); every element inverts, since the chain runs through QN"
foreach item $chains {
    lassign $item index clock chain
    set previous [chain_start $index]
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

    # scan_out leaves its tie cell, or its buffer's input leaves the old
    # last element, for the chain's last QN
    set port   [$block findBTerm "scan_out\[$index\]"]
    set old    [$port getNet]
    set driver [driver_inst $old]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [string match output* [$driver getName]]} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
        continue
    }
    $port disconnect
    $port connect $previous
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] <= 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
}
close $handle

# Buffers that served only the old chain order now drive nothing
set removed 0
while {$scan_order eq "tree"} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        if {[llength [$output getBTerms]]} continue
        if {[llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
        lappend dead $inst $output
    }
    if {![llength $dead]} break
    foreach {inst output} $dead {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
if {$removed} { puts "buffers left without loads and removed: $removed" }

set lengths [lmap item $chains {llength [lindex $item 2]}]
puts "scan chains [llength $chains], elements [tcl::mathop::+ {*}$lengths], lengths $lengths"

# Chain wire by element distance
set distance 0
foreach item $chains {
    set chain [lindex $item 2]
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        incr distance [expr {abs([dict get $elements $from x] - [dict get $elements $to x])
                             + abs([dict get $elements $from y] - [dict get $elements $to y])}]
    }
}
puts [format "scan chains in %s order: %.0f um between neighbours" $scan_order [expr {$distance / double($dbu)}]]

# Every scan mux of the scan stage must now take a chain on B1
set open_muxes {}
foreach inst [$block getInsts] {
    if {![is_scan_mux $inst]} continue
    if {[[$inst findITerm B1] getNet] eq "NULL"} { lappend open_muxes [$inst getName] }
}
if {[llength $open_muxes]} { error "scan muxes left off the chains: [join $open_muxes {, }]" }
