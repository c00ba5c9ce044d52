# ==============================================================================
# check_floorplan.tcl     Floorplan and scan targets on a placed database
# ==============================================================================
# Run in OpenROAD with FLOORPLAN_DB set (and optionally FLOORPLAN_DEF, a DEF of
# component placements laid over the database). Exits 1 on any failure.

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}
proc pass {message} {
    puts "ok    $message"
}

# Boxes as {x0 y0 x1 y1}; overlap means a shared area, not a shared edge
proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}
# dbWire's own bounding box comes back as a type that Tcl cannot read, and
# it would cover the notch for a net that runs around its corner, so each
# routed segment is decoded and given its own box.
proc wire_segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} {
                lassign $last x0 y0
                # A segment is a line, so its box is widened by one database
                # unit to give it an area.
                lappend segments [list [expr {min($x0, $x) - 1}] [expr {min($y0, $y) - 1}] [expr {max($x0, $x) + 1}] [expr {max($y0, $y) + 1}]]
            }
            set last [list $x $y]
        } elseif {$op != $::odb::dbWireDecoder_VIA && $op != $::odb::dbWireDecoder_TECH_VIA
                  && $op != $::odb::dbWireDecoder_ITERM && $op != $::odb::dbWireDecoder_BTERM
                  && $op != $::odb::dbWireDecoder_RULE && $op != $::odb::dbWireDecoder_RECT} {
            set last {}
        }
    }
    return $segments
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc check_all {} {
    global failures

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------
    set root [file normalize [file join [file dirname [info script]] ..]]
    uplevel #0 [list source $root/flow/setup.tcl]
    foreach name {target_util util_tolerance util_placed_max region_density channel_min notch_width
                  notch_height band_height scan_chains signal_layers clock_layers macros} {
        if {![info exists ::$name]} { error "setting $name missing from flow/setup.tcl" }
        upvar #0 $name $name
    }
    if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
        error "no database: set FLOORPLAN_DB to a placed .odb"
    }
    read_db $::env(FLOORPLAN_DB)
    if {[info exists ::env(FLOORPLAN_DEF)] && $::env(FLOORPLAN_DEF) ne ""} {
        # Macros are FIRM in the database, and odb moves no FIRM instance
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
        }
        read_def -incremental $::env(FLOORPLAN_DEF)
    }

    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set um    [expr {1.0 / $dbu}]
    set um2   [expr {1.0 / ($dbu * $dbu)}]

    # --------------------------------------------------------------------------
    # Outline and notch
    # --------------------------------------------------------------------------
    set notch ""
    foreach blockage [$block getBlockages] {
        if {[$blockage isSystemReserved]} { set notch [box_of [$blockage getBBox]] }
    }
    if {$notch eq ""} {
        fail "outline: no reserved notch, the outline is not L-shaped"
        return
    }
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set die_w   [expr {[$die dx] * $um}]
    set die_h   [expr {[$die dy] * $um}]
    set notch_w [expr {($notch_x1 - $notch_x0) * $um}]
    set notch_h [expr {($notch_y1 - $notch_y0) * $um}]
    puts [format "      die %.2f x %.2f um, notch %.2f x %.2f um at the south-east corner" $die_w $die_h $notch_w $notch_h]
    if {$notch_x1 != [$die xMax] || $notch_y0 != [$die yMin]} {
        fail "outline: notch is not at the south-east corner"
    }
    if {abs($notch_w / $die_w - $notch_width) > 0.02 || abs($notch_h / $die_h - $notch_height) > 0.02} {
        fail [format "outline: notch is %.3f of the width and %.3f of the height" [expr {$notch_w / $die_w}] [expr {$notch_h / $die_h}]]
    } else {
        pass "outline: notch takes [format %.3f [expr {$notch_w / $die_w}]] of the width, [format %.3f [expr {$notch_h / $die_h}]] of the height"
    }

    # The core L is the die's L shrunk by the core margin, so its own notch
    # reaches one margin further west and north than the die's.
    set margin_x [expr {[$core xMin] - [$die xMin]}]
    set margin_y [expr {[$core yMin] - [$die yMin]}]
    set core_notch_w [expr {[$core xMax] - ($notch_x0 - $margin_x)}]
    set core_notch_h [expr {($notch_y1 + $margin_y) - [$core yMin]}]
    set l_core [expr {([$core dx] * double([$core dy]) - $core_notch_w * double($core_notch_h)) * $um2}]

    # --------------------------------------------------------------------------
    # Utilization over the L
    # --------------------------------------------------------------------------
    set synth_cells  [odb::dbDoubleProperty_find $block synth_cell_area]
    set synth_macros [odb::dbDoubleProperty_find $block synth_macro_area]
    if {$synth_cells eq "NULL" || $synth_macros eq "NULL"} {
        fail "utilization: the floorplan stage left no synthesized area in the database"
    } else {
        set start [expr {([$synth_cells getValue] + [$synth_macros getValue]) / $l_core}]
        puts [format "      L core %.1f um2, synthesized cells %.1f um2, macros %.1f um2" $l_core [$synth_cells getValue] [$synth_macros getValue]]
        if {abs($start - $target_util) > $util_tolerance} {
            fail [format "utilization: %.3f over the L at synthesis, target %.2f +/- %.2f" $start $target_util $util_tolerance]
        } else {
            pass [format "utilization: %.3f over the L at synthesis (target %.2f)" $start $target_util]
        }
    }

    set cells {}
    set macros {}
    set cell_area 0.0
    set macro_area 0.0
    # Filler and decap cells of a final database fill the rows and carry no
    # logic, so they are left out.
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[$master getWidth] * double([$master getHeight]) * $um2}]
        if {[$master isBlock]} {
            lappend macros $inst
            set macro_area [expr {$macro_area + $area}]
        } else {
            lappend cells $inst
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set placed [expr {($cell_area + $macro_area) / $l_core}]
    set box_util [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]) * $um2)}]
    if {$placed > $util_placed_max} {
        fail [format "utilization: %.3f over the L as placed, more than %.2f" $placed $util_placed_max]
    } else {
        pass [format "utilization: %.3f over the L as placed (%.3f over the bounding box), %d cells" $placed $box_util [llength $cells]]
    }

    # --------------------------------------------------------------------------
    # Keep-outs
    # --------------------------------------------------------------------------
    set inside {}
    foreach row [$block getRows] {
        if {[overlaps [box_of [$row getBBox]] $notch]} { lappend inside "row [$row getName]" }
    }
    foreach inst [concat $cells $macros] {
        if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $notch]} { lappend inside "cell [$inst getName]" }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps [box_of $box] $notch]} { lappend inside "strap of [$net getName]" ; break }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach segment [wire_segments $wire] {
                if {[overlaps $segment $notch]} { lappend inside "wire of [$net getName]" ; break }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps [box_of $box] $notch]} { lappend inside "pin [$bterm getName]" }
            }
        }
    }
    if {[llength $inside]} {
        fail "keep-out: [llength $inside] objects in the notch, first [lrange $inside 0 4]"
    } else {
        pass "keep-out: no row, cell, wire, strap or pin in the notch"
    }

    # --------------------------------------------------------------------------
    # Macros
    # --------------------------------------------------------------------------
    # Every bank is R0 (pins west) or MY (pins east), rows run MY, R0, MY, ...
    # with a channel between MY and R0 and backs abutting between R0 and MY.
    set rows {}
    set bad {}
    foreach inst $macros {
        set orient [$inst getOrient]
        set box [$inst getBBox]
        set pin_x {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend pin_x [lindex [$iterm getAvgXY] 1]
                break
            }
        }
        set side [expr {[lindex $pin_x 0] < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
        if {!(($orient eq "R0" && $side eq "west") || ($orient eq "MY" && $side eq "east"))} {
            lappend bad "[$inst getName] $orient pins $side"
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $orient [$inst getName] [[$inst getMaster] getName]]
    }
    dict for {y row} $rows {
        set row [lsort -integer -index 0 $row]
        set expected MY
        set previous ""
        foreach item $row {
            lassign $item x0 x1 orient name
            if {$orient ne $expected} { lappend bad "$name is $orient in place of $expected" }
            if {$previous ne ""} {
                set gap [expr {($x0 - [lindex $previous 1]) * $um}]
                if {$expected eq "R0" && $gap < $channel_min} { lappend bad "$name channel [format %.2f $gap] um" }
                if {$expected eq "MY" && $gap > 0.5} { lappend bad "$name stands [format %.2f $gap] um off its pair" }
            }
            set expected [expr {$expected eq "MY" ? "R0" : "MY"}]
            set previous $item
        }
    }
    set transmit_east [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [[$inst getBBox] xMax] : [continue]}}]]
    set receive_west  [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [[$inst getBBox] xMin] : [continue]}}]]
    set receive_rows  [lsort -unique [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [[$inst getBBox] yMin] : [continue]}}]]
    if {$transmit_east > $receive_west} { lappend bad "transmit banks reach east of the receive banks" }
    if {[llength $receive_rows] != 1} { lappend bad "receive banks stand in [llength $receive_rows] rows" }
    if {[llength $bad]} {
        foreach item $bad { fail "macro: $item" }
    } else {
        pass "macro: [llength $macros] banks in mirrored pairs over [dict size $rows] rows, transmit west of receive"
    }

    # --------------------------------------------------------------------------
    # Release 1.0 footprint
    # --------------------------------------------------------------------------
    # The outline and every macro stand exactly where release 1.0 put them, so
    # that the chip takes a new LEF in place of the old one. FLOORPLAN_FOOTPRINT
    # may name another footprint DEF.
    set footprint [expr {[info exists ::env(FLOORPLAN_FOOTPRINT)] ? $::env(FLOORPLAN_FOOTPRINT) : "$root/signoff/footprint_1_0.def"}]
    if {![file exists $footprint]} { error "no footprint $footprint" }
    set handle [open $footprint]
    set text [read $handle]
    close $handle
    if {![regexp -line {^DIEAREA (.*) ;$} $text -> points]} { error "$footprint has no DIEAREA" }
    set frozen_outline [lsort -dictionary [regexp -all -inline {\( -?\d+ -?\d+ \)} $points]]
    set frozen_macros {}
    set section [regexp -inline {COMPONENTS \d+ ;\n(.*?)END COMPONENTS} $text]
    if {![llength $section]} { error "$footprint has no COMPONENTS" }
    foreach line [split [lindex $section 1] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> name master x y orient]} {
            error "unparsed footprint line: $line"
        }
        dict set frozen_macros $name [list $master $x $y $orient]
    }
    if {![dict size $frozen_macros]} { error "$footprint lists no macro" }

    set bad {}
    set outline [list [$die xMin] [$die yMin]  [$die xMin] [$die yMax]  [$die xMax] [$die yMax]  [$die xMax] $notch_y1 \
                      $notch_x0 $notch_y1  $notch_x0 [$die yMin]]
    set outline [lsort -dictionary [lmap {x y} $outline {format "( %d %d )" $x $y}]]
    if {$outline ne $frozen_outline} { lappend bad "outline [join $outline] in place of [join $frozen_outline]" }
    set def_orient {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
    set placed {}
    foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        dict set placed $name 1
        if {![dict exists $frozen_macros $name]} { lappend bad "$name is not in the footprint"; continue }
        lassign [dict get $frozen_macros $name] master x y orient
        lassign [$inst getLocation] at_x at_y
        if {[[$inst getMaster] getName] ne $master} { lappend bad "$name is [[$inst getMaster] getName], was $master" }
        if {$at_x != $x || $at_y != $y} {
            lappend bad [format "%s at %.3f %.3f um, was %.3f %.3f um" $name [expr {$at_x * $um}] [expr {$at_y * $um}] [expr {$x * $um}] [expr {$y * $um}]]
        }
        if {[$inst getOrient] ne [dict get $def_orient $orient]} { lappend bad "$name is [$inst getOrient], was [dict get $def_orient $orient]" }
    }
    foreach name [dict keys $frozen_macros] {
        if {![dict exists $placed $name]} { lappend bad "$name of the footprint is missing" }
    }
    if {[llength $bad]} {
        foreach item [lrange $bad 0 19] { fail "footprint: $item" }
    } else {
        pass "footprint: outline and [dict size $frozen_macros] macros as in [file tail $footprint]"
    }

    # --------------------------------------------------------------------------
    # Region density
    # --------------------------------------------------------------------------
    set m        [expr {[$core xMin]}]
    set band_top [expr {[$core yMin] + int($band_height * $dbu)}]
    set low_bank [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
    set top_bank [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
    set rx_low   [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [[$inst getBBox] yMin] : [continue]}}]]
    set regions [list \
        "south band"    [list [list [$core xMin] [$core yMin] $notch_x0 $band_top]] \
        "west core"     [list [list [$core xMin] $band_top $receive_west $low_bank]] \
        "centre core"   [list [list $receive_west $band_top $notch_x0 $rx_low] [list $notch_x0 $notch_y1 [$core xMax] $rx_low]] \
        "transmit banks" [list [list [$core xMin] $low_bank $receive_west $top_bank]] \
        "receive banks" [list [list $receive_west $rx_low [$core xMax] $top_bank]] \
        "north band"    [list [list [$core xMin] $top_bank [$core xMax] [$core yMax]]]]
    set row_boxes [lmap row [$block getRows] {$row getBBox}]
    foreach {name boxes} $regions {
        set free 0.0
        set used 0.0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            foreach row $row_boxes {
                set w [expr {min($x1, [$row xMax]) - max($x0, [$row xMin])}]
                set h [expr {min($y1, [$row yMax]) - max($y0, [$row yMin])}]
                if {$w > 0 && $h > 0} { set free [expr {$free + $w * double($h) * $um2}] }
            }
            foreach inst $cells {
                lassign [$inst getLocation] x y
                set master [$inst getMaster]
                set cx [expr {$x + [$master getWidth] / 2}]
                set cy [expr {$y + [$master getHeight] / 2}]
                if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                    set used [expr {$used + [$master getWidth] * double([$master getHeight]) * $um2}]
                }
            }
        }
        set density [expr {$free > 0 ? $used / $free : 0.0}]
        set text [format "density: %-15s %6.3f (%8.1f of %8.1f um2 of rows)" $name $density $used $free]
        if {$free <= 0 || $density > $region_density} { fail "$text, limit $region_density" } else { pass $text }
    }

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------
    set pins {}
    foreach bterm [$block getBTerms] {
        set bpins [$bterm getBPins]
        if {![llength $bpins]} continue
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layer ne "M9"} { fail "pin: supply pin [$bterm getName] on $layer, not M9" }
            continue
        }
        set edge [expr {$y <= [$die yMin] + 500 ? "south" : $y >= [$die yMax] - 500 ? "north" : $x <= [$die xMin] + 500 ? "west" : "other"}]
        dict set pins [$bterm getName] [list $edge $x $layer]
    }
    set unplaced [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} || [dict exists $pins [$bterm getName]] ? [continue] : [$bterm getName]}}]
    if {[llength $unplaced]} { fail "pin: [llength $unplaced] signal pins unplaced, first [lrange $unplaced 0 4]" }

    set half [expr {([$die xMin] + [$die xMax]) / 2}]
    set rules {
        mesh_in_*     north west   M5
        mesh_out_*    north east   M5
        core_clk      north centre M5
        core_rst_n    north centre M5
        rx_*          south notch  M5
        tx_*          south notch  M5
        phy_*         south notch  M5
        ring_*        west  any    M4
        scan_*        west  any    M4
    }
    set bad {}
    dict for {name pin} $pins {
        lassign $pin edge x layer
        set matched 0
        foreach {pattern want where want_layer} $rules {
            if {![string match $pattern $name]} continue
            set matched 1
            if {$edge ne $want} { lappend bad "$name on the $edge edge" }
            if {$layer ne $want_layer} { lappend bad "$name on $layer" }
            if {$where eq "west" && $x >= $half} { lappend bad "$name east of the centre" }
            if {$where eq "east" && $x <= $half} { lappend bad "$name west of the centre" }
            if {$where eq "centre" && abs($x - $half) > 2 * $dbu} { lappend bad "$name off the centre" }
            if {$where eq "notch" && $x >= $notch_x0} { lappend bad "$name east of the notch" }
            break
        }
        if {!$matched} { lappend bad "$name has no rule" }
    }

    # South order: tx_a, rx_a, tx_clk, tx_b, rx_b, then the resets; in each
    # module, lanes rise west to east with the clock and valid between lanes 9
    # and 10.
    set spans {}
    foreach {group patterns} {tx_a {tx_a_* tx_fclk_a} rx_a {rx_a_* rx_fclk_a} tx_clk tx_clk
                              tx_b {tx_b_* tx_fclk_b} rx_b {rx_b_* rx_fclk_b} phy phy_*} {
        set xs {}
        dict for {name pin} $pins {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { lappend xs [lindex $pin 1]; break }
            }
        }
        lappend spans $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
    }
    foreach {group low high} $spans {
        if {[info exists last_high] && $low <= $last_high} { lappend bad "$group overlaps the group west of it" }
        set last_high $high
    }
    foreach {module direction} {a tx a rx b tx b rx} {
        set data ${direction}_${module}_data
        set clock [expr {$direction eq "tx" ? "tx_fclk_$module" : "rx_fclk_$module"}]
        set previous -1
        for {set bit 0} {$bit < 160} {incr bit} {
            set x [lindex [dict get $pins "$data\[$bit\]"] 1]
            if {$x <= $previous} { lappend bad "$data\[$bit\] out of lane order" }
            set previous $x
        }
        set low  [lindex [dict get $pins "$data\[79\]"] 1]
        set high [lindex [dict get $pins "$data\[80\]"] 1]
        foreach name [list $clock ${direction}_${module}_valid] {
            set x [lindex [dict get $pins $name] 1]
            if {$x <= $low || $x >= $high} { lappend bad "$name not between lanes 9 and 10" }
        }
    }
    if {[llength $bad]} {
        foreach item [lrange $bad 0 19] { fail "pin: $item" }
    } else {
        pass "pin: [dict size $pins] signal pins on their edges, groups and lanes in order"
    }

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------
    set scan_en [[$block findBTerm scan_en] getNet]
    proc through_buffers {net {depth 3}} {
        # Nets reached from net through at most depth buffers or inverters
        set found [list $net]
        set level [list $net]
        for {set step 0} {$step < $depth} {incr step} {
            set next {}
            foreach current $level {
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
            lappend found {*}$next
            set level $next
        }
        return $found
    }
    proc clock_of {inst} {
        set net [[$inst findITerm CLK] getNet]
        while {![llength [$net getBTerms]]} {
            set driver [[$net getFirstOutput] getInst]
            set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
        }
        return [[lindex [$net getBTerms] 0] getName]
    }

    # A first synchronizer stage takes D (before its scan mux) from another
    # domain's flop or an asynchronous port, through buffers at most.
    proc first_stage {inst} {
        set net [[$inst findITerm D] getNet]
        if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
            set net [[[[$net getFirstOutput] getInst] findITerm A1] getNet]
        }
        for {set depth 0} {$depth < 4} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[regexp {rst_n$|^ring_node_id} [$bterm getName]]} { return 1 }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { return 0 }
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} { return [expr {[clock_of $source] ne [clock_of $inst]}] }
            if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
            set net [[$source findITerm A] getNet]
        }
        return 0
    }

    # A gate after a scan mux keeps the chain in shift mode when each of its
    # other inputs is held by scan_mode there: release 1.4's ANDs with a
    # synchronized reset, which scan_mode forces inactive through the gate
    # after the synchronizer, and whose OR terms are tied low.
    proc driver_gate {net} {
        for {set depth 0} {$depth < 6} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { return "" }
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
            set net [[$inst findITerm A] getNet]
        }
        return ""
    }
    proc held_by_scan_mode {net} {
        set gate [driver_gate $net]
        if {$gate eq ""} { return 0 }
        if {[string match TIELO* [[$gate getMaster] getName]]} { return 1 }
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set input [$iterm getNet]
            for {set depth 0} {$depth < 4 && $input ne "NULL"} {incr depth} {
                if {[lsearch -exact [lmap bterm [$input getBTerms] {$bterm getName}] scan_mode] >= 0} { return 1 }
                set driver [$input getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
                set input [[[$driver getInst] findITerm A] getNet]
            }
        }
        return 0
    }
    proc chain_gate_output {iterm} {
        set inst [$iterm getInst]
        if {![regexp {^(AO21|AO32)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A1"} { return "" }
        foreach other [$inst getITerms] {
            if {![$other isInputSignal] || $other eq $iterm} continue
            if {[$other getNet] eq "NULL" || ![held_by_scan_mode [$other getNet]]} { return "" }
        }
        return [[$inst findITerm Y] getNet]
    }

    set expected {}
    foreach {clock count} $scan_chains {
        for {set index 0} {$index < $count} {incr index} { lappend expected $clock }
    }
    set enable_nets {}
    foreach net [through_buffers $scan_en 16] { dict set enable_nets $net 1 }
    set on_chain {}
    set bad {}
    set lengths {}
    for {set index 0} {$index < [llength $expected]} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend bad "scan_in\[$index\] missing"; continue }
        set net [$port getNet]
        set length 0
        set clocks {}
        while {1} {
            set reach [through_buffers $net 8]
            if {[lsearch -exact [lmap n $reach {expr {[llength [$n getBTerms]] ? [[lindex [$n getBTerms] 0] getName] : ""}}] "scan_out\[$index\]"] >= 0} break
            set next ""
            foreach candidate $reach {
                foreach iterm [$candidate getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {$pin eq "SI" && [string match SDFH* $master]} { set next $inst }
                    # Hold repair can put buffers between a scan mux and its flop.
                    if {$pin eq "B1" && [string match AO22* $master] && [dict exists $enable_nets [[$inst findITerm B2] getNet]]} {
                        set outputs [through_buffers [[$inst findITerm Y] getNet] 8]
                        foreach muxed $outputs {
                            foreach load [$muxed getITerms] {
                                set gated [chain_gate_output $load]
                                if {$gated ne ""} { lappend outputs {*}[through_buffers $gated 8] }
                            }
                        }
                        foreach muxed $outputs {
                            foreach load [$muxed getITerms] {
                                if {[[$load getMTerm] getName] eq "D" && [string match DFF* [[[$load getInst] getMaster] getName]]} { set next [$load getInst] }
                            }
                        }
                    }
                }
            }
            if {$next eq "" || [dict exists $on_chain $next]} {
                lappend bad "chain $index breaks after $length elements"
                break
            }
            dict set on_chain $next $index
            dict set clocks [clock_of $next] 1
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        lappend lengths $length
        if {$length && [first_stage $last]} { lappend bad "chain $index ends on a first synchronizer stage, [$last getName]" }
        if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ne [lindex $expected $index]} {
            lappend bad "chain $index clocked by [dict keys $clocks], expected [lindex $expected $index]"
        }
    }
    # Reset synchronizers (set or reset reached from a reset port through gates)
    # stay off the chains.
    dict for {inst index} $on_chain {
        if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
        foreach pin {RESETN SETN} {
            set nets [list [[$inst findITerm $pin] getNet]]
            for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    if {$net eq "NULL"} continue
                    foreach bterm [$net getBTerms] {
                        if {[string match *rst_n [$bterm getName]]} { lappend bad "reset synchronizer [$inst getName] on chain $index" }
                    }
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set source [$driver getInst]
                    if {[regexp {^(DFF|SDF|TIE)} [[$source getMaster] getName]]} continue
                    foreach iterm [$source getITerms] {
                        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
                    }
                }
                set nets $next
            }
        }
    }

    set missing 0
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} { incr missing }
        # A scan mux (AO22 selected by scan_en on B2) takes the chain on B1
        if {[string match AO22* [[$inst getMaster] getName]]} {
            set select [[$inst findITerm B2] getNet]
            if {$select ne "NULL" && [dict exists $enable_nets $select] && [[$inst findITerm B1] getNet] eq "NULL"} {
                lappend bad "scan mux [$inst getName] has no scan input"
            }
        }
        if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
            set se [[$inst findITerm SE] getNet]
            if {$se eq "NULL" || ![dict exists $enable_nets $se]} { lappend bad "[$inst getName] SE not on scan_en" }
        }
    }
    if {$missing} { lappend bad "$missing scan flops on no chain" }
    foreach {clock count} $scan_chains {
        set chain_lengths [lmap length $lengths clock_name $expected {expr {$clock_name eq $clock ? $length : [continue]}}]
        if {[llength $chain_lengths] && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
            lappend bad "$clock chains unbalanced: $chain_lengths"
        }
    }
    if {[llength $bad]} {
        foreach item [lrange $bad 0 19] { fail "scan: $item" }
    } else {
        pass "scan: [llength $lengths] chains by domain, [dict size $on_chain] elements, lengths $lengths"
    }

    # --------------------------------------------------------------------------
    # Routing layers
    # --------------------------------------------------------------------------
    set bad {}
    if {$signal_layers ne "M2-M7"} { lappend bad "signal layers $signal_layers, not M2-M7" }
    lassign [split $clock_layers -] low high
    if {[$tech findLayer $low] eq "NULL" || [[$tech findLayer $low] getRoutingLevel] < 2 || [[$tech findLayer $high] getRoutingLevel] > 7} {
        lappend bad "clock layers $clock_layers outside M2-M7"
    }
    if {[$block getMinRoutingLayer] != 2 || [$block getMaxRoutingLayer] != 7} {
        lappend bad "database routing layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not 2 to 7"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
            lappend bad "signal net [$net getName] has special wires"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {[$bterm getSigType] ni {POWER GROUND} && $level > 7} { lappend bad "pin [$bterm getName] above M7" }
            }
        }
    }
    if {[llength $bad]} {
        foreach item [lrange $bad 0 19] { fail "layers: $item" }
    } else {
        pass "layers: signals on $signal_layers, clocks on $clock_layers, M8 and M9 carry supply only"
    }
}

if {[catch {check_all} message]} {
    puts "FAIL  check stopped: $message"
    puts $::errorInfo
    exit 1
}
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED ([llength $failures])"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
