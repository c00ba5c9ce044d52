# ==============================================================================
# route.tcl     Global route, antenna repair and detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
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
# tx_fclk_a and tx_fclk_b are judged with one corner loaded (REPORT_CORNER
# set), on the routed database and its SPEF.
source [file join [file dirname [info script]] report.tcl]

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
