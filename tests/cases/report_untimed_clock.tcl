# ==============================================================================
# report_untimed_clock.tcl     Stage report with clocks that have no path
# ==============================================================================

# Run in openroad with FLOW_BUILD set to a scratch folder and CASE_DB naming a
# stage database after the clock tree. The transmit outputs are first made
# false paths, as the ECO's mode loop leaves them, so that the forwarded
# clocks have no path. report_stage must then finish and show them as "-".
# With every path false it must fail. REPORT_SCRIPT replaces flow/report.tcl.
set flow [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow/setup.tcl
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
source $flow/open.tcl
source [expr {[info exists ::env(REPORT_SCRIPT)] ? $::env(REPORT_SCRIPT) : "$flow/report.tcl"}]

set ::clock_tree_built 1
read_db $::env(CASE_DB)
read_timing_libraries
set ::mode func
read_sdc $sdc_file
source $platform/setRC.tcl
set missed {}

# ------------------------------------------------------------------------------
# Forwarded clocks without paths
# ------------------------------------------------------------------------------
set_false_path -to [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}]
if {[catch {report_stage case_transmit_false} message]} {
    lappend missed "transmit outputs false: report_stage failed ($message)"
} else {
    set file [open $reports/case_transmit_false_timing.txt]
    set text [read $file]
    close $file
    foreach clock {tx_fclk_a tx_fclk_b} {
        foreach corner {ss ff} {
            if {![regexp -line "^$clock +$corner +- +- +- +-\$" $text]} {
                lappend missed "transmit outputs false: no row of - for $clock $corner"
            }
        }
    }
    if {![regexp -line {^no path found \(-\): .*tx_fclk_b ff hold} $text]} {
        lappend missed "transmit outputs false: clocks without paths not listed"
    }
}

# ------------------------------------------------------------------------------
# No path at all
# ------------------------------------------------------------------------------
set_false_path -from [all_clocks]
set_false_path -to [all_clocks]
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
if {![catch {report_stage case_all_false} message]} {
    lappend missed "every path false: report_stage finished"
} elseif {![string match "no clock has a path for *" $message]} {
    lappend missed "every path false: report_stage failed otherwise ($message)"
}

if {[llength $missed]} {
    puts "report_untimed_clock: [llength $missed] missed\n  [join $missed "\n  "]"
    exit 1
}
puts "report_untimed_clock: both cases as expected"
