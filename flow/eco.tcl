# ==============================================================================
# eco.tcl     Setup and hold repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Only the nets that the ECO changed are routed again. A detailed route that
# stops on DRT-1231 is run again with the wires of the named pins' nets
# destroyed as well, up to eco_route_attempts routes in all, and only then on
# every signal net from its guides (the last resort). In the first release
# 1.2 closing run each of two incremental attempts stopped on one new pin,
# and the full route that followed left 2,370 violations, so four
# incremental attempts are allowed before it.
set eco_route_attempts  4

# Rounds of repair and route. A round's route moves the wires of the nets it
# changed, and the extracted result can differ from the repair's estimate
# from global routes. In release 1.2's third closing run one round reached
# +7.0 ps of hold at FF on that estimate and -0.95 ps after its route (one
# register file write data input), so a second round repairs what the first
# one's extracted result still misses. Each round starts only while a
# failing slack remains.
set eco_rounds          2

# Nets whose wire meets a pin further than this (um) from the pin's preferred
# access point are routed again as well (see the route section below). On the
# third pass's routed database that is 1,244 nets; at 0 it would be 18,289.
set eco_access_far      0.3
set route_threads       8
set route_iterations    10

# The margins were set for the full reroute, which moved the worst setup at
# SS from +0.6 to -23.1 ps and the worst hold at FF from +4 to -1.4 ps in the
# third pass. On the same routed database setup repair takes 98 resizes (73
# threshold swaps) to reach +25.1 ps, and hold repair then reaches +7.0 ps
# with 2,290 new buffers, though its RSZ-0032 line reports 42 (at 4 ps it
# reported 180 and left 675). In the first pass a 10 ps hold margin, without
# the setup margin, had inserted about 5,300 buffers.
set eco_setup_margin    25
set eco_hold_margin     7

# ------------------------------------------------------------------------------
# Timing at one corner
# ------------------------------------------------------------------------------
# As at the route stage: with REPORT_CORNER set, the ECO's database and SPEF
# are read with that corner alone.
source [file join [file dirname [info script]] report.tcl]

if {[info exists ::env(REPORT_CORNER)]} {
    report_one_corner eco $::env(REPORT_CORNER)
    exit
}

set eco_start [clock seconds]

# Hold buffers of an earlier ECO run leave the record
set record $build/reports/hold_passes.txt
if {![file exists $record]} { error "$record missing: the cts stage writes it" }
set handle [open $record]
set kept [lsearch -all -inline -not [split [string trim [read $handle]] \n] {eco_*}]
close $handle
set handle [open $record w]
if {[llength $kept]} { puts $handle [join $kept \n] }
close $handle

set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]
set spef_in $build/route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef_in
}

# As at the tree stage, scan enable and scan mode are free, so that shift
# paths are repaired with the functional ones.
unset_case_analysis [get_ports {scan_en scan_mode}]

# With both corners in one session the forwarded clocks mix their latencies,
# so the transmit outputs would be repaired against figures that no one-corner
# session shows. They are left out here and judged at one corner a session.
set transmit [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}]
set_false_path -to $transmit

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------
proc worst_slacks {} {
    set slacks {}
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        dict set slacks setup_$corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        dict set slacks hold_$corner  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    }
    return $slacks
}

# Worst slacks in func mode, and hold in shift mode, where the receive inputs
# count from the mean clock arrival with no minimum delay (repair.tcl). A load
# set after the SPEF is timed wrongly until the SPEF is read again.
proc eco_slacks {spef} {
    read_repair_constraints func
    set slacks [worst_slacks]
    read_repair_constraints shift
    dict for {key value} [worst_slacks] {
        if {[string match hold_* $key]} { dict set slacks shift_$key $value }
    }
    read_repair_constraints func
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    return $slacks
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# flow/eco_round.tcl repairs, places, routes the changed nets and extracts
# (build/eco.odb, build/eco.spef). It is sourced here at the top level, so
# its variables are the stage's own.
set round_lines {}
set fallbacks {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set before [eco_slacks $spef_in]
    puts "before ECO round $round: $before"
    set failing [dict filter $before script {key value} {expr {$value < 0}}]
    if {![dict size $failing]} {
        if {$round > 1} {
            puts "ECO round $round: nothing violates, not run"
            break
        }
        puts "nothing violates, database passed on unchanged"
        write_db $build/eco.odb
        file copy -force $build/route.spef $build/eco.spef
        set out [open $reports/eco_summary.txt w]
        dict for {key value} $before { puts $out [format "%-28s %.1f" ${key}_ps $value] }
        puts $out [format "%-28s %s" eco_cells_changed 0]
        close $out
        exit
    }
    source [file join [file dirname [info script]] eco_round.tcl]
    set spef_in $build/eco.spef
}
set eco_rounds_run [expr {$round - 1}]
puts "after ECO: [worst_slacks]"
unset_path_exceptions -to $transmit
read_sdc $sdc_file
report_stage eco

# Peak memory of the session, from the kernel's high-water mark
set peak_mb -
if {![catch {open /proc/self/status} status]} {
    regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> peak_kb
    close $status
    if {[info exists peak_kb]} { set peak_mb [expr {$peak_kb / 1024}] }
}

set out [open $reports/eco_summary.txt a]
puts $out [format "%-28s %s" eco_rounds $eco_rounds_run]
foreach line $round_lines { puts $out $line }
puts $out [format "%-28s %s" eco_stage_s [expr {[clock seconds] - $eco_start}]]
puts $out [format "%-28s %s" eco_peak_mb $peak_mb]
foreach note $fallbacks { puts $out "fallback: $note" }
close $out
