# ==============================================================================
# open.tcl     Common OpenROAD session setup for every stage
# ==============================================================================

set_thread_count $threads
source $platform/liberty_suppressions.tcl

# Slow and fast corners, each with both flavours and the macros' one view
proc read_timing_libraries {} {
    global macro_libs dont_use
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [concat [corner_libs $corner {L SL}] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        foreach lib [glob $::lib_dir/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_*.lib.gz] {
            read_liberty -corner $corner $lib
        }
    }
    foreach pattern $dont_use {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Database of the previous stage, with its libraries, constraints and wire RC
proc open_stage {stage {mode func}} {
    global build sdc_file platform signal_layers clock_layers
    read_db $build/$stage.odb
    read_timing_libraries
    set ::mode $mode
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Constraints of one mode for repair: scan enable and scan mode free, and the
# transmit outputs out of repair, since with both corners in one session the
# forwarded clocks mix their latencies (repair.tcl)
proc read_repair_constraints {mode} {
    global sdc_file
    set ::mode $mode
    read_sdc $sdc_file
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_false_path -to [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}]
}

# Global connection skips dont_touch cells (the forwarded clock delay), so
# their flag is lifted while supplies are joined.
proc connect_supplies {} {
    set held [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
    foreach inst $held { $inst setDoNotTouch 0 }
    global_connect
    foreach inst $held { $inst setDoNotTouch 1 }
}

# Hold repair, its buffers recorded by pass in reports/hold_passes.txt. The
# kit's HB cells give about twice the delay per area of BUFx2 at FF, and
# repair takes the buffer with the most delay per area that it may use, so
# they are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc hold_buffer_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    return $names
}

proc repair_hold {pass margin args} {
    global hold_cells build
    set before [hold_buffer_names]
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use [get_lib_cells $hold_cells]
    set added 0
    set handle [open $build/reports/hold_passes.txt a]
    foreach name [dict keys [hold_buffer_names]] {
        if {![dict exists $before $name]} {
            puts $handle "$pass $name"
            incr added
        }
    }
    close $handle
    puts "hold repair $pass: $added buffers"
}
