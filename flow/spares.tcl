# ==============================================================================
# spares.tcl     Tied-off spare cell groups for metal-only fixes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# A group holds the kinds that the release 1.1 cones were mapped to, in LVT.
# The flop is the kit's plain flop, so no scan step takes it for a chain.
set spare_kinds {
    DFFHQNx1_ASAP7_75t_L  1
    AO32x1_ASAP7_75t_L    2
    AO21x1_ASAP7_75t_L    2
    NAND2x1_ASAP7_75t_L   2
    NOR2x1_ASAP7_75t_L    2
    INVx1_ASAP7_75t_L     4
}
set spare_tie     [lindex $tie_low 0]
set spare_reach   20.0
set spare_search  12.0
set spare_limit   80

# Named groups: the centre of the cells that a unit's fixes would touch.
# "cone" takes the gates in front of the registers' D pins, which for the
# launch register is the transmit FIFO's read multiplexer.
set spare_targets {
    a_launch   cells {u_port_a.tx_launch_* u_port_a.tx_started*}
    a_read     cone  {u_port_a.tx_launch_data*}
    a_capture  cells {u_port_a.rx_capture_*}
    a_tx_fifo  cells {u_port_a.u_tx_fifo.*}
    a_rx_fifo  cells {u_port_a.u_rx_fifo.*}
    b_launch   cells {u_port_b.tx_launch_* u_port_b.tx_started*}
    b_read     cone  {u_port_b.tx_launch_data*}
    b_capture  cells {u_port_b.rx_capture_*}
    b_tx_fifo  cells {u_port_b.u_tx_fifo.*}
    b_rx_fifo  cells {u_port_b.u_rx_fifo.*}
    steer      cells {u_steer.*}
    tracker    cells {u_tracker.*}
    cutter     cells {u_cutter.*}
    release    cells {u_release.*}
    ring       cells {u_ring.*}
}

# ------------------------------------------------------------------------------
# Logic cells and free sites
# ------------------------------------------------------------------------------
proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set logic {}
foreach inst [$block getInsts] {
    if {[logic_cell $inst]} { lappend logic $inst [centre $inst] }
}

# Row segments by their y, and the intervals taken in each row. Regions and
# macro halos count as taken, and the notch has no rows.
set row_height 0
set site_width 0
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $segments]]

proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}

proc take_box {x0 y0 x1 y1} {
    global row_ys row_height
    foreach y $row_ys {
        if {$y < $y1 && $y + $row_height > $y0} { take $y $x0 $x1 }
    }
}

set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lassign $macro_halo halo_x halo_y
        take_box [expr {[$box xMin] - int($halo_x * $dbu)}] [expr {[$box yMin] - int($halo_y * $dbu)}] \
                 [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]
    } elseif {[$inst isPlaced]} {
        take [$box yMin] [$box xMin] [$box xMax]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free gaps of one row, on the site grid of its segments
proc free_gaps {y} {
    global segments taken site_width
    set used [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    set gaps {}
    foreach segment [dict get $segments $y] {
        lassign $segment start end orient
        set x $start
        foreach interval $used {
            lassign $interval x0 x1
            if {$x1 <= $x || $x0 >= $end} continue
            if {$x0 > $x} { lappend gaps [list $x $x0 $start $orient] }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $end} { lappend gaps [list $x $end $start $orient] }
    }
    return $gaps
}

# The free place nearest to a point for a cell of the given width
proc nearest_place {width tx ty reach} {
    global row_ys row_height site_width
    set best {}
    set best_distance $reach
    foreach y $row_ys {
        set dy [expr {abs($y + $row_height / 2.0 - $ty)}]
        if {$dy >= $best_distance} continue
        foreach gap [free_gaps $y] {
            lassign $gap x0 x1 start orient
            set low  [expr {$start + int(ceil(($x0 - $start) / double($site_width))) * $site_width}]
            set high [expr {$start + int(floor(($x1 - $width - $start) / double($site_width))) * $site_width}]
            if {$high < $low} continue
            set want [expr {$start + int(round(($tx - $width / 2.0 - $start) / $site_width)) * $site_width}]
            set x [expr {min(max($want, $low), $high)}]
            set distance [expr {hypot($x + $width / 2.0 - $tx, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y $orient]
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Group building
# ------------------------------------------------------------------------------
# Every input of a group is tied to its own tie-low cell and every output is
# left open. The gates and the tie cell are dont_touch; the flop is not,
# because the tree builder stops on a dont_touch flop (ODB-0370). Its clock
# pin is tied low with the rest, so it is on no clock net.
set groups {}
proc place_cell {inst tx ty} {
    global spare_search dbu
    set width [[$inst getMaster] getWidth]
    set place [nearest_place $width $tx $ty [expr {$spare_search * $dbu}]]
    if {![llength $place]} {
        set place [nearest_place $width $tx $ty [expr {4 * $spare_search * $dbu}]]
    }
    if {![llength $place]} { error "spares: no free site for [$inst getName] near [expr {$tx / $dbu}] [expr {$ty / $dbu}] um" }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    take $y $x [expr {$x + $width}]
}

proc build_group {name tx ty} {
    global block db spare_kinds spare_tie groups
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $low }
    }
    $tie setDoNotTouch 1
    place_cell $tie $tx $ty

    set index 0
    set members [list $tie]
    foreach {kind count} $spare_kinds {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $kind] spare_${name}_$index]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                    $iterm connect $low
                }
            }
            if {![string match DFF* $kind]} { $inst setDoNotTouch 1 }
            place_cell $inst $tx $ty
            lappend members $inst
            incr index
        }
    }
    set xs [lmap inst $members {lindex [centre $inst] 0}]
    set ys [lmap inst $members {lindex [centre $inst] 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set groups $name [list $cx $cy $members]
    return [list $cx $cy]
}

foreach {kind count} $spare_kinds {
    if {[$db findMaster $kind] eq "NULL"} { error "spares: no cell $kind" }
}

# ------------------------------------------------------------------------------
# Named groups
# ------------------------------------------------------------------------------
proc matching {patterns} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $inst; break }
        }
    }
    return $found
}

# Gates in front of the D pins, up to a depth that reaches through the read
# multiplexer but stops at registers, macros and ports
proc input_cone {registers} {
    set cone {}
    set nets [lmap inst $registers {[$inst findITerm D] getNet}]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[dict exists $cone $inst] || ![logic_cell $inst]} continue
            if {[regexp {^(DFF|SDF|ICG|TIE)} [[$inst getMaster] getName]]} continue
            dict set cone $inst 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
            }
        }
        set nets $next
    }
    return [dict keys $cone]
}

foreach {name kind patterns} $spare_targets {
    set cells [matching $patterns]
    if {$kind eq "cone"} { set cells [input_cone [lmap inst $cells {expr {[$inst findITerm D] ne "NULL" ? $inst : [continue]}}]] }
    if {![llength $cells]} { error "spares: $name matches no cell ($patterns)" }
    set xs [lmap inst $cells {lindex [centre $inst] 0}]
    set ys [lmap inst $cells {lindex [centre $inst] 1}]
    build_group $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# ------------------------------------------------------------------------------
# Groups for reach
# ------------------------------------------------------------------------------
# The logic cell farthest from every group gets a group at the centre of the
# cells out of reach around it, which keeps new groups off the core's edge.
set nearest {}
foreach {inst point} $logic {
    lassign $point x y
    set best Inf
    dict for {name group} $groups {
        set best [expr {min($best, hypot($x - [lindex $group 0], $y - [lindex $group 1]))}]
    }
    lappend nearest $best
}

proc reach_update {cx cy} {
    global logic nearest
    set updated {}
    foreach {inst point} $logic distance $nearest {
        lassign $point x y
        lappend updated [expr {min($distance, hypot($x - $cx, $y - $cy))}]
    }
    set nearest $updated
}

set reach [expr {$spare_reach * $dbu}]
set extra 0
while {1} {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $reach} break
    if {[dict size $groups] >= $spare_limit} { error "spares: $spare_limit groups leave a cell [expr {$worst / $dbu}] um from a group" }
    set index [lsearch -exact -real $nearest $worst]
    lassign [lindex $logic [expr {2 * $index + 1}]] fx fy
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {inst point} $logic distance $nearest {
        lassign $point x y
        if {$distance > $reach && hypot($x - $fx, $y - $fy) <= $reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    incr extra
    lassign [build_group [format g%02d $extra] [expr {$sum_x / $count}] [expr {$sum_y / $count}]] cx cy
    if {hypot($fx - $cx, $fy - $cy) > $reach} {
        # Placed too far from the farthest cell, so it gets a group of its own
        incr extra
        lassign [build_group [format g%02d $extra] $fx $fy] cx2 cy2
        reach_update $cx2 $cy2
    }
    reach_update $cx $cy
}

connect_supplies

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set kinds {}
set total 0
dict for {name group} $groups {
    foreach inst [lindex $group 2] {
        dict incr kinds [[$inst getMaster] getName]
        incr total
    }
}
set cells [expr {[llength $logic] / 2}]
set worst [tcl::mathfunc::max {*}$nearest]
set index [lsearch -exact -real $nearest $worst]

set handle [open $reports/spares.txt w]
puts $handle [format "%-12s %8s %8s %6s" group x_um y_um cells]
dict for {name group} $groups {
    lassign $group cx cy members
    puts $handle [format "%-12s %8.2f %8.2f %6d" $name [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $members]]
}
puts $handle ""
dict for {kind count} $kinds {
    puts $handle [format "%-24s %6d" $kind $count]
}
puts $handle ""
puts $handle [format "groups                   %6d  (%d named, %d for reach)" [dict size $groups] [expr {[dict size $groups] - $extra}] $extra]
puts $handle [format "spare_cells              %6d  (tie cells included)" $total]
puts $handle [format "logic_cells              %6d  (spares excluded)" $cells]
puts $handle [format "spare_share              %6.2f %%" [expr {100.0 * $total / $cells}]]
puts $handle [format "farthest_logic_cell      %6.2f um  (%s)" [expr {$worst / $dbu}] [[lindex $logic [expr {2 * $index}]] getName]]
puts $handle [format "reach_target             %6.2f um" $spare_reach]
close $handle
puts [read [open $reports/spares.txt]]
