# ==============================================================================
# clock.tcl     Planned clock trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage place

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set clock_buffer    BUFx12_ASAP7_75t_L
set core_root       BUFx12_ASAP7_75t_SL
set core_buffers    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set tree_options    {}
set branch_buffer   BUFx16f_ASAP7_75t_L
set leaf_sinks      24
set launch_leaf     BUFx16f_ASAP7_75t_SL
set launch_sinks    24
set receive_gate    ICGx5_ASAP7_75t_SL
set gate_leaf_sinks 20
set gate_fanout     8
set gate_leaf       BUFx16f_ASAP7_75t_SL
set tree_fanout     6
set capture_fanout  3
set capture_pads    1
set macro_lead      20.0
set branch_delay    65.0
set tap_cost        1.0
set pad_delay       20.0
set pad_passes      8
set channel_gap     12.0

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set buffer  [$db findMaster $clock_buffer]

# The kit estimates clock wires at 51 ohm/um, while the trees are routed on M5
# and above at about 19, so the estimate follows M5.
set_wire_rc -clock -layer M5

# The forwarded clock delay is dont_touch, and its input moves to a leaf of the
# transmit tree, so the flag is lifted while the trees are built.
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held { $inst setDoNotTouch 0 }

# ------------------------------------------------------------------------------
# Tree building procedures
# ------------------------------------------------------------------------------
proc sink_inputs {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Recursive bisection along the longer side, so every cluster is compact and
# holds at most limit sinks. Each sink is {iterm x y}.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$x_span >= $y_span ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half   [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_sinks [lrange $sorted $half end] $limit]
}

# Moves the sinks onto leaf buffers, one per cluster, placed at the cluster's
# centre. The buffer inputs are left open and returned.
proc hang_sinks {iterms limit name {master ""}} {
    global block buffer
    if {$master eq ""} { set master $buffer }
    set sinks [lmap iterm $iterms {concat [list $iterm] [iterm_xy $iterm]}]
    set inputs {}
    set index 0
    foreach cluster [split_sinks $sinks $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
        set inst [odb::dbInst_create $block $master ${name}_$index]
        set net  [odb::dbNet_create $block ${name}_${index}_clock]
        $net setSigType CLOCK
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend inputs [$inst findITerm A]
        incr index
    }
    return $inputs
}

# A root buffer beside the clock pin takes every top load, so the pin's
# driver sees one input.
proc add_root {net tops name} {
    global block buffer
    set inst [odb::dbInst_create $block $buffer $name]
    set out  [odb::dbNet_create $block ${name}_clock]
    $out setSigType CLOCK
    foreach iterm $tops { $iterm connect $out }
    [$inst findITerm Y] connect $out
    [$inst findITerm A] connect $net
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$buffer getWidth] / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [$buffer getHeight]), [$core yMax] - 2 * [$buffer getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc instance_of {iterm} {
    [$iterm getInst] getName
}

# Leaves, then upper levels of at most fanout loads, until the top level
# fits under one driver. Returns the top-level inputs, left open.
proc hang_tree {iterms name leaf_limit fanout {leaf_master ""}} {
    set tops [hang_sinks $iterms $leaf_limit ${name}_leaf $leaf_master]
    set level 1
    while {[llength $tops] > $fanout} {
        set tops [hang_sinks $tops $fanout ${name}_level_$level]
        incr level
    }
    return $tops
}

# Nets driven by buffers below a clock net, level by level
proc buffered_nets {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach upper $frontier {
            foreach iterm [sink_inputs $upper] {
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        lappend found {*}$next
        set frontier $next
    }
    return $found
}

# Buffered nets below a clock net, each with its driver's arrival and place
proc tree_taps {net} {
    set taps {}
    foreach lower [buffered_nets $net] {
        set out [$lower getFirstOutput]
        set driver [[$out getInst] getName]
        dict set taps $lower [list [get_property [get_pins $driver/Y] arrival_max_rise] {*}[iterm_xy $out]]
    }
    return $taps
}

# The tap nearest to the input, with each ps of arrival after the latest
# allowed counted as a micron, and taps later than that by a pad or more
# left out
proc best_tap {taps iterm latest} {
    global tap_cost dbu pad_delay
    lassign [iterm_xy $iterm] x y
    set best ""
    dict for {net figures} $taps {
        lassign $figures arrival tap_x tap_y
        if {$arrival > $latest + $pad_delay} continue
        set score [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) + $tap_cost * abs($latest - $arrival)}]
        if {$best eq "" || $score < $best} {
            set best  $score
            set found $net
        }
    }
    return $found
}

# Pad buffers go between an input and its net, next to the input.
proc pad_input {iterm count name} {
    global block buffer
    lassign [iterm_xy $iterm] x y
    for {set index 0} {$index < $count} {incr index} {
        set net  [$iterm getNet]
        set inst [odb::dbInst_create $block $buffer ${name}_$index]
        set out  [odb::dbNet_create $block ${name}_${index}_clock]
        $out setSigType CLOCK
        $iterm disconnect
        $iterm connect $out
        [$inst findITerm Y] connect $out
        [$inst findITerm A] connect $net
        $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

proc register_pins {clock} {
    lmap pin [all_registers -clock $clock -clock_pins] {
        expr {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
    }
}

proc pin_mean {pins} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ------------------------------------------------------------------------------
# Receive clocks
# ------------------------------------------------------------------------------
# Each module's tree is local. The FIFO storage hangs on its clock gates,
# which sit on a buffer of their own at the pin. Each gate is an SLVT ICGx5
# and drives SLVT BUFx16f leaves of 20 flops directly. Leaves of 40 behind
# an LVT gate came to 211 ps against 120 ps at the capture flops after
# routing (skew 91.1 ps), and one of them to a clock pin slew of 82 ps at TT
# against the 60 ps that sign-off allows on this kit (runs/route_fourth.rst).
# The capture, pointer and reset flops hang below a root buffer beside it on
# a three-level tree, with one pad buffer at its top, which puts them within
# 45 ps of the storage flops on global-route parasitics.
set open_tops   {}
set open_gates  {}
set gate_master [$db findMaster $receive_gate]
foreach module {a b} {
    set net     [[$block findBTerm rx_fclk_$module] getNet]
    set capture [lmap inst [[$block findRegion port_rx_$module] getRegionInsts] {$inst getName}]
    set first   {}
    set gates   {}
    set rest    {}
    foreach iterm [sink_inputs $net] {
        set master [[$iterm getInst] getMaster]
        if {[lsearch -exact $capture [instance_of $iterm]] >= 0} {
            lappend first $iterm
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates $iterm
        } else {
            lappend rest $iterm
        }
    }
    set tops [hang_tree [concat $first $rest] rx_fclk_${module}_capture $leaf_sinks $capture_fanout]
    foreach gate $gates {
        set gated [[[$gate getInst] findITerm GCLK] getNet]
        [$gate getInst] swapMaster $gate_master
        foreach iterm [hang_tree [sink_inputs $gated] [instance_of $gate]_clock $gate_leaf_sinks $gate_fanout \
                           [$db findMaster $gate_leaf]] {
            $iterm connect $gated
        }
        $gate disconnect
    }
    puts [format "rx_fclk_%s: %d capture flops, %d gates, %d other sinks, %d loads on the root" \
              $module [llength $first] [llength $gates] [llength $rest] [llength $tops]]
    dict set open_tops $net $tops
    dict set capture_tops $module $tops
    dict set open_gates $net $gates
}

# ------------------------------------------------------------------------------
# Transmit clock
# ------------------------------------------------------------------------------
# Each module's launch flops and its forwarded clock delay hang on leaves of
# about 20 sinks below a module buffer of their own, so that data and
# forwarded clock share the path down to that buffer. A leaf between them
# takes its delay's derates from each side of the transmit window, with the
# clock pins' capacitance range on top: about 6 ps a leaf at SS for two
# BUFx24 leaves of 81 sinks, about 4 ps for eight SLVT BUFx16f leaves of 20.
# One leaf for all 162 sinks would share the most, but its clock pin slew
# reached 69 ps at TT, where sign-off allows 60 ps, and the kit has no
# stronger buffer. The leaves are bisected by place, so launch_sinks 24
# gives eight of them. The other transmit flops get ordinary leaves.
set net     [[$block findBTerm tx_clk] getNet]
set launch  {}
set flops   {}
foreach iterm [sink_inputs $net] {
    set name [instance_of $iterm]
    if {[regexp {^u_port_([ab])\.(tx_launch_|u_fclk_delay\.)} $name -> module]} {
        dict lappend launch $module $iterm
    } else {
        lappend flops $iterm
    }
}
set tx_tops [hang_sinks $flops $leaf_sinks tx_clk_leaf]
set delays 0
foreach module {a b} {
    set sinks [dict get $launch $module]
    incr delays [llength [lsearch -all -regexp [lmap iterm $sinks {instance_of $iterm}] {u_fclk_delay}]]
    set leaves [hang_sinks $sinks $launch_sinks tx_clk_launch_$module [$db findMaster $launch_leaf]]
    lappend tx_tops {*}[hang_sinks $leaves [llength $leaves] tx_clk_module_$module]
}
if {$delays != 2} { error "found $delays forwarded clock delays on tx_clk, expected 2" }
dict set open_tops $net $tx_tops
puts [format "tx_clk: %d flops on %d leaves, launch leaves with %d and %d sinks" [llength $flops] \
          [expr {[llength $tx_tops] - 2}] [llength [dict get $launch a]] [llength [dict get $launch b]]]

# ------------------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------------------
# The macros are taken off core_clk before the tree is built, so the tree
# builder balances registers and clock gates only. They return on an early
# branch below.
set core_net   [[$block findBTerm core_clk] getNet]
set macro_pins {}
foreach iterm [sink_inputs $core_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "core_clk: [llength $macro_pins] register file clock pins set aside"

# ------------------------------------------------------------------------------
# Core and ring trees
# ------------------------------------------------------------------------------
# The core tree is built in SLVT: in LVT its mean insertion came to 326 ps
# and its latest sink to 379 ps at SS, against the 350 ps limit. Dummy loads
# are left out, since the tree builder finds no layout for the SLVT inverter
# that it picks for them (CTS-0118).
set slvt [get_lib_cells $slvt_cells]
set_dont_use $slvt
unset_dont_use [get_lib_cells [concat $core_root $core_buffers]]
clock_tree_synthesis -root_buf $core_root -buf_list $core_buffers -sink_clustering_enable \
    -dont_use_dummy_load {*}$tree_options
unset_dont_use $slvt

# The tree builder leaves a few registers on an upper level of a gated tree,
# one buffer ahead of their neighbours. After routing one such register
# (u_banks.u_bank_6.read_data[57]) was clocked at 221 ps at SS, while every
# other register came at 240 ps or later, and alone it set the skew. Each
# register found on a net that also drives buffers moves to the nearest leaf
# net below that net, so it keeps its clock gate.
proc leaf_nets {net} {
    lmap lower [buffered_nets $net] {
        set buffered [lmap load [sink_inputs $lower] {expr {[string match BUF* [[[$load getInst] getMaster] getName]] ? $load : [continue]}}]
        expr {[llength $buffered] ? [continue] : $lower}
    }
}

set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [sink_inputs $net]
    set buffered [lmap iterm $loads {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    if {![llength $buffered]} continue
    set registers [lmap iterm $loads {expr {[$iterm getMTerm] eq [[[$iterm getInst] getMaster] findMTerm CLK]
                                            && ![string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    if {![llength $registers]} continue
    set leaves [leaf_nets $net]
    foreach iterm $registers {
        lassign [iterm_xy $iterm] x y
        set best ""
        foreach leaf $leaves {
            lassign [iterm_xy [$leaf getFirstOutput]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best   $distance
                set target $leaf
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $target
        puts [format "register %s moved from %s to leaf %s, %.1f um away" [instance_of $iterm] [$net getName] \
                  [$target getName] [expr {$best / double($dbu)}]]
        incr moved
    }
}
puts "registers moved to a leaf: $moved"

dict for {net tops} $open_tops {
    add_root $net $tops [$net getName]_root
}
dict for {net gates} $open_gates {
    add_root $net $gates [$net getName]_gates
}
dict for {module tops} $capture_tops {
    foreach iterm $tops {
        pad_input $iterm $capture_pads [instance_of $iterm]_pad
    }
}

connect_supplies
detailed_placement

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Early macro branch
# ------------------------------------------------------------------------------
# Macro clock pins are driven about macro_lead ahead of the registers' mean,
# which covers part of the register files' hold. At 30 ps the macros were the
# earliest sinks and set the routed core skew at 84.4 ps
# (runs/route_fourth.rst), so the lead is 20 ps and hold repair pads the macro
# inputs for the rest. The two macros that face one channel share a branch
# buffer there, fed from a nearby net of the core_clk tree, so the branch
# splits next to its macro row and its uncommon path stays short. The tap is
# chosen to arrive early, and pad buffers then bring each branch to its
# target. Passes that moved taps and added pads by an assumed pad delay
# swung between 22 and 57 ps of error (runs/release_1_2.rst section 11), so
# the passes below keep each tap once chosen and add or remove pads.
set target [expr {[pin_mean [register_pins core_clk]] - $macro_lead}]
set taps   [tree_taps $core_net]
puts [format "core_clk register mean %.1f ps, macro target %.1f ps, %d taps" [expr {$target + $macro_lead}] $target [dict size $taps]]

# Channels: in each row the pin edges of two facing macros lie one channel
# apart, and those of neighbouring pairs two macro widths apart.
set rows {}
foreach iterm $macro_pins {
    dict lappend rows [lindex [[$iterm getInst] getLocation] 1] [concat [list $iterm] [iterm_xy $iterm]]
}
set channels {}
dict for {row sinks} $rows {
    set last ""
    foreach sink [lsort -integer -index 1 $sinks] {
        set x [lindex $sink 1]
        if {$last eq "" || ($x - $last) / double($dbu) > $channel_gap} {
            set key "$row $x"
        }
        dict lappend channels $key [lindex $sink 0]
        set last $x
    }
}

set branch   [$db findMaster $branch_buffer]
set branches {}
set index 0
dict for {key pins} $channels {
    set xs [lmap iterm $pins {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $pins {lindex [iterm_xy $iterm] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set inst [odb::dbInst_create $block $branch macro_clock_$index]
    set out  [odb::dbNet_create $block macro_clock_${index}_clock]
    $out setSigType CLOCK
    foreach iterm $pins { $iterm connect $out }
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {$x - [$branch getWidth] / 2}] [expr {$y - [$branch getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set input [$inst findITerm A]
    $input connect [best_tap $taps $input [expr {$target - $branch_delay - $pad_delay}]]
    dict set branches $input [lmap iterm $pins {get_pins [instance_of $iterm]/[[$iterm getMTerm] getName]}]
    incr index
}

# Measured passes. Pads are added to an early branch and taken off a late
# one, so a branch's tap wire stays as it is. A late branch without pads moves
# to an earlier tap. Each pass counts pads by the pad delay measured on the
# pads already placed. The passes stop once every branch is within half a pad
# of its target.
proc branch_pads {input} {
    set pads {}
    set iterm $input
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "" || ![string match *_pad_* [[$driver getInst] getName]]} break
        lappend pads [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
    return $pads
}

proc remove_pad {input} {
    global block
    set net  [$input getNet]
    set pad  [[$net getFirstOutput] getInst]
    set upstream [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $upstream
}

proc measured_pad_delay {branches} {
    global pad_delay
    set delays {}
    dict for {input pins} $branches {
        foreach pad [branch_pads $input] {
            set name [$pad getName]
            lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
    }
    if {[llength $delays] == 0} { return $pad_delay }
    expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}
}

set step $pad_delay
for {set pass 1} {$pass <= $pad_passes} {incr pass} {
    read_sdc $sdc_file
    estimate_parasitics -placement
    set step   [measured_pad_delay $branches]
    set target [expr {[pin_mean [register_pins core_clk]] - $macro_lead}]
    set worst 0.0
    set added 0
    set removed 0
    set moved 0
    dict for {input pins} $branches {
        set arrival [pin_mean $pins]
        set error   [expr {$target - $arrival}]
        set worst   [expr {max($worst, abs($error))}]
        set pads    [branch_pads $input]
        puts [format "  pass %d %-16s arrival %6.1f error %6.1f pads %d" $pass [instance_of $input] $arrival $error [llength $pads]]
        if {$error > $step / 2} {
            set count [expr {max(1, round($error / $step))}]
            pad_input $input $count [instance_of $input]_pad_$pass
            incr added $count
        } elseif {$error < -$step / 2} {
            set count [expr {min([llength $pads], max(1, round(-$error / $step)))}]
            if {$count > 0} {
                for {set index 0} {$index < $count} {incr index} { remove_pad $input }
                incr removed $count
            } else {
                set delay [expr {$arrival - [get_property [get_pins [instance_of $input]/A] arrival_max_rise]}]
                $input disconnect
                $input connect [best_tap $taps $input [expr {$target - $delay - $step}]]
                incr moved
            }
        }
    }
    puts [format "macro pass %d: target %.1f ps, pad %.1f ps, worst branch error %.1f ps, %d pads added, %d removed, %d moved" $pass $target $step $worst $added $removed $moved]
    if {$worst <= $step / 2} break
}

connect_supplies
detailed_placement
foreach inst $held { $inst setDoNotTouch 1 }
read_sdc $sdc_file
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------------------
proc arrival_spread {pins} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
         [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set handle [open $reports/tree.txt w]
puts $handle [format "%-26s %6s %8s %8s %8s" group pins min max mean]
foreach clock {core_clk rx_fclk_a rx_fclk_b tx_clk ring_clk} {
    set pins [lmap pin [all_registers -clock $clock -clock_pins] {
        expr {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
    }]
    puts $handle [format "%-26s %6d %8.1f %8.1f %8.1f" "$clock registers" [llength $pins] {*}[arrival_spread $pins]]
}
set pins [lmap iterm $macro_pins {get_pins [instance_of $iterm]/[[$iterm getMTerm] getName]}]
puts $handle [format "%-26s %6d %8.1f %8.1f %8.1f" "core_clk macros" [llength $pins] {*}[arrival_spread $pins]]
close $handle
puts [read [open $reports/tree.txt]]

write_db $build/tree.odb
