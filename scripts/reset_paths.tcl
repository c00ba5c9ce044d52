# ==============================================================================
# reset_paths.tcl     Transmit reset paths through clear arcs, one corner
# ==============================================================================

# Run by mk/eco14.mk with the database, SPEF, corner and output folder in
# PATHS_DB, PATHS_SPEF, PATHS_CORNER and PATHS_OUT.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

set db_file [setting PATHS_DB]
set spef    [setting PATHS_SPEF]
set corner  [setting PATHS_CORNER]
set out     [file normalize [setting PATHS_OUT]]
if {$corner ni {ss ff}} { error "unknown corner $corner" }
foreach file [list $db_file $spef] {
    if {![file isfile $file]} { error "$file missing" }
}
file mkdir $out

set ::env(FLOW_BUILD) $out/flow
source $root/flow/setup.tcl
set threads 2
source $root/flow/open.tcl
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Database, one corner, func mode
# ------------------------------------------------------------------------------
read_db $db_file
define_corners $corner
set tag [dict get $corner_tag $corner]
foreach lib [concat [corner_libs $corner {L SL}] [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz] $macro_libs] {
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
set ::mode func
read_sdc $sdc_file
read_spef -corner $corner $spef

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# Each module's paths from the second stage of u_tx_rst to the launch
# register's D pins (valid, and data through its load enable), in one tx_clk
# cycle. OpenSTA leaves clear arcs out of its path search unless
# sta_preset_clear_arcs_enabled is set, as sign-off does, so each search is
# made without them and with them. Both must find a path that meets, and the
# same worst path, pin by pin, so that no path through a clear arc is left
# untimed. Their slacks can differ by a few tenths of a ps, since the clear
# arcs take part in the slew of a register's output.
proc worst {from to delay} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return none }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# The pins of the worst path, from its report
proc worst_pins {from to delay} {
    utl::teeStringBegin
    report_checks -from $from -to $to -path_delay $delay -format full -digits 1
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\(} $line -> pin]} { lappend pins $pin }
    }
    return [list $pins $text]
}

set report  $out/reset_paths_$corner.txt
set summary {}
set problems {}
set handle [open $report w]
foreach module {a b} {
    set from [get_pins -quiet u_port_$module.u_tx_rst.release_out*/CLK]
    set to   [get_pins -quiet [list u_port_$module.tx_launch_valid*/D u_port_$module.tx_launch_data*/D]]
    if {[llength $from] != 1} { error "module $module: [llength $from] clock pins of u_tx_rst.release_out" }
    if {[llength $to] != 161} { error "module $module: [llength $to] launch register D pins, expected 161" }

    foreach delay {max min} {
        set paths {}
        foreach arcs {0 1} {
            set ::sta_preset_clear_arcs_enabled $arcs
            set search [expr {$arcs ? "with clear arcs" : "without clear arcs"}]
            set slack [worst $from $to $delay]
            lappend summary [format "%-8s %-4s %-20s %s" $module $delay $search \
                                 [expr {$slack eq "none" ? "none" : [format %.1f $slack]}]]
            if {$slack eq "none"} {
                lappend problems "module $module: no $delay path $search"
                lappend paths {}
                continue
            }
            if {$slack < 0} { lappend problems "module $module: $delay slack [format %.1f $slack] ps $search" }
            lassign [worst_pins $from $to $delay] pins text
            if {![llength $pins]} { error "module $module: no pin read from the $delay report $search" }
            lappend paths $pins
            puts $handle "# module $module, $delay, $search"
            puts $handle $text
        }
        if {[llength [lindex $paths 0]] && [llength [lindex $paths 1]] && [lindex $paths 0] ne [lindex $paths 1]} {
            lappend problems "module $module: the worst $delay path with clear arcs is another path"
        }
    }
}
close $handle
set ::sta_preset_clear_arcs_enabled 0

set handle [open $out/summary_$corner.txt w]
puts $handle [format "%-8s %-4s %-20s %s" module path search "worst slack (ps)"]
foreach line $summary { puts $handle $line }
close $handle
foreach line $summary { puts $line }
if {[llength $problems]} {
    error "reset paths at $corner: [join $problems {; }]"
}
puts "reset paths at $corner: PASS"
