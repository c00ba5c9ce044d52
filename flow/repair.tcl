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
# pin as the data's are. That buffer alone moved the clock by 4 ps, since
# the last delay cell no longer drives the pin, and the data still lagged by
# 10 to 30 ps at SS and 0 to 10 ps at FF (one-corner sessions on the repaired
# database). A second buffer of the same cell ahead of it puts the data about
# 10 ps ahead of its clock at SS.
foreach module {a b} {
    set port  [$block findBTerm tx_fclk_$module]
    set net   [$port getNet]
    set data  [[[$block findBTerm tx_${module}_data\[0\]] getNet] getFirstOutput]
    set model [[$data getInst] getMaster]
    set delay [$net getFirstOutput]
    set box   [[lindex [$port getBPins] 0] getBBox]
    set from  $delay
    foreach stage {trim output} {
        set inst  [odb::dbInst_create $block $model tx_fclk_${module}_$stage]
        set inner [odb::dbNet_create $block tx_fclk_${module}_${stage}_in]
        $inner setSigType CLOCK
        [$from getInst] setDoNotTouch 0
        $from disconnect
        $from connect $inner
        [$from getInst] setDoNotTouch 1
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[[$data getInst] getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set from [$inst findITerm Y]
    }
    puts "tx_fclk_$module: two [$model getName] after [[$delay getInst] getName]"
}

# Launch flops whose output also carries a long scan wire are slow. Those
# with an output slew over launch_slew at SS get the x2 cell.
estimate_parasitics -placement
set stronger 0
foreach module {a b} {
    foreach inst [[$block findRegion port_tx_$module] getRegionInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^SDFHx1_(.*)$} $master -> flavour]} continue
        set slew [get_property [get_pins [string map {\\ {}} [$inst getName]]/QN] slew_max]
        if {$slew > $launch_slew} {
            $inst swapMaster [$db findMaster SDFHx2_$flavour]
            incr stronger
        }
    }
}
puts "launch flops made x2: $stronger"

# The scan wire from a launch flop to the next element of its chain can run
# far. On QN it made bit 52 of module B the slowest output, 98 ps from clock
# to QN at SS with 8.8 fF, and 48 ps outside the window after routing. Each
# launch flop's scan load gets a buffer beside the flop, so QN drives only
# its output path and that buffer.
set scan_master [$db findMaster [lindex $buffer_cell 0]]
set isolated 0
foreach module {a b} {
    foreach inst [[$block findRegion port_tx_$module] getRegionInsts] {
        set qn [$inst findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} continue
        set scan_loads [lmap iterm [[$qn getNet] getITerms] {
            set pin [[$iterm getMTerm] getName]
            expr {$pin eq "SI" || ($pin eq "B1" && [string match scan_mux_* [[$iterm getInst] getName]]) ? $iterm : [continue]}
        }]
        if {![llength $scan_loads]} continue
        set name [string map {. _ \\ {} [ _ ] _ $ _} [$inst getName]]_scan
        set buffer [odb::dbInst_create $block $scan_master $name]
        set net    [odb::dbNet_create $block ${name}_out]
        foreach iterm $scan_loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm [lindex $buffer_cell 1]] connect [$qn getNet]
        [$buffer findITerm [lindex $buffer_cell 2]] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr isolated
    }
}
puts "launch flops with their scan load buffered: $isolated"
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
check_placement -verbose
write_db $build/cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
source [file join [file dirname [info script]] report.tcl]
report_stage cts
