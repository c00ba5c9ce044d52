# ==============================================================================
# hold_slacks.tcl     Hold slack of every endpoint at FF
# ==============================================================================

# Run by mk/hold.mk with the database, SPEF (or none for the placement
# estimate) and output file in SLACK_DB, SLACK_SPEF and SLACK_OUT.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

set db_file  [setting SLACK_DB]
set spef     [setting SLACK_SPEF none]
set out_file [file normalize [setting SLACK_OUT]]
foreach file [lsearch -all -inline -not [list $db_file $spef] none] {
    if {![file isfile $file]} { error "$file missing" }
}
file mkdir [file dirname $out_file]
file delete $out_file

set ::env(FLOW_BUILD) [file dirname $out_file]/flow
source $root/flow/setup.tcl
set threads 4
source $root/flow/open.tcl
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Database, FF alone
# ------------------------------------------------------------------------------
read_db $db_file
define_corners ff
foreach lib [concat [corner_libs ff {L SL}] [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz] $macro_libs] {
    read_liberty -corner ff $lib
}
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Endpoints in func and shift
# ------------------------------------------------------------------------------
# Sign-off's view: each mode's own case analysis on scan enable and scan mode
set slacks {}
foreach mode {func shift} {
    set ::mode $mode
    read_sdc $sdc_file
    if {$spef eq "none"} {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        read_spef -corner ff $spef
    }
    set pins [concat [all_registers -data_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeregfile*" *] -filter "direction == input"]]
    if {![llength $pins]} { error "no endpoints found" }
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || abs($slack) > 1e6} continue
        set name [get_full_name $pin]
        set value $slack
        if {![dict exists $slacks $name] || $value < [dict get $slacks $name]} { dict set slacks $name $value }
    }
    puts "$mode: [llength $pins] pins"
}
if {![dict size $slacks]} { error "no timed endpoint" }

set handle [open $out_file w]
puts $handle "# hold slack (ps) at FF, worst of func and shift: $db_file, parasitics $spef"
dict for {name value} $slacks { puts $handle [format "%s %.2f" $name $value] }
close $handle
puts "endpoints timed: [dict size $slacks]"
