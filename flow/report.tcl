# ==============================================================================
# report.tcl     Stage figures: slack by clock and unit, cells, area
# ==============================================================================

# Unit of a path end: the first two instance levels named u_*, or the port
proc path_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    set levels [lrange [split [string range $name 0 [expr {[string last / $name] - 1}]] .] 0 1]
    set unit [lindex $levels 0]
    if {[string match u_* [lindex $levels 1]]} { append unit .[lindex $levels 1] }
    return [expr {[string match u_* $unit] ? $unit : "top"}]
}

# Slack of the first path, or "-" when the search found none. The mark must
# stay out of expr, because Tcl reads a "nan" operand as a number and fails
# with a domain error.
proc first_slack {paths} {
    if {![llength $paths]} { return - }
    expr {double([get_property [lindex $paths 0] slack])}
}

proc format_ps {value} {
    if {$value eq "-"} { return - }
    format %.1f $value
}

proc report_stage {stage} {
    global reports slvt_share_max
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out   [open $reports/${stage}_timing.txt w]
    set summary {}

    # Slack by clock and corner
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    puts $out [format "%-10s %-6s %10s %12s %10s %8s" clock corner setup_wns setup_tns hold_wns failing]
    # Path ends live only until the next search, so each slack is taken at once.
    # A clock with no path in a corner (all of it false or unclocked) is shown
    # as "-" and listed, rather than given a zero.
    set untimed {}
    foreach clock $clocks {
        foreach corner {ss ff} {
            set wns [first_slack [find_timing_paths -path_group $clock -path_delay max -scenes $corner]]
            set tns     -
            set failing -
            if {$wns ne "-"} {
                set paths [find_timing_paths -path_group $clock -path_delay max -scenes $corner \
                               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
                set failing [llength $paths]
                set tns 0.0
                foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
            } else {
                lappend untimed "$clock $corner setup"
            }
            set hns [first_slack [find_timing_paths -path_group $clock -path_delay min -scenes $corner]]
            if {$hns eq "-"} { lappend untimed "$clock $corner hold" }
            puts $out [format "%-10s %-6s %10s %12s %10s %8s" $clock $corner [format_ps $wns] [format_ps $tns] [format_ps $hns] $failing]
            dict set summary setup_wns_${clock}_$corner $wns
            dict set summary setup_tns_${clock}_$corner $tns
            dict set summary hold_wns_${clock}_$corner $hns
        }
    }
    if {[llength $untimed]} {
        puts $out "no path found (-): [join $untimed {, }]"
    }

    # Block figures over the clocks that have paths. With none at all the
    # constraints did not apply, and the stage fails.
    foreach {key pattern} {setup_wns_ss setup_wns_*_ss setup_tns_ss setup_tns_*_ss hold_wns_ff hold_wns_*_ff} {
        set values [lsearch -all -inline -not -exact [dict values [dict filter $summary key $pattern]] -]
        if {![llength $values]} {
            close $out
            error "no clock has a path for $key"
        }
        dict set summary $key [expr {[string match *tns* $key] ? [tcl::mathop::+ 0.0 {*}$values] : [tcl::mathfunc::min {*}$values]}]
    }

    # Setup endpoints within the margin at SS, by the units at their two ends
    set unit_margin 50
    puts $out "\nsetup endpoints under $unit_margin ps of slack at ss, by unit (start -> end): worst slack, count"
    foreach clock $clocks {
        set paths [find_timing_paths -path_group $clock -path_delay max -scenes ss \
                       -group_path_count 5000 -endpoint_path_count 1 -slack_max $unit_margin]
        set units {}
        foreach path $paths {
            set key "[path_unit [get_property $path startpoint]] -> [path_unit [get_property $path endpoint]]"
            set slack [get_property $path slack]
            if {![dict exists $units $key]} { dict set units $key [list $slack 0] }
            lassign [dict get $units $key] worst count
            dict set units $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
        }
        set ranked [lsort -real -index 1 [lmap {key value} $units {list $key [lindex $value 0] [lindex $value 1]}]]
        foreach row [lrange $ranked 0 9] {
            puts $out [format "  %-10s %-44s %8.1f ps %6d" $clock {*}$row]
        }
    }

    close $out

    # Worst path of each clock in full
    file delete $reports/${stage}_paths.txt
    foreach clock $clocks {
        report_checks -path_group $clock -scenes ss -format full -fields {fanout capacitance slew} >> $reports/${stage}_paths.txt
    }

    # Cells, area and utilization over the L
    set cells 0
    set flops 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    # The core L: the core's bounding box less the notch, which the floorplan
    # reserved on the die and the core margin widens
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set l_core [expr {[$core dx] * double([$core dy])}]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSystemReserved]} continue
        set box [$blockage getBBox]
        set notch_w [expr {[$core xMax] - ([$box xMin] - ([$core xMin] - [$die xMin]))}]
        set notch_h [expr {([$box yMax] + ([$core yMin] - [$die yMin])) - [$core yMin]}]
        set l_core [expr {$l_core - $notch_w * double($notch_h)}]
    }
    set l_core [expr {$l_core / ($dbu * $dbu)}]
    if {!$cells} { error "no standard cells in the block" }
    if {$l_core <= 0} { error "core L of $l_core um2" }
    dict set summary cells $cells
    dict set summary flops $flops
    dict set summary slvt_share [expr {double($slvt) / $cells}]
    dict set summary cell_area_um2 $cell_area
    dict set summary macro_area_um2 $macro_area
    dict set summary l_core_um2 $l_core
    dict set summary utilization_l [expr {($cell_area + $macro_area) / $l_core}]

    set out [open $reports/${stage}_summary.txt w]
    dict for {key value} $summary {
        puts $out [format "%-28s %s" $key $value]
    }
    close $out
    puts [read [open $reports/${stage}_timing.txt]]
    puts [read [open $reports/${stage}_summary.txt]]

    if {[dict get $summary slvt_share] > $slvt_share_max} {
        error "SLVT share [dict get $summary slvt_share] over $slvt_share_max"
    }
}

# Timing of a routed stage with one corner loaded. With both corners in one
# session a generated clock mixes their latencies, so the forwarded clocks
# are judged this way, in a session of their own for each corner.
proc report_one_corner {stage corner} {
    global build reports lib_dir macro_libs corner_tag sdc_file
    read_db $build/$stage.odb
    define_corners $corner
    set tag [dict get $corner_tag $corner]
    foreach lib [concat [corner_libs $corner {L SL}] $macro_libs \
                     [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz]] {
        read_liberty -corner $corner $lib
    }
    set ::mode func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_spef -corner $corner $build/$stage.spef

    set out [open $reports/${stage}_$corner.txt w]
    puts $out [format "%-10s %-6s %10s %12s %10s" clock corner setup_wns setup_tns hold_wns]
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set failing [find_timing_paths -path_group $clock -path_delay max \
                         -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
        set wns [first_slack [find_timing_paths -path_group $clock -path_delay max]]
        set hns [first_slack [find_timing_paths -path_group $clock -path_delay min]]
        if {$wns eq "-"} { set tns - }
        set row [list $clock $corner [format_ps $wns] [format_ps $tns] [format_ps $hns]]
        puts $out [format "%-10s %-6s %10s %12s %10s" {*}$row]
    }
    close $out
    foreach clock {tx_fclk_a tx_fclk_b} {
        report_checks -path_group $clock -path_delay min_max -format full -fields {capacitance slew}
    }
    puts [read [open $reports/${stage}_$corner.txt]]
}
