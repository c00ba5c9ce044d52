# ==============================================================================
# route_access.tcl    Kept nets that can stop an incremental detailed route
# ==============================================================================

# Nets whose wire meets one of their pins away from its preferred access
# point. The kit's scan flops, ICGs and a few others have pin shapes on M2,
# and the route stage's wires often join them there, up to a cell width from
# that point. A later route that keeps such a wire rebuilds the pin from the
# wire's end and needs an access point inside the same worker, else it stops
# with DRT-1231 (runs/eco_incremental.rst).
proc orient_xy {orient width height x y} {
    switch $orient {
        R0   { list $x $y }
        MX   { list $x [expr {$height - $y}] }
        MY   { list [expr {$width - $x}] $y }
        R180 { list [expr {$width - $x}] [expr {$height - $y}] }
        default { error "orientation $orient of a standard cell" }
    }
}

proc off_access_nets {block skip far} {
    set far [expr {round($far * [$block getDbUnitsPerMicron])}]
    set m2_pins {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
                            dict set m2_pins [$master getName]/[$mterm getName] 1
                        }
                    }
                }
            }
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterms {}
        foreach iterm [$net getITerms] {
            set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $m2_pins $pin]} { lappend iterms $iterm }
        }
        if {![llength $iterms]} continue
        # Points of the wire on M1 and M2
        set points {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && $layer in {M1 M2}} {
                lappend points [list $layer {*}[lrange [$decoder getPoint] 0 1]]
            }
        }
        foreach iterm $iterms {
            set ap [lindex [$iterm getPrefAccessPoints] 0]
            if {$ap eq ""} continue
            set inst [$iterm getInst]
            lassign [$inst getLocation] x0 y0
            set orient [$inst getOrient]
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            # An access point is stored in the placed cell's frame, already
            # turned with the cell: only the origin is added (a receive FIFO
            # register's D pin in MX has its M2 access point inside its M2
            # shape only so).
            lassign [$ap getPoint] ax ay
            set ax [expr {$x0 + $ax}]
            set ay [expr {$y0 + $ay}]
            set off 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
                    lassign [orient_xy $orient $width $height [$box xMin] [$box yMin]] xa ya
                    lassign [orient_xy $orient $width $height [$box xMax] [$box yMax]] xb yb
                    foreach point $points {
                        lassign $point point_layer px py
                        if {$point_layer ne [$layer getName]
                            || $px < $x0 + min($xa, $xb) || $px > $x0 + max($xa, $xb)
                            || $py < $y0 + min($ya, $yb) || $py > $y0 + max($ya, $yb)} continue
                        if {abs($px - $ax) + abs($py - $ay) > $far} { set off 1 }
                    }
                }
            }
            if {$off} {
                dict set found [$net getName] $net
                break
            }
        }
    }
    return $found
}

# Nets whose kept wire has a point on a gcell line, on one of its pins'
# shapes, with that pin's access point on the other side of the line. The
# router's workers are boxes of whole gcells. A worker whose box ends on that
# line finds the pin from the wire's point on it, keeps only the access
# points inside its box, and stops with DRT-1231 when none is left
# (FlexDRWorker::initNet_term_helper). In release 1.2's two closing runs the
# three pins that stopped the route were all of this kind: the M2 wire on
# u_cutter.u_writer_b.tx_flit[78]'s D pin starts on the gcell line x =
# 64.980 um and its access point is at 65.097, and the two receive FIFO
# registers' wires start on the line x = 88.920 with their access points at
# 88.929. On the routed database of the second run 68 nets are of this kind.
proc gcell_spans {lines v} {
    set lo 0
    set hi [llength $lines]
    while {$lo < $hi} {
        set mid [expr {($lo + $hi) / 2}]
        if {[lindex $lines $mid] <= $v} { set lo [expr {$mid + 1}] } else { set hi $mid }
    }
    # gcell k spans from line k to line k + 1; a point on a line is in both
    set k [expr {$lo - 1}]
    if {$k >= 0 && [lindex $lines $k] == $v} { return [list [expr {$k - 1}] $k] }
    return [list $k]
}

proc boundary_access_nets {block skip} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "boundary_access_nets: the database has no gcell grid" }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # Wire points on a gcell line, by layer: path points, and via
        # origins on both of the via's layers
        set points {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set last [lrange [$decoder getPoint] 0 1]
                dict lappend points $layer $last
            } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
                set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                if {[llength $last]} {
                    dict lappend points [[$via getBottomLayer] getName] $last
                    dict lappend points [[$via getTopLayer] getName] $last
                }
                set layer [[$decoder getLayer] getName]
            }
        }
        foreach iterm [$net getITerms] {
            set aps [$iterm getPrefAccessPoints]
            if {![llength $aps]} continue
            set inst [$iterm getInst]
            lassign [$inst getLocation] x0 y0
            set orient [$inst getOrient]
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set ap_cols {}
            set ap_rows {}
            foreach ap $aps {
                lassign [$ap getPoint] ax ay
                foreach c [gcell_spans $xs [expr {$x0 + $ax}]] { dict set ap_cols $c 1 }
                foreach r [gcell_spans $ys [expr {$y0 + $ay}]] { dict set ap_rows $r 1 }
            }
            set unsafe 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set tech_layer [$box getTechLayer]
                    if {$tech_layer eq "NULL" || ![dict exists $points [$tech_layer getName]]} continue
                    lassign [orient_xy $orient $width $height [$box xMin] [$box yMin]] xa ya
                    lassign [orient_xy $orient $width $height [$box xMax] [$box yMax]] xb yb
                    set left   [expr {$x0 + min($xa, $xb)}]
                    set right  [expr {$x0 + max($xa, $xb)}]
                    set bottom [expr {$y0 + min($ya, $yb)}]
                    set top    [expr {$y0 + max($ya, $yb)}]
                    foreach point [dict get $points [$tech_layer getName]] {
                        lassign $point px py
                        if {$px < $left || $px > $right || $py < $bottom || $py > $top} continue
                        set cols [gcell_spans $xs $px]
                        set rows [gcell_spans $ys $py]
                        if {[llength $cols] == 1 && [llength $rows] == 1} continue
                        foreach c $cols { if {![dict exists $ap_cols $c]} { set unsafe 1 } }
                        foreach r $rows { if {![dict exists $ap_rows $r]} { set unsafe 1 } }
                    }
                }
            }
            if {$unsafe} {
                dict set found [$net getName] $net
                break
            }
        }
    }
    return $found
}
