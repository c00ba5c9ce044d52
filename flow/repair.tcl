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
# Settings
# ------------------------------------------------------------------------------
set launch_slew     60.0
set lane_passes     4
set lane_tolerance  3.0
set trim_cell       BUFx2_ASAP7_75t_L
set trim_step       30.0
set delay_step      11.0
set forwarded_lead  7.0

# Scan shift makes every chain neighbour a hold path, and neighbours by place
# often sit on different leaves. With a 10 ps margin hold repair
# inserted 10,834 buffers and stopped at its buffer limit (RSZ-0060) with
# 8,512 endpoints found failing, most by a few ps. The tree stage's margin is
# 5 ps, and the buffer limit is raised to 40% of the cells.
set tree_hold_margin    5
set hold_buffer_percent 40

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Forwarded clock outputs
# ------------------------------------------------------------------------------
# Each data output leaves through the output buffer that placement gave it,
# while the forwarded clock left straight from its delay cells, so the data
# lagged its clock by about 20 ps at SS with a few bits up to 85 ps. The
# forwarded clock gets an output buffer of the data's cell, placed at its
# pin as the data's are. Trims ahead of it follow below.
proc insert_ahead {iterm master name} {
    global block
    set net   [$iterm getNet]
    set inst  [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_out]
    $inner setSigType [$net getSigType]
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    [$iterm getInst] setDoNotTouch $held
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
}

foreach module {a b} {
    set port  [$block findBTerm tx_fclk_$module]
    set data  [[[$block findBTerm tx_${module}_data\[0\]] getNet] getFirstOutput]
    set box   [[lindex [$port getBPins] 0] getBBox]
    set delay [[$port getNet] getFirstOutput]
    [$delay getInst] setDoNotTouch 0
    set inst  [odb::dbInst_create $block [[$data getInst] getMaster] tx_fclk_${module}_output]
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
    puts "tx_fclk_$module: output buffer [[$inst getMaster] getName] after [[$delay getInst] getName]"
}

# ------------------------------------------------------------------------------
# Transmit output paths
# ------------------------------------------------------------------------------
# Each transmit output is traced back from its port to its launch flop. The
# cell next to the flop on that path is the flop's data load. Buffers between
# the data load and the port's output buffer come from placement repair, and
# one on each valid output made it the latest output of its module, 20 ps
# behind the data at SS, so they are removed.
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
    if {[llength $path] < 2} { error "$name: no output buffer and data load after [$inst getName]" }
    dict set launch_loads [$inst getName] [list $inst [lindex $path end]]
    foreach between [lrange $path 1 end-1] {
        if {[string match BUF* [[$between getMaster] getName]]} { lappend path_buffers $between }
    }
}
puts "transmit outputs traced to [dict size $launch_loads] launch flops, [llength $path_buffers] buffers on their paths"

# remove_buffers strips every buffer of the design when a name does not
# match, so these are taken out one by one in the database.
foreach inst $path_buffers {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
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
repair_timing -hold -hold_margin $tree_hold_margin -max_buffer_percent $hold_buffer_percent
unset_path_exceptions -to $transmit
read_sdc $sdc_file
connect_supplies
detailed_placement

# ------------------------------------------------------------------------------
# Transmit lane and forwarded clock trims
# ------------------------------------------------------------------------------
# On the shared leaf the outputs at the ends of a module still came about
# 20 ps after those in its middle at SS, from the leaf's wire, the clock
# slew that it gives their flops and the place of each output's cells. As the
# receive lanes get matched delays, each output is sized towards the median
# of its module: its inverter among INVx2, INVx1 and INVxp67 and its output
# buffer between BUFx3 and BUFx2 give steps of about 5 ps at SS. An added
# buffer came to 25 to 30 ps with its wire and overshot. Arrivals are the
# late ones at SS, the slower corner in this session. The trims come after
# repair, because the legalization of its buffers moved the output cells and
# undid trims made before it.
proc late_arrival {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc output_arrivals {module} {
    global block
    set arrivals {}
    foreach port [get_ports [list tx_${module}_valid "tx_${module}_data\[*\]"]] {
        set inst [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
        dict set arrivals $inst [late_arrival [get_pins [string map {\\ {}} [$inst getName]]/Y]]
    }
    return $arrivals
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Delays at SS of each choice against the cells that synthesis and
# placement gave, from the kit's tables at the loads seen here: the launch
# flop in LVT or SLVT, the inverter after it and the output buffer. SLVT
# counts a ps more, so that it is taken only where it gains, and each cell
# changed a ps more, since every change moves its neighbours on
# legalization. Outputs within lane_tolerance of the median stay as they are.
set lane_knobs {
    flop     {_ASAP7_75t_L 0 _ASAP7_75t_SL -14}
    inverter {INVx2 -6 INVx1 0 INVxp67 5 INVxp33 18}
    buffer   {BUFx3 -5 BUFx2 0}
}

proc knob_choice {knob inst} {
    global lane_knobs
    set master [[$inst getMaster] getName]
    foreach choice [dict keys [dict get $lane_knobs $knob]] {
        if {$knob eq "flop" ? [string match *$choice $master] : [string match ${choice}_* $master]} {
            return $choice
        }
    }
    return ""
}

proc knob_delay {knob inst} {
    global lane_knobs
    set choice [knob_choice $knob $inst]
    expr {$choice eq "" ? "" : [dict get $lane_knobs $knob $choice]}
}

proc knob_master {knob inst choice} {
    global db
    set master [[$inst getMaster] getName]
    if {$knob eq "flop"} {
        regsub {_ASAP7_75t_[A-Z]+$} $master $choice name
    } else {
        regsub {^[A-Za-z0-9]+(_ASAP7_.*)$} $master "$choice\\1" name
    }
    $db findMaster $name
}

set inverters {}
dict for {name pair} $launch_loads {
    dict set inverters [lindex $pair 1] [lindex $pair 0]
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

set transmit_cells {}
foreach port [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}] {
    set output   [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
    set inverter [[[[$output findITerm A] getNet] getFirstOutput] getInst]
    lappend transmit_cells $output $inverter
    if {[dict exists $inverters $inverter]} { lappend transmit_cells [dict get $inverters $inverter] }
}

for {set pass 1} {$pass <= $lane_passes} {incr pass} {
    set resized_cells {}
    estimate_parasitics -placement
    foreach module {a b} {
        set arrivals [output_arrivals $module]
        set target   [median [dict values $arrivals]]
        set spread   [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
        set resized  0
        dict for {output arrival} $arrivals {
            set inverter [[[[$output findITerm A] getNet] getFirstOutput] getInst]
            if {![dict exists $inverters $inverter]} continue
            set cells [dict create flop [dict get $inverters $inverter] inverter $inverter buffer $output]
            set current 0
            dict for {knob inst} $cells {
                set delay [knob_delay $knob $inst]
                if {$delay eq ""} { set current ""; break }
                set current [expr {$current + $delay}]
            }
            if {$current eq "" || abs($arrival - $target) <= $lane_tolerance} continue
            set best ""
            dict for {flop flop_delay} [dict get $lane_knobs flop] {
                dict for {size size_delay} [dict get $lane_knobs inverter] {
                    dict for {buffer buffer_delay} [dict get $lane_knobs buffer] {
                        set delay [expr {$flop_delay + $size_delay + $buffer_delay}]
                        set moves [expr {($flop ne [knob_choice flop [dict get $cells flop]]) + ($size ne [knob_choice inverter $inverter]) + ($buffer ne [knob_choice buffer $output])}]
                        set error [expr {abs($arrival - $current + $delay - $target) + ($flop_delay < 0 ? 1 : 0) + $moves}]
                        if {$best eq "" || $error < $best} {
                            set best   $error
                            set choice [dict create flop $flop inverter $size buffer $buffer]
                        }
                    }
                }
            }
            set changed 0
            dict for {knob inst} $cells {
                set master [knob_master $knob $inst [dict get $choice $knob]]
                if {$master eq "NULL"} { error "no cell for [dict get $choice $knob] in place of [[$inst getMaster] getName]" }
                if {[$master getName] ne [[$inst getMaster] getName]} {
                    $inst swapMaster $master
                    lappend resized_cells $inst
                    set changed 1
                }
            }
            incr resized $changed
        }
        puts [format "tx_%s lane pass %d: outputs spread %.1f ps at SS, %d resized" $module $pass $spread $resized]
    }
    legalize_around $resized_cells
}

# Timing repair leaves the sized cells as they are.
foreach port [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}] {
    set output [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
    $output setDoNotTouch 1
    [[[[$output findITerm A] getNet] getFirstOutput] getInst] setDoNotTouch 1
}

# The forwarded clock is then brought to forwarded_lead after the latest
# output: a buffer ahead of its output buffer for each whole trim step, then
# its delay cells one size up (HB1xp67 to HB4xp67, about 11 ps a size at SS)
# for the rest.
set trim_master [$db findMaster $trim_cell]
foreach module {a b} {
    set output [$block findInst tx_fclk_${module}_output]
    set delays [lmap stage {1 2 3} {$block findInst u_port_${module}.u_fclk_delay.u_delay_$stage}]
    if {"NULL" in $delays} { error "forwarded clock delay cells of module $module not found" }
    set trims  0
    set sizes  0
    while 1 {
        estimate_parasitics -placement
        set latest [tcl::mathfunc::max {*}[dict values [output_arrivals $module]]]
        set clock  [get_property [get_pins tx_fclk_${module}_output/Y] arrival_max_rise]
        set error  [expr {$latest + $forwarded_lead - $clock}]
        if {$error < $delay_step / 2} break
        if {$error > $trim_step} {
            insert_ahead [$output findITerm A] $trim_master tx_fclk_${module}_trim_$trims
            incr trims
        } else {
            set grown 0
            foreach inst [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $delays] {
                if {[regexp {^HB([123])xp67(_ASAP7_.*)$} [[$inst getMaster] getName] -> size flavour]} {
                    $inst setDoNotTouch 0
                    $inst swapMaster [$db findMaster HB[expr {$size + 1}]xp67$flavour]
                    $inst setDoNotTouch 1
                    set grown 1
                    break
                }
            }
            if {!$grown} break
            incr sizes
        }
        legalize_around $delays
    }
    # A late clock by more than a quarter step gets the faster output buffer.
    if {$error < -$delay_step / 4} {
        regsub {^BUFx2_} [[$output getMaster] getName] BUFx3_ faster
        $output setDoNotTouch 0
        $output swapMaster [$db findMaster $faster]
        $output setDoNotTouch 1
        legalize_around {}
        estimate_parasitics -placement
        set latest [tcl::mathfunc::max {*}[dict values [output_arrivals $module]]]
        set clock  [get_property [get_pins tx_fclk_${module}_output/Y] arrival_max_rise]
    }
    puts [format "tx_fclk_%s: %.1f ps after the latest output at SS, %d trims, %d delay cell sizes up" \
              $module [expr {$clock - $latest}] $trims $sizes]
    if {$clock - $latest < $forwarded_lead - $delay_step} {
        puts "WARNING: tx_fclk_$module could not be brought within half a step of its lead"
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
