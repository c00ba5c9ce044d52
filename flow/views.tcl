# ==============================================================================
# views.tcl     Hand-off views of the final database and their checks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] views_lib.tcl]

set view     [view_setting VIEW]
set threads  [view_setting VIEWS_THREADS 2]
set final_db [view_setting VIEWS_DB $build/final.odb]
set views    $build/views
set work     $build/views_work
file mkdir $views $work

set_thread_count $threads
source $platform/liberty_suppressions.tcl

set corners  [view_setting VIEWS_CORNERS "ss tt ff"]
if {$view ni {lef lef-check netlist netlist-check spef spef-check sdc sdc-check lib lib-check ports lib-compare}} {
    error "views: unknown view $view"
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
# The bloat option covers the whole bounding box, notch included, so the
# detailed abstract is written and the covers are drawn from it.
if {$view eq "lef"} {
    read_db $final_db
    write_abstract_lef $work/${design}_detail.lef
    set layers [rewrite_lef $work/${design}_detail.lef $views/$design.lef [ord::get_db_block] $design]
    puts "LEF covers [join $layers]"
}

if {$view eq "lef-check"} {
    read_db $final_db
    set lef [view_setting VIEW_FILE $views/$design.lef]
    lassign [check_lef $lef [ord::get_db_block] $design $work] layers pin_map
    set handle [open $reports/views_lef_pins.txt w]
    puts $handle [format "%-8s %-6s %6s" edge layer pins]
    foreach key [lsort [dict keys $pin_map]] {
        puts $handle [format "%-8s %-6s %6d" {*}$key [dict get $pin_map $key]]
    }
    close $handle
    puts [exec cat $reports/views_lef_pins.txt]
    puts "LEF $lef: L outline, M9 supplies, signal pins on their edges, notch free on [join $layers]"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# The logic netlist leaves out taps, fill and decaps. The netlist with supply
# connections keeps every instance, as the layout holds them.
if {$view eq "netlist"} {
    read_db $final_db
    write_verilog -remove_cells [physical_only_masters [ord::get_db_block]] $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v
}

if {$view eq "netlist-check"} {
    read_db $final_db
    set block    [ord::get_db_block]
    set netlist  [view_setting VIEW_FILE $views/$design.v]
    set physical [physical_only_masters $block]
    set expected [llength [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $physical ? [continue] : $inst}
    }]]

    set script [open $work/netlist_check.ys w]
    foreach lib [corner_files ss] {
        puts $script "read_liberty -lib $lib"
    }
    puts $script "read_verilog $netlist"
    puts $script "hierarchy -check -top $design"
    puts $script "tee -q -o $work/netlist_stat.json stat -json"
    close $script
    exec yosys -q -s $work/netlist_check.ys 2>@1

    set handle [open $work/netlist_stat.json]
    set stat [read $handle]
    close $handle
    if {![regexp {"num_cells":\s*(\d+)} $stat -> cells]} {
        error "views: no cell count in the netlist statistics"
    }
    if {$cells != $expected} {
        error "views: $netlist holds $cells cells, the database $expected without [join $physical {, }]"
    }
    puts "netlist $netlist: $cells cells, without [join $physical {, }]"

    set power [view_setting VIEW_POWER_FILE $views/${design}_power.v]
    lassign [check_power_netlist $power $block] instances supplied
    puts "netlist $power: $instances instances, $supplied with VDD and VSS"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The one extraction rules file of the kit has a single corner, so one SPEF
# serves every timing corner.
if {$view eq "spef"} {
    read_db $final_db
    set block [ord::get_db_block]
    read_corner_libraries ss
    check_linked $block
    set spef $views/$design.spef
    switch [view_setting VIEWS_PARASITICS extract] {
        placement {
            # A trial without routing. Clock wires follow M5, as in the
            # clock tree stage.
            source $platform/setRC.tcl
            set_wire_rc -clock -layer M5
            estimate_parasitics -placement -spef_file $spef
        }
        extract {
            set open {}
            foreach net [$block getNets] {
                if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open [$net getName] }
            }
            if {[llength $open]} {
                error "views: [llength $open] nets have no wires, first [lindex $open 0]: the database is not routed"
            }
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $spef
        }
        default {
            error "views: VIEWS_PARASITICS must be extract or placement"
        }
    }
}

# The check runs in a session of its own, since estimated parasitics would
# cover for nets that the SPEF misses.
if {$view eq "spef-check"} {
    read_db $final_db
    read_corner_libraries ss
    set spef [view_setting VIEW_FILE $views/$design.spef]
    read_spef $spef
    set unloaded [check_annotation]
    puts "SPEF $spef: every loaded driver annotated, $unloaded drivers without load"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Each mode is evaluated once, with the tree built and the final parasitics,
# and written flat. The flat file needs neither the sign-off port budget
# procedures nor the mode variable. Its port budgets name the register nearest
# the tree's mean arrival as the reference pin.
if {$view eq "sdc"} {
    source [file join [file dirname [info script]] open.tcl]
    set mode [view_setting VIEW_MODE]
    read_db $final_db
    read_timing_libraries
    check_linked [ord::get_db_block]
    foreach corner {ss ff} {
        read_spef -corner $corner $views/$design.spef
    }
    set ::mode $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    write_figures [timing_figures {ss ff}] $reports/views_sdc_$mode.txt

    # Times are held in single precision, and four decimals would print the
    # 941 ps period as 940.9999.
    write_sdc -no_timestamp -digits 3 $views/${design}_$mode.sdc
}

# The flat file read alone must give the same slack as the source.
if {$view eq "sdc-check"} {
    source [file join [file dirname [info script]] open.tcl]
    set mode [view_setting VIEW_MODE]
    set sdc  [view_setting VIEW_FILE $views/${design}_$mode.sdc]
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*(source|proc|namespace)\M.*$} $text line]} {
        error "views: $sdc is not flat: $line"
    }
    set held [expr {$mode eq "shift" ? 1 : 0}]
    foreach port {scan_en scan_mode} {
        if {![regexp -line "^set_case_analysis $held \\\[get_ports \\{$port\\}\\\]$" $text]} {
            error "views: $sdc does not hold $port at $held"
        }
    }

    read_db $final_db
    read_timing_libraries
    foreach corner {ss ff} {
        read_spef -corner $corner $views/$design.spef
    }
    read_sdc $sdc
    set source [read_figures $reports/views_sdc_$mode.txt]
    set flat   [timing_figures {ss ff}]
    if {[lsort [dict keys $source]] ne [lsort [dict keys $flat]]} {
        error "views: $sdc times other clocks than the source"
    }
    set differ {}
    dict for {name value} $source {
        set other [dict get $flat $name]
        if {[string is double -strict $value] && [string is double -strict $other]} {
            if {abs($value - $other) > 0.01} { lappend differ "$name $value/$other" }
        } elseif {$value ne $other} {
            lappend differ "$name $value/$other"
        }
    }
    if {[llength $differ]} {
        error "views: $sdc differs from the source in [llength $differ] figures: [lrange $differ 0 4]"
    }
    puts "SDC $sdc: [dict size $flat] figures as the source"
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# Each corner is modelled in a session holding only its own Liberty. With
# several corners loaded, the fast model takes the slow clock-to-output.
# The model writer adds the port driving cell to every arc (the clock pin's
# share, 36 ps on core_clk at SS) and the SDC's output load to every load of
# its tables (11 ps at SS), so both commands are skipped while the
# constraints are read.
if {$view eq "lib"} {
    set corner [view_setting VIEW_CORNER]
    read_db $final_db
    set block [ord::get_db_block]
    read_corner_libraries $corner
    check_linked $block
    read_spef $views/$design.spef
    set ::mode func
    set ::clock_tree_built 1
    read_sdc_without $sdc_file {set_driving_cell set_load}

    write_timing_model -library_name ${design}_$corner -cell_name $design $work/${design}_$corner.model.lib
    finish_liberty $work/${design}_$corner.model.lib $views/${design}_$corner.lib $block $corner
}

# Every corner must parse in OpenSTA and Yosys, list every port, time every
# data port, carry its basis in the header and the forwarded clocks as arcs
# from tx_clk, and the transmit launch must slow from FF to TT to SS.
if {$view eq "lib-check"} {
    read_db $final_db
    set block  [ord::get_db_block]
    set files  [view_setting VIEW_FILE [lmap corner $corners {string cat $views/${design}_ $corner .lib}]]
    set ports  [lsort [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]]
    set launch tx_a_data\[0\]
    set result {}
    foreach corner $corners file $files {
        read_liberty $file
        exec yosys -q -p "read_liberty -lib $file" 2>@1
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach supply {VDD VSS} {
            if {[string first "pg_pin ($supply)" $text] < 0} {
                error "views: $file has no pg_pin $supply"
            }
        }
        if {![regexp {\n  nom_voltage\s+: ([0-9.]+);} $text -> voltage]} {
            error "views: $file has no nominal voltage"
        }
        if {![regexp {\n  comment\s+: "[^"]*typical-only[^"]*estimate[^"]*";} $text]} {
            error "views: the header of $file does not mark the register file figures as estimates"
        }

        set arcs [liberty_arcs $file]
        if {[lsort [dict keys $arcs]] ne $ports} {
            error "views: the pins of $file differ from the block's ports"
        }
        # Clocks are only related pins. The scan controls are held by the mode
        # and scan data is not timed in the functional model.
        set clocks [lsort -unique [concat {*}[lmap {pin list} $arcs {lmap arc $list {lindex $arc 0}}]]]
        set untimed {}
        dict for {pin list} $arcs {
            if {[llength $list] || $pin in $clocks || $pin in {scan_en scan_mode} || [string match {scan_in\[*} $pin]} continue
            lappend untimed $pin
        }
        if {[llength $untimed]} {
            error "views: $file has no arc on [llength $untimed] ports, first [lindex $untimed 0]"
        }
        foreach port {tx_fclk_a tx_fclk_b} {
            if {[lsort -unique [lmap arc [dict get $arcs $port] {lrange $arc 0 1}]] ne {{tx_clk combinational}}} {
                error "views: $port in $file is not one combinational arc from tx_clk: [dict get $arcs $port]"
            }
        }
        set delay [lsearch -inline -exact -index 0 [lsearch -all -inline -exact -index 1 [dict get $arcs $launch] rising_edge] tx_clk]
        if {$delay eq ""} {
            error "views: $file has no tx_clk arc to $launch"
        }
        dict set result $corner [list $voltage [lindex $delay 2] [llength [concat {*}[dict values $arcs]]]]
    }

    foreach slow [lrange $corners 0 end-1] fast [lrange $corners 1 end] {
        lassign [dict get $result $slow] slow_voltage slow_delay
        lassign [dict get $result $fast] fast_voltage fast_delay
        if {$slow_voltage >= $fast_voltage || $slow_delay < 1.05 * $fast_delay} {
            error "views: [string toupper $slow] and [string toupper $fast] models are not of their own corners:\
                   $slow_voltage V $slow_delay ps, $fast_voltage V $fast_delay ps"
        }
    }
    set handle [open $reports/views_lib_check.txt w]
    puts $handle [format "%-8s %8s %12s %8s" corner voltage tx_clk_to_q arcs]
    foreach corner $corners {
        puts $handle [format "%-8s %8s %12s %8s" $corner {*}[dict get $result $corner]]
    }
    close $handle
    puts [exec cat $reports/views_lib_check.txt]
}

# ------------------------------------------------------------------------------
# Liberty against the block's own timing
# ------------------------------------------------------------------------------
# A sample of each interface's ports is timed in two sessions a corner: as
# signed off, and in the model's terms, without driving cell, clock
# uncertainty and derates. The model must match the second within 2 ps.
set sample_ports {
    rx_a_data[0] rx_a_data[104] rx_a_valid rx_b_data[12] rx_b_valid
    tx_a_data[0] tx_a_data[5] tx_a_valid tx_b_data[12] tx_b_valid tx_fclk_a tx_fclk_b
    mesh_in_valid mesh_in_data[0] mesh_in_addr[45] mesh_out_ready mesh_in_ready mesh_out_valid mesh_out_data[511]
    ring_in_valid ring_in_data[0] ring_out_valid ring_out_data[15]
}
set compare_limit 2.0

# Output load of the SDC's set_load, at which the model's tables are read
set port_load 4.0

if {$view eq "ports"} {
    set corner     [view_setting VIEW_CORNER]
    set conditions [view_setting VIEW_CONDITIONS]
    read_db $final_db
    read_corner_libraries $corner
    check_linked [ord::get_db_block]
    set ::mode func
    set ::clock_tree_built 1
    switch $conditions {
        signoff {
            read_sdc $sdc_file
        }
        model {
            read_sdc_without $sdc_file set_driving_cell
            unset_timing_derate
            set_clock_uncertainty 0 [all_clocks]
        }
        default {
            error "views: VIEW_CONDITIONS must be signoff or model"
        }
    }
    read_spef $views/$design.spef
    write_port_figures [port_figures $sample_ports] $reports/views_ports_${corner}_$conditions.txt
}

if {$view eq "lib-compare"} {
    set files  [view_setting VIEW_FILE [lmap corner $corners {string cat $views/${design}_ $corner .lib}]]
    set report [view_setting VIEW_REPORT $reports/views_lib_compare.txt]
    set handle [open $report w]
    puts $handle [format "%-6s %-18s %-12s %-10s %9s %9s %7s %9s %7s" \
                      corner port arc clock liberty model diff signoff diff]
    set failed {}
    foreach corner $corners file $files {
        set tables  [liberty_tables $file]
        set model   [read_port_figures $reports/views_ports_${corner}_model.txt]
        set signoff [read_port_figures $reports/views_ports_${corner}_signoff.txt]
        dict for {port arcs} $model {
            dict for {arc figure} $arcs {
                lassign $figure clock timed
                lassign [liberty_figure $tables $port $arc $port_load] related value
                set signed [lindex [dict get $signoff $port $arc] 1]
                puts $handle [format "%-6s %-18s %-12s %-10s %9.2f %9.2f %7.2f %9.2f %7.2f" \
                                  $corner $port $arc $clock $value $timed [expr {$value - $timed}] \
                                  $signed [expr {$value - $signed}]]
                if {$related ne $clock || abs($value - $timed) > $compare_limit} {
                    lappend failed "$corner $port $arc: $related [format %.2f $value] against $clock [format %.2f $timed]"
                }
            }
        }
    }
    close $handle
    puts [exec cat $report]
    if {[llength $failed]} {
        error "views: the Liberty differs from the block's timing by more than $compare_limit ps on\
               [llength $failed] arcs, first [lindex $failed 0]"
    }
}
