# ==============================================================================
# repair.tcl     Setup and hold repair on the built clock trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

# Port budgets count from the trees' mean arrival, so the constraints are read
# with the trees built.
set ::clock_tree_built 1
open_stage tree
set_wire_rc -clock -layer M5

# Scan enable and scan mode are left free, as at placement, so that hold
# repair sees the shift paths through the scan muxes as well. Held low, they
# hid 648 endpoints that failed hold in shift at FF by up to 17.4 ps.
unset_case_analysis [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------------------
# Scan chains in clock tree order
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set scan_order tree
source [file join [file dirname [info script]] stitch.tcl]
file delete $build/reports/hold_passes.txt

# A hop between subtrees, and each chain's last hop to its scan_out buffer,
# can be long, and placement's repair has run before them. Left alone, 25
# pins on chain nets were over the 320 ps slew limit at SS at sign-off.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set launch_slew         60.0
set lane_passes         2
set lane_reach          30.0
set lane_flops          {_ASAP7_75t_SL _ASAP7_75t_L}
set lane_inverters      {INVx3_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL INVxp67_ASAP7_75t_SL
                         INVx3_ASAP7_75t_L INVx2_ASAP7_75t_L INVx1_ASAP7_75t_L}
set forwarded_output    BUFx2_ASAP7_75t_L
set forwarded_cells     {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                         HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set forwarded_outputs   {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL}
set forwarded_passes    5
set forwarded_tolerance 1.0
set forwarded_lead      7.0

# The margin is about the 5th percentile of what the route takes from an
# endpoint's hold (doc/spec.rst section 12.3). The buffer limit is 40% of
# the cells, since in placement order the chains took more than the default.
set tree_hold_margin    5
set hold_buffer_percent 40

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Forwarded clock outputs
# ------------------------------------------------------------------------------
# The forwarded clock leaves through an output buffer placed at its pin, as
# every data output leaves through its inverter there.
foreach module {a b} {
    set port  [$block findBTerm tx_fclk_$module]
    set box   [[lindex [$port getBPins] 0] getBBox]
    set delay [[$port getNet] getFirstOutput]
    set data  [[[$block findBTerm tx_${module}_data\[0\]] getNet] getFirstOutput]
    [$delay getInst] setDoNotTouch 0
    set inst  [odb::dbInst_create $block [$db findMaster $forwarded_output] tx_fclk_${module}_output]
    set inner [odb::dbNet_create $block tx_fclk_${module}_output_in]
    $inner setSigType CLOCK
    [$inst findITerm Y] connect [$port getNet]
    $delay disconnect
    $delay connect $inner
    [$inst findITerm A] connect $inner
    [$delay getInst] setDoNotTouch 1
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[[$data getInst] getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    puts "tx_fclk_$module: output buffer $forwarded_output after [[$delay getInst] getName]"
}

# ------------------------------------------------------------------------------
# Transmit output paths
# ------------------------------------------------------------------------------
# Each transmit output is traced back from its port to its launch flop. The
# cell next to the flop is its data load, an inverter, since the kit's scan
# flops have QN alone. Every buffer after the inverter is removed, the port's
# output buffer too, and the inverter is placed where the output buffer
# stood, so that it drives the pin itself (sign-off counts an inverter as the
# port's buffer). Behind an output buffer the data path took about 135 ps at
# SS below the leaf, and its derates and rise to fall difference took 27 ps
# of the window.
set launch_loads {}
set path_buffers {}
foreach port [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}] {
    set name [get_full_name $port]
    set net  [[$block findBTerm $name] getNet]
    set path {}
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "$name: net [$net getName] on its output path has no driver" }
        set inst [$driver getInst]
        if {[regexp {^u_port_[ab]\.tx_launch_} [$inst getName]]} break
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} { error "$name: [$inst getName] on its output path has [llength $inputs] inputs" }
        lappend path $inst
        set net [[lindex $inputs 0] getNet]
    }
    if {![llength $path]} { error "$name: launch flop [$inst getName] drives the port with nothing between" }
    set data_load [lindex $path end]
    if {![string match INV* [[$data_load getMaster] getName]]} {
        error "$name: data load [$data_load getName] is [[$data_load getMaster] getName], not an inverter"
    }
    foreach between [lrange $path 0 end-1] {
        if {![string match BUF* [[$between getMaster] getName]]} {
            error "$name: [$between getName] ([[$between getMaster] getName]) between the data load and the port"
        }
    }
    if {[llength $path] > 1} {
        $data_load setLocation {*}[[lindex $path 0] getLocation]
    }
    dict set launch_loads [$inst getName] [list $inst $data_load]
    lappend path_buffers {*}[lrange $path 0 end-1]
}
puts "transmit outputs traced to [dict size $launch_loads] launch flops, [llength $path_buffers] buffers removed from their paths"

# Each buffer's output net is kept, since the first is the port's, and its
# input net goes. remove_buffers strips every buffer of the design when a
# name does not match, so these are taken out one by one in the database.
foreach inst $path_buffers {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm [$input getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $input
}

# The launch flops' QN also feeds the scan chain. A chain wire on QN made bit
# 52 of module B the slowest output, 98 ps from clock to QN at SS with
# 8.8 fF, and a wire repair buffer 16 um away on bit 5 of module A did the
# same after routing. Every load of QN except the data load moves behind a
# buffer beside the flop, so QN drives only its output path and that buffer.
set scan_master [$db findMaster [lindex $buffer_cell 0]]
set isolated 0
dict for {name pair} $launch_loads {
    lassign $pair inst data_load
    set qn [$inst findITerm QN]
    set others [lmap iterm [[$qn getNet] getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getInst] ne $data_load ? $iterm : [continue]}
    }]
    if {![llength $others]} continue
    set buffer_name [string map {. _ \\ {} [ _ ] _ $ _} $name]_scan
    set buffer [odb::dbInst_create $block $scan_master $buffer_name]
    set net    [odb::dbNet_create $block ${buffer_name}_out]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm [lindex $buffer_cell 1]] connect [$qn getNet]
    [$buffer findITerm [lindex $buffer_cell 2]] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr isolated
}
puts "launch flops with their other loads buffered: $isolated"

# Launch flops with an output slew over launch_slew at SS get the x2 cell.
estimate_parasitics -placement
set stronger 0
dict for {name pair} $launch_loads {
    set inst [lindex $pair 0]
    if {![regexp {^SDFHx1_(.*)$} [[$inst getMaster] getName] -> flavour]} continue
    if {[get_property [get_pins [string map {\\ {}} $name]/QN] slew_max] > $launch_slew} {
        $inst swapMaster [$db findMaster SDFHx2_$flavour]
        incr stronger
    }
}
puts "launch flops made x2: $stronger"

# ------------------------------------------------------------------------------
# Receive input buffers
# ------------------------------------------------------------------------------
# Shift mode times the receive inputs from one capture flop's clock with no
# minimum delay, and two capture flops share only the root of their tree.
# The path from the pin must then cover the hold time, the uncertainty and
# the derates on both branches, about 21 ps at FF, against 14 ps through a
# BUFx2. Each input's own port buffer becomes a hold cell about 12 ps slower
# at FF, in place of a second buffer on every input.
set receive_input_cell HB3xp67_ASAP7_75t_L
set swapped 0
foreach port [get_ports {rx_a_valid rx_a_data[*] rx_b_valid rx_b_data[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match input* [$inst getName]]} {
            $inst swapMaster [$db findMaster $receive_input_cell]
            incr swapped
        }
    }
}
puts "receive input buffers made $receive_input_cell: $swapped"

connect_supplies
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The transmit outputs are timed against a clock generated from their own
# clock tree, and with both corners in this session its latency mixes them,
# so their slack here is false in both directions: setup repair would size
# their paths for a fast clock, and hold repair would pad them against a
# slow one. They are left out of repair and judged at one corner a session.
set transmit [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}]
set_false_path -to $transmit
repair_timing -setup -skip_pin_swap -max_passes $repair_passes
repair_hold tree_func $tree_hold_margin -max_buffer_percent $hold_buffer_percent

# Shift mode times every input against its clock's mean arrival with no
# minimum delay, while func times the receive inputs at their pins, 300 ps
# after the forwarded clock, so shift has hold paths of its own.
read_repair_constraints shift
repair_hold tree_shift $tree_hold_margin -max_buffer_percent $hold_buffer_percent
read_repair_constraints func
unset_path_exceptions -to $transmit
read_sdc $sdc_file
connect_supplies
detailed_placement

# ------------------------------------------------------------------------------
# Transmit lane and forwarded clock trims
# ------------------------------------------------------------------------------
# The outputs of a module still spread by about 13 ps at SS, from the leaf's
# wire, the clock slew at each flop and the place of each output's cells.
# Each output chooses its launch flop's threshold and its inverter among
# lane_inverters. A master swap drops the estimated parasitics of the
# cell's nets, which made a swapped output look about 10 ps early, so each
# choice is timed on every output at once after a full estimate. Arrivals
# are the late ones at SS, the slower corner in this session, on both edges.
# The trims come after repair, because the legalization of its buffers moved
# the output cells and undid trims made before it.
proc output_edges {inst} {
    set pin [get_pins [string map {\\ {}} [$inst getName]]/Y]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

proc output_cells {module} {
    global block
    set cells {}
    foreach port [get_ports [list tx_${module}_valid "tx_${module}_data\[*\]"]] {
        set inverter [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
        set flop     [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
        lappend cells [list $inverter $flop]
    }
    return $cells
}

proc flop_master {flop flavour} {
    global db
    regsub {_ASAP7_75t_[A-Z]+$} [[$flop getMaster] getName] $flavour name
    $db findMaster $name
}

# Each legalization moved untouched output cells too, which undid earlier
# trims, so the transmit output cells that a pass leaves alone are locked.
proc legalize_around {changed} {
    global transmit_cells
    set locked {}
    foreach inst $transmit_cells {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    connect_supplies
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Choices of one module: the latest output is held to a bound, every output
# takes its latest choice within it, and the bound that leaves the narrowest
# band from the earliest edge to the latest wins, the earliest bound on a tie.
# Within that band each output then takes the choice with the least
# difference between its edges plus a tenth of its arrival, since the
# smaller inverters rise about 10 ps slower than they fall at the pin and
# every ps of path costs a tenth of a ps in derates. Each row holds an
# output's choices as {late early inverter flop}.
proc choose_lanes {rows} {
    global lane_reach
    set floor [tcl::mathfunc::max {*}[lmap row $rows {tcl::mathfunc::min {*}[lmap choice $row {lindex $choice 0}]}]]
    set best ""
    for {set bound $floor} {$bound <= $floor + $lane_reach} {set bound [expr {$bound + 0.5}]} {
        set latest   -1e9
        set earliest 1e9
        foreach row $rows {
            set pick ""
            foreach choice $row {
                if {[lindex $choice 0] > $bound} continue
                if {$pick eq "" || [lindex $choice 1] > [lindex $pick 1]} { set pick $choice }
            }
            set latest   [expr {max($latest, [lindex $pick 0])}]
            set earliest [expr {min($earliest, [lindex $pick 1])}]
        }
        set band [expr {$latest - $earliest}]
        if {$best eq "" || $band < [lindex $best 0] - 0.05} { set best [list $band $latest $earliest] }
    }
    lassign $best band latest earliest
    set picks {}
    foreach row $rows {
        set pick ""
        foreach choice $row {
            lassign $choice late early
            if {$late > $latest || $early < $earliest} continue
            set score [expr {$late - $early + 0.1 * $late}]
            if {$pick eq "" || $score < [lindex $pick 0]} { set pick [list $score {*}$choice] }
        }
        lappend picks [lrange $pick 1 end]
    }
    list $band $picks
}

set transmit_cells [concat {*}[output_cells a] {*}[output_cells b]]

for {set pass 1} {$pass <= $lane_passes} {incr pass} {
    set timed {}
    foreach flavour $lane_flops {
        foreach inverter_name $lane_inverters {
            set inverter_master [$db findMaster $inverter_name]
            if {$inverter_master eq "NULL"} { error "no cell $inverter_name" }
            foreach module {a b} {
                foreach pair [output_cells $module] {
                    lassign $pair inverter flop
                    set master [flop_master $flop $flavour]
                    if {$master eq "NULL"} continue
                    $inverter swapMaster $inverter_master
                    $flop swapMaster $master
                }
            }
            estimate_parasitics -placement
            foreach module {a b} {
                set index 0
                foreach pair [output_cells $module] {
                    lassign $pair inverter flop
                    set edges [output_edges $inverter]
                    dict lappend timed $module,$index [list [tcl::mathfunc::max {*}$edges] [tcl::mathfunc::min {*}$edges] \
                                                          $inverter_master [$flop getMaster]]
                    incr index
                }
            }
        }
    }
    set changed {}
    foreach module {a b} {
        set cells [output_cells $module]
        set rows  [lmap index [lsearch -all $cells *] {dict get $timed $module,$index}]
        lassign [choose_lanes $rows] band picks
        foreach pair $cells pick $picks {
            lassign $pair inverter flop
            $inverter swapMaster [lindex $pick 2]
            $flop swapMaster [lindex $pick 3]
            lappend changed $inverter $flop
        }
        set slow [llength [lsearch -all -not [lmap pick $picks {[lindex $pick 3] getName}] *_SL]]
        puts [format "tx_%s lane pass %d: outputs within %.1f ps at SS, %d launch flops in LVT" $module $pass $band $slow]
    }
    legalize_around $changed
}

# Later timing repair leaves the sized inverters as they are.
foreach cell $transmit_cells {
    if {[string match INV* [[$cell getMaster] getName]]} { $cell setDoNotTouch 1 }
}

# The forwarded clock is then brought to forwarded_lead after the latest
# output. Its three delay cells are chosen among forwarded_cells, from a fast
# buffer to the hold buffers, and its output buffer among forwarded_outputs.
# Each cell's delay is timed once for every choice, the combination nearest
# to the target is taken, and the error left after legalization is
# corrected in the passes that follow.
proc clock_cells {module} {
    global block
    set cells [lmap stage {1 2 3} {$block findInst u_port_${module}.u_fclk_delay.u_delay_$stage}]
    lappend cells [$block findInst tx_fclk_${module}_output]
    if {"NULL" in $cells} { error "forwarded clock cells of module $module not found" }
    return $cells
}

proc forwarded_error {module} {
    global forwarded_lead
    set latest [tcl::mathfunc::max {*}[lmap pair [output_cells $module] {tcl::mathfunc::max {*}[output_edges [lindex $pair 0]]}]]
    set clock  [get_property [get_pins tx_fclk_${module}_output/Y] arrival_max_rise]
    expr {$clock - $latest - $forwarded_lead}
}

proc cell_delay {inst} {
    set name [$inst getName]
    expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}
}

foreach module {a b} {
    foreach inst [clock_cells $module] { $inst setDoNotTouch 0 }
}
set cell_delays {}
set sweeps [concat [lmap name $forwarded_cells {list {*}[lrepeat 3 $name] $forwarded_output}] \
                   [lmap name $forwarded_outputs {list {*}[lrepeat 3 [lindex $forwarded_cells 0]] $name}]]
foreach names $sweeps {
    foreach name $names {
        if {[$db findMaster $name] eq "NULL"} { error "no cell $name" }
    }
    foreach module {a b} {
        foreach inst [clock_cells $module] name $names { $inst swapMaster [$db findMaster $name] }
    }
    estimate_parasitics -placement
    foreach module {a b} {
        foreach inst [clock_cells $module] stage {1 2 3 4} name $names {
            if {![dict exists $cell_delays $module,$stage,$name]} {
                dict set cell_delays $module,$stage,$name [cell_delay $inst]
            }
        }
    }
}

# Every changed cell counts a third of a ps, so that the passes settle
# rather than trade cells whose table delays differ by less.
for {set pass 1} {$pass <= $forwarded_passes} {incr pass} {
    estimate_parasitics -placement
    set changed {}
    foreach module {a b} {
        set error [forwarded_error $module]
        if {abs($error) <= $forwarded_tolerance} continue
        set cells   [clock_cells $module]
        set present [lmap inst $cells {[$inst getMaster] getName}]
        set current [tcl::mathop::+ {*}[lmap stage {1 2 3 4} name $present {dict get $cell_delays $module,$stage,$name}]]
        set wanted  [expr {$current - $error}]
        set best ""
        foreach first $forwarded_cells {
            foreach second $forwarded_cells {
                foreach third $forwarded_cells {
                    foreach output $forwarded_outputs {
                        set names [list $first $second $third $output]
                        set total [tcl::mathop::+ {*}[lmap stage {1 2 3 4} name $names {dict get $cell_delays $module,$stage,$name}]]
                        set moves [llength [lmap name $names old $present {expr {$name ne $old ? 1 : [continue]}}]]
                        set score [expr {abs($total - $wanted) + $moves / 3.0}]
                        if {$best eq "" || $score < [lindex $best 0] - 0.05} { set best [list $score {*}$names] }
                    }
                }
            }
        }
        foreach inst $cells name [lrange $best 1 end] {
            if {[[$inst getMaster] getName] ne $name} {
                $inst swapMaster [$db findMaster $name]
                lappend changed $inst
            }
        }
    }
    if {![llength $changed]} break
    legalize_around $changed
}

estimate_parasitics -placement
foreach module {a b} {
    set cells [clock_cells $module]
    foreach inst $cells { $inst setDoNotTouch 1 }
    set error [forwarded_error $module]
    puts [format "tx_fclk_%s: %.1f ps after the latest output at SS, cells %s" $module \
              [expr {$error + $forwarded_lead}] [lmap inst $cells {[$inst getMaster] getName}]]
    if {abs($error) > 5.0} {
        puts "WARNING: tx_fclk_$module is [format %.1f $error] ps from its lead"
    }
}

check_placement -verbose
write_db $build/cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
source [file join [file dirname [info script]] report.tcl]
report_stage cts
