# ==============================================================================
# route.tcl     Global route, antenna repair and detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# M2 holds the followpin rails and nearly every pin access, and M3 the first
# turn out of the pins, so both give up most of their capacity to the layers
# above. Unadjusted, M5 to M7 carried under 11% of their tracks.
set layer_adjustment    {M2 0.50 M3 0.40 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
set antenna_iterations  5

# Detailed routing runs on more threads than the other stages, pinned, since
# it is most of the flow's time. At 14 threads four iterations took 75 minutes
# and left 15,865, 1,793, 1,181 and then 34 violations. Later iterations
# work only around the markers left, so the route may run to eleven, and
# stops earlier once clean. What remains is reported as DRC.
set route_threads       14
set route_iterations    10

# ------------------------------------------------------------------------------
# Timing at one corner
# ------------------------------------------------------------------------------
# With both corners in one session, a generated clock mixes their latencies,
# so tx_fclk_a and tx_fclk_b are judged in a session of their own for each
# corner (REPORT_CORNER set), on the routed database and its SPEF.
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
        set row [list $clock $corner]
        foreach delay {max min} {
            set worst [find_timing_paths -path_group $clock -path_delay $delay]
            lappend row [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
            if {$delay eq "max"} { lappend row [format %.1f $tns] }
        }
        puts $out [format "%-10s %-6s %10s %12s %10s" {*}$row]
    }
    close $out
    foreach clock {tx_fclk_a tx_fclk_b} {
        report_checks -path_group $clock -path_delay min_max -format full -fields {capacitance slew}
    }
    puts [read [open $reports/${stage}_$corner.txt]]
}

if {[info exists ::env(REPORT_CORNER)]} {
    report_one_corner route $::env(REPORT_CORNER)
    exit
}

set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global_route stops with an error on overflow by itself. Its final table is
# read as well, so that the figure reaches the summary and a change in the
# table's layout fails here instead of passing unseen.
utl::teeStringBegin
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
set grt_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $grt_log -> max_h max_v overflow]} {
    error "global route congestion table not found"
}
if {$overflow > 0} {
    error "global route overflow $overflow (max H $max_h, max V $max_v)"
}
regexp {Total wirelength: ([0-9.]+) um} $grt_log -> grt_wirelength

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit has no antenna rules and no diode cell, so both commands are
# expected to find nothing. They stay in case the LEF gains rules.
repair_antennas -iterations $antenna_iterations
check_antennas -report_file $reports/route_grt_antennas.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations
set_thread_count $threads
set drc_count [drt::detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $reports/route_antennas.rpt]

# The routed database is kept under another name when a check fails, so that
# make never takes it for a finished stage. Violations left by the bounded
# iterations are reported and judged by sign-off, and do not stop the flow.
set problems {}
if {$drc_count > 0} { puts "WARNING: $drc_count DRC violations left after detailed route (route_drc.rpt)" }
if {$antenna_count > 0} { lappend problems "$antenna_count antenna violations" }
if {![design_is_routed -verbose]} { lappend problems "unrouted nets" }
if {[llength $problems]} {
    write_db $build/route_failed.odb
    error "detailed route: [join $problems {, }]"
}
write_db $build/route.odb

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# Each corner reads the SPEF for itself. Read once for both, the fast corner's
# hold came out a few ps away from the sign-off figure.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/route.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
source [file join [file dirname [info script]] report.tcl]
report_stage route

set out [open $reports/route_summary.txt a]
foreach {key value} [list \
    grt_overflow        $overflow \
    grt_wirelength_um   $grt_wirelength \
    drc_violations      $drc_count \
    antenna_violations  $antenna_count \
    forwarded_clocks    "judged in route_ss.txt and route_ff.txt"] {
    puts $out [format "%-28s %s" $key $value]
}
close $out
