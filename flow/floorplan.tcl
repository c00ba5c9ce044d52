# ==============================================================================
# floorplan.tcl     L-shaped outline, macros, pins and port regions
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $design
read_timing_libraries

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Synthesized area and outline
# ------------------------------------------------------------------------------
set macro_insts {}
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macro_insts $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core is the die less one margin on every edge. The notch takes a third
# of the width and 40% of the height from the south-east corner. Heights are
# multiples of 2.16 um, which holds whole rows (0.27) and M4 tracks (0.048),
# so that macro pins land on tracks, and widths are multiples of eight sites.
set die_w   $die_width
set die_h   $die_height
set notch_w $notch_x_size
set notch_h $notch_y_size
foreach {size step} [list $die_h 2.16 $notch_h 2.16 $die_w 0.432 $notch_w 0.432] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "outline: $size um is not a multiple of $step um"
    }
}
set notch_x [expr {$die_w - $notch_w}]
set m       $core_margin

set die_outline [list 0 0  $notch_x 0  $notch_x $notch_h  $die_w $notch_h  $die_w $die_h  0 $die_h]
set core_outline [list $m $m  [expr {$notch_x - $m}] $m  [expr {$notch_x - $m}] [expr {$notch_h + $m}] \
                      [expr {$die_w - $m}] [expr {$notch_h + $m}]  [expr {$die_w - $m}] [expr {$die_h - $m}] \
                      $m [expr {$die_h - $m}]]
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl

set l_core [expr {($die_w - 2 * $m) * ($die_h - 2 * $m) - $notch_w * $notch_h}]
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Banks stand in back-to-back mirrored pairs, MY (pins east) then R0 (pins
# west), so every channel faces two pin edges. Each row starts with a lone MY
# whose back is on the row's west end. Transmit banks fill the west third in
# two rows of five, receive banks one row of ten east of them, both under the
# north band.
set banks {}
foreach inst $macro_insts {
    dict lappend banks [[$inst getMaster] getName] [list [$inst getName] $inst]
}
set transmit [lmap pair [lsort -dictionary -index 0 [dict get $banks fakeregfile_64x64]] {lindex $pair 1}]
set receive  [lmap pair [lsort -dictionary -index 0 [dict get $banks fakeregfile_128x64]] {lindex $pair 1}]

proc place_bank_row {insts x_start x_end y} {
    set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
    set width   [expr {[[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
    set count   [llength $insts]
    set pairs   [expr {($count + 1) / 2}]
    set channel [expr {floor(($x_end - $x_start - $count * $width) / $pairs / 0.054) * 0.054}]
    set x       $x_start
    set index   0
    foreach inst $insts {
        set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
        set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        set x [expr {$x + $width + ($index % 2 == 0 ? $channel : 0.0)}]
        incr index
    }
    return $channel
}

set west_w     $notch_w
set bank_top   [expr {floor(($die_h - $m - $north_height) / 2.16) * 2.16}]
set rx_h       [expr {[[[lindex $receive 0] getMaster] getHeight] / double($dbu)}]
set tx_h       [expr {[[[lindex $transmit 0] getMaster] getHeight] / double($dbu)}]
set rx_y       [expr {floor(($bank_top - $rx_h) / 2.16) * 2.16}]
set tx_high_y  [expr {floor(($bank_top - $tx_h) / 2.16) * 2.16}]
set tx_low_y   [expr {$tx_high_y - ceil(($tx_h + 4.0) / 2.16) * 2.16}]

set rx_channel [place_bank_row $receive $west_w [expr {$die_w - $m}] $rx_y]
set tx_channel [place_bank_row [lrange $transmit 0 4] $m $west_w $tx_high_y]
place_bank_row [lrange $transmit 5 9] $m $west_w $tx_low_y
foreach inst $macro_insts {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows, taps and the notch
# ------------------------------------------------------------------------------
# Rows stop short of every macro by the halo, which keeps cells off its pin
# edge. The polygon floorplan leaves the notch without rows and reserves it
# with a placement blockage and an obstruction on every layer.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------
# Channels between pin edges keep room for the banks' input registers and one
# hold buffer per macro input, so global placement may fill them only partly.
set channels {}
foreach row [list $receive [lrange $transmit 0 4] [lrange $transmit 5 9]] {
    set boxes [lsort -integer -index 0 [lmap inst $row {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]
    }]]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        if {[lindex $left 4] eq "MY" && [lindex $right 4] eq "R0"} {
            lappend channels [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
        }
    }
}
foreach channel $channels {
    create_blockage -region [lmap value $channel {expr {$value / double($dbu)}}] -max_density $channel_density
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Pins are spread evenly along an edge segment in the order given. North and
# south pins are on M5, west pins on M4.
proc place_pin_row {names edge from to} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            south { place_pin -pin_name $name -layer M5 -location [list $along 0.0] -pin_size {0.024 0.24} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $along [expr {[$die yMax] / double($dbu)}]] -pin_size {0.024 0.24} -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer M4 -location [list 0.0 $along] -pin_size {0.24 0.024} -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name width} {
    lmap bit [lsearch -all [lrepeat $width x] x] {set bit "$name\[$bit\]"}
}

# Mesh ports byte by byte (mask bit, then its eight data bits), address first
proc mesh_order {prefix} {
    set names [list ${prefix}_valid ${prefix}_ready {*}[bus ${prefix}_addr 46]]
    for {set byte 0} {$byte < 64} {incr byte} {
        lappend names "${prefix}_mask\[$byte\]" {*}[lrange [bus ${prefix}_data 512] [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    }
    return $names
}

# Twenty lanes with the forwarded clock and valid between lanes 9 and 10
proc lane_order {data clock valid} {
    set bits [bus $data 160]
    return [list {*}[lrange $bits 0 79] $clock $valid {*}[lrange $bits 80 159]]
}

set half [expr {$die_w / 2.0}]
place_pin_row [mesh_order mesh_in]  north 0.0 [expr {$half - 1.0}]
place_pin_row {core_rst_n core_clk} north [expr {$half - 1.0}] [expr {$half + 1.0}]
place_pin_row [mesh_order mesh_out] north [expr {$half + 1.0}] $die_w

# South edge west of the notch: four module groups of equal width, with tx_clk
# between the two modules and the sideband resets at the notch.
set south_end [expr {$notch_x - $m - 2.0}]
set group_w   [expr {($south_end - 1.0) / 4.0}]
set groups [list \
    tx_a 0.0                              [lane_order tx_a_data tx_fclk_a tx_a_valid] \
    rx_a $group_w                         [lane_order rx_a_data rx_fclk_a rx_a_valid] \
    tx_b [expr {2 * $group_w + 1.0}]      [lane_order tx_b_data tx_fclk_b tx_b_valid] \
    rx_b [expr {3 * $group_w + 1.0}]      [lane_order rx_b_data rx_fclk_b rx_b_valid]]
set group_span {}
foreach {group from names} $groups {
    place_pin_row $names south $from [expr {$from + $group_w}]
    dict set group_span $group [list $from [expr {$from + $group_w}]]
}
place_pin_row tx_clk south [expr {2 * $group_w}] [expr {2 * $group_w + 1.0}]
place_pin_row {phy_a_rst_n phy_b_rst_n} south $south_end [expr {$notch_x - $m}]

set west_names [concat [bus scan_in 16] scan_en scan_mode [bus scan_out 16] \
                    ring_clk ring_rst_n [bus ring_node_id 4] ring_in_valid [bus ring_in_data 16] \
                    ring_out_valid [bus ring_out_data 16]]
set west_low  [expr {max($m + 2.0, min($band_height, $tx_low_y - [llength $west_names] * 0.144))}]
place_pin_row $west_names west $west_low [expr {$tx_low_y - 1.0}]

# ------------------------------------------------------------------------------
# Port regions
# ------------------------------------------------------------------------------
# Capture and launch flops of each module are held beside their pins, over the
# pins' span and as few rows as hold them at half density. The flops are found
# from the port nets through buffers and inverters only.
set flop_area 0.3645
proc port_flops {pattern direction} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                set iterms [expr {$direction eq "in" ? [lmap i [$net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
                                                      : [lmap i [$net getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}]}]
                foreach iterm $iterms {
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match "*DFF*" $master]} {
                        lappend found $inst
                    } elseif {[regexp {^(BUF|INV)} $master]} {
                        foreach other [$inst getITerms] {
                            set wanted [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
                            if {$wanted && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

foreach {group direction} {rx_a in  rx_b in  tx_a out  tx_b out} {
    set flops  [port_flops ${group}_* $direction]
    lassign [dict get $group_span $group] from to
    set rows   [expr {int(ceil(2.0 * [llength $flops] * $flop_area / ($to - $from) / 0.27))}]
    set height [expr {max(4, $rows) * 0.27}]
    if {$height > $port_reach} {
        error "port region $group needs $height um, more than $port_reach um"
    }
    set region [odb::dbRegion_create $block port_$group]
    odb::dbBox_create $region [expr {int($from * $dbu)}] [expr {int($m * $dbu)}] \
        [expr {int($to * $dbu)}] [expr {int(($m + $height) * $dbu)}]
    foreach inst $flops {
        $region addInst $inst
    }
    puts [format "region %-5s %4d flops  %6.2f x %5.2f um" $group [llength $flops] [expr {$to - $from}] $height]
}

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------
# The forwarded clock delay is matched by hand, so its cells are kept as built.
set forwarded {}
foreach port {tx_fclk_a tx_fclk_b} {
    set net [[$block findBTerm $port] getNet]
    while {[$net getName] ne "tx_clk"} {
        set driver [[$net getFirstOutput] getInst]
        lappend forwarded [$driver getName]
        set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
    }
}
set_dont_touch $forwarded
remove_buffers
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]

# ------------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------------
set handle [open $reports/floorplan.txt w]
puts $handle [format "die            %7.2f x %7.2f um" $die_w $die_h]
puts $handle [format "notch          %7.2f x %7.2f um" $notch_w $notch_h]
puts $handle [format "l_core_area    %9.1f um2" $l_core]
puts $handle [format "cell_area      %9.1f um2" $cell_area]
puts $handle [format "macro_area     %9.1f um2" $macro_area]
puts $handle [format "utilization    %9.3f" [expr {($cell_area + $macro_area) / $l_core}]]
puts $handle [format "rx_channel     %9.2f um" $rx_channel]
puts $handle [format "tx_channel     %9.2f um" $tx_channel]
close $handle
puts [read [open $reports/floorplan.txt]]

write_db $build/floorplan.odb
