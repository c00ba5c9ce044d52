# ==============================================================================
# views_lib.tcl     Procedures of the hand-off view sessions
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings and libraries
# ------------------------------------------------------------------------------
proc view_setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {![llength $args]} {
        error "views: $name is not set"
    }
    return [lindex $args 0]
}

# Liberty of one corner: both flavours, the register files and the RVT
# buffers that the constraints name as the port driver
proc corner_files {corner} {
    global lib_dir macro_libs
    set tag [string toupper $corner]
    return [concat [corner_libs $corner {L SL}] $macro_libs \
                [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz]]
}

proc read_corner_libraries {corner} {
    foreach lib [corner_files $corner] {
        read_liberty $lib
    }
}

# Cells without a signal pin (taps, fill, decaps) carry no timing or logic.
proc physical_only_masters {block} {
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $names $name]} continue
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        dict set names $name $signal
    }
    return [dict keys [dict filter $names value 0]]
}

# A master without Liberty would be timed as a black box, so it stops the run.
proc check_linked {block} {
    set physical [physical_only_masters $block]
    set missing {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $physical || $name in $missing} continue
        if {![llength [get_lib_cells -quiet */$name]]} { lappend missing $name }
    }
    if {[llength $missing]} {
        error "views: no Liberty for [join $missing {, }]"
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The notch is the floorplan's reserved blockage, in database units. It must
# sit at the south-east corner of the die.
proc notch_box {block} {
    set die [$block getDieArea]
    set found {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSystemReserved]} { lappend found [$blockage getBBox] }
    }
    if {[llength $found] != 1} {
        error "views: expected one reserved notch blockage, found [llength $found]"
    }
    set box [lindex $found 0]
    if {[$box xMax] != [$die xMax] || [$box yMin] != [$die yMin]} {
        error "views: the notch is not at the south-east corner of the die"
    }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {value dbu} {
    format %.3f [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
# The detailed abstract keeps its pins. Its obstructions are replaced by a full
# cover of the L on every layer that carries a shape outside the notch, and an
# OVERLAP polygon of the L follows as the last layer. A reader whose technology
# LEF has no OVERLAP layer drops only that one layer and keeps the covers.
proc rewrite_lef {detail out block design} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [notch_box $block] notch_x0 notch_y0 notch_x1 notch_y1

    set handle [open $detail]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set start [lsearch -exact $lines "  OBS"]
    if {$start < 0} {
        error "views: no OBS section in $detail"
    }

    set used {}
    set layer ""
    for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$line eq "  END"} break
        if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} continue
        if {$layer eq "" || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
            error "views: unparsed line [expr {$index + 1}] of $detail: $line"
        }
        lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {$x0 < $notch_x0 || $y1 > $notch_y1} { dict set used $layer 1 }
    }
    set tail [lsearch -all -inline -not -exact [lrange $lines $index end] ""]
    if {$tail ne [list "  END" "END $design" "END LIBRARY"]} {
        error "views: unexpected end of $detail: $tail"
    }

    set west  [lmap value [list [$die xMin] [$die yMin] $notch_x0 [$die yMax]] {microns $value $dbu}]
    set north [lmap value [list $notch_x0 $notch_y1 [$die xMax] [$die yMax]] {microns $value $dbu}]
    set outline [lmap value [list [$die xMin] [$die yMin]  $notch_x0 [$die yMin]  $notch_x0 $notch_y1 \
                                  [$die xMax] $notch_y1  [$die xMax] [$die yMax]  [$die xMin] [$die yMax]] {
        microns $value $dbu
    }]
    set handle [open $out w]
    puts $handle [join [lrange $lines 0 $start] \n]
    foreach layer [dict keys $used] {
        puts $handle "    LAYER $layer ;"
        puts $handle "      RECT  $west ;"
        puts $handle "      RECT  $north ;"
    }
    puts $handle "    LAYER OVERLAP ;"
    puts $handle "      POLYGON  $outline ;"
    puts $handle "  END"
    puts $handle "END $design"
    puts $handle ""
    puts $handle "END LIBRARY"
    close $handle
    return [dict keys $used]
}

# The kit's technology LEF has its OVERLAP layer commented out, so the read
# back uses a run-time copy with that layer restored.
proc overlap_tech {work} {
    set handle [open $::tech_lef]
    set text [read $handle]
    close $handle
    if {![regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n} $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n" text]} {
        error "views: no commented OVERLAP layer in $::tech_lef"
    }
    set copy $work/tech_overlap.lef
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return $copy
}

proc read_macro_lef {tech file design} {
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech
    odb::read_lef $db $file
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        error "views: no macro $design in $file"
    }
    return [list $db $master]
}

# The LEF read back must match the block: outline, pins, M9 supplies, a cover
# of the L on M1 to M9 and on every other obstructed layer, and nothing over
# the notch.
proc check_lef {file block design work} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [notch_box $block] notch_x0 notch_y0 notch_x1 notch_y1
    set l_area [expr {double([$die dx]) * [$die dy] - double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]

    lassign [read_macro_lef [overlap_tech $work] $file $design] db master
    if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        error "views: $file is not a BLOCK of [$die dx] x [$die dy]"
    }

    set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    set pins  [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {$ports ne $pins} {
        error "views: the pins of $file differ from the block's ports"
    }

    # Signal pins sit on the north, south (west of the notch) and west edges.
    set height [$die dy]
    set pin_map {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {[$box yMax] == $height} {
                    set edge north
                } elseif {[$box yMin] == 0 && [$box xMax] <= $notch_x0} {
                    set edge south
                } elseif {[$box xMin] == 0} {
                    set edge west
                } else {
                    error "views: pin [$mterm getName] on $layer is not on the north, south or west edge:\
                           [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
                dict incr pin_map "$edge $layer"
            }
        }
    }
    foreach {supply type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $supply]
        if {[$mterm getSigType] ne $type} {
            error "views: $supply is [$mterm getSigType], not $type"
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    error "views: $supply has a shape on [[$box getTechLayer] getName]"
                }
                incr shapes
            }
        }
        set straps 0
        foreach bpin [[$block findBTerm $supply] getBPins] {
            incr straps [llength [$bpin getBoxes]]
        }
        if {$shapes == 0 || $shapes != $straps} {
            error "views: $supply has $shapes shapes for $straps M9 straps"
        }
    }

    set areas {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set overlap_x [expr {min([$box xMax], $notch_x1) - max([$box xMin], $notch_x0)}]
        set overlap_y [expr {min([$box yMax], $notch_y1) - max([$box yMin], $notch_y0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            error "views: obstruction on $layer over the notch: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        dict incr areas $layer [expr {[$box getDX] * [$box getDY]}]
    }
    if {![dict exists $areas OVERLAP]} {
        error "views: no OVERLAP outline in $file"
    }
    dict for {layer area} $areas {
        if {$area != $l_area} {
            error "views: obstruction on $layer covers [expr {$area / $dbu / $dbu}] um2 of an L of [expr {$l_area / $dbu / $dbu}] um2"
        }
    }
    set tech [$db getTech]
    set top  [[$tech findLayer M9] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
        if {![dict exists $areas [$layer getName]]} {
            error "views: no cover on [$layer getName] in $file"
        }
    }
    set covers [llength [lmap box [$master getObstructions] {
        expr {[[$box getTechLayer] getName] eq "OVERLAP" ? [continue] : $box}
    }]]
    odb::dbDatabase_destroy $db

    # With the kit's own technology LEF only the OVERLAP layer may be lost.
    lassign [read_macro_lef $::tech_lef $file $design] db master
    set stock [llength [$master getObstructions]]
    odb::dbDatabase_destroy $db
    if {$stock != $covers} {
        error "views: $file keeps $stock of $covers covers with the kit's technology LEF"
    }
    return [list [dict keys $areas] $pin_map]
}

# ------------------------------------------------------------------------------
# Netlist with supplies
# ------------------------------------------------------------------------------
# Every instance of the database must be in the file, with each supply pin on
# the net that the database gives it, and the module must have VDD and VSS.
proc check_power_netlist {file block} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach supply {VDD VSS} {
        if {![regexp "\n inout $supply;\n" $text]} {
            error "views: $supply is not a port of $file"
        }
    }
    set found {}
    foreach {match name connections} [regexp -all -inline {\n \S+ (\S+) +\(([^;]*)\);} $text] {
        dict set found [string trimleft $name \\] $connections
    }
    set instances 0
    set supplied 0
    foreach inst [$block getInsts] {
        # The database escapes the brackets of a bus bit in a name, and the
        # Verilog writer does not.
        regsub -all {\\([][])} [$inst getName] {\1} name
        if {![dict exists $found $name]} {
            error "views: instance $name is missing from $file"
        }
        set connections [dict get $found $name]
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL"} {
                error "views: supply pin $pin of $name is not connected in the database"
            }
            if {[string first ".$pin\([$net getName]\)" $connections] < 0} {
                error "views: $name does not connect $pin to [$net getName] in $file"
            }
            incr pins
        }
        incr instances
        if {$pins >= 2} { incr supplied }
    }
    if {[dict size $found] != $instances} {
        error "views: $file holds [dict size $found] instances, the database $instances"
    }
    return [list $instances $supplied]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A driver is left without parasitics only where its net has no load (unused
# register file outputs). A partly annotated net or a loaded one without
# parasitics fails.
proc check_annotation {} {
    sta::redirect_string_begin
    set failed [catch {report_parasitic_annotation -report_unannotated} message]
    set report [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "views: no parasitic annotation summary"
    }
    if {$partial} {
        error "views: $partial drivers are partly annotated"
    }
    set block [ord::get_db_block]
    set loaded {}
    foreach line [split $report \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set term [$block findITerm $name]
        if {$term eq "NULL"} { set term [$block findBTerm $name] }
        if {$term eq "NULL"} {
            error "views: unannotated driver $name is neither a pin nor a port"
        }
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
        if {$loads} { lappend loaded $name }
    }
    if {[llength $loaded]} {
        error "views: [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
    return $unannotated
}

# ------------------------------------------------------------------------------
# Timing figures
# ------------------------------------------------------------------------------
# Worst setup and hold slack and the failing setup endpoints of every clock at
# every corner, as the flat constraints must reproduce them
proc timing_figures {scenes} {
    set figures {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        foreach scene $scenes {
            foreach {side delay} {setup max hold min} {
                set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene]
                set slack none
                if {[llength $worst]} {
                    set slack [format %.2f [get_property [lindex $worst 0] slack]]
                }
                dict set figures ${clock}_${scene}_$side $slack
            }
            set failing [find_timing_paths -path_group $clock -path_delay max -scenes $scene \
                             -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            dict set figures ${clock}_${scene}_failing [llength $failing]
        }
    }
    return $figures
}

proc write_figures {figures file} {
    set handle [open $file w]
    dict for {name value} $figures {
        puts $handle [format "%-36s %s" $name $value]
    }
    close $handle
}

proc read_figures {file} {
    set handle [open $file]
    set figures {}
    foreach line [split [string trim [read $handle]] \n] {
        if {![regexp {^(\S+)\s+(\S+)$} $line -> name value]} {
            error "views: unparsed line in $file: $line"
        }
        dict set figures $name $value
    }
    close $handle
    return $figures
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# The constraints are read with the named commands turned into no-ops.
proc read_sdc_without {file commands} {
    foreach command $commands {
        rename $command held_$command
        proc $command {args} {}
    }
    read_sdc $file
    foreach command $commands {
        rename $command ""
        rename held_$command $command
    }
}

# The model writer names a generated clock on an output as the related pin of
# its own arcs, one per edge of the clock. Each forwarded clock becomes one
# combinational arc from tx_clk: the rise tables of the rising-edge arc and
# the fall tables of the falling-edge arc.
proc forwarded_clock_arc {text port source} {
    if {![regexp [format {\n    pin\("%s"\) \{\n(.*?)\n    \}\n} $port] $text block body]} {
        error "views: no pin $port in the model"
    }
    set groups [split [string map [list "      timing() \{\n" \x01] $body] \x01]
    set header [string trimright [lindex $groups 0] \n]
    set tables {}
    foreach group [lrange $groups 1 end] {
        if {![regexp "related_pin : \"$port\";\n\\s+timing_type : (rising|falling)_edge;" $group -> edge]} {
            error "views: unexpected arc on $port: [string range $group 0 200]"
        }
        foreach {match kind} [regexp -all -inline {        (cell_rise|rise_transition|cell_fall|fall_transition)\(\w+\) \{\n[^\}]*\}\n} $group] {
            dict set tables $edge $kind $match
        }
    }
    set arc "      timing() \{\n        related_pin : \"$source\";\n        timing_sense : positive_unate;\n        timing_type : combinational;\n"
    foreach {edge kind} {rising cell_rise rising rise_transition falling cell_fall falling fall_transition} {
        if {![dict exists $tables $edge $kind]} {
            error "views: no $kind table in the $edge-edge arc of $port"
        }
        append arc [dict get $tables $edge $kind]
    }
    append arc "      \}\n"
    return [string map [list $block "\n    pin(\"$port\") \{\n$header\n$arc    \}\n"] $text]
}

# The model writer lists the supplies as signal inputs and leaves the cell
# area without its semicolon. Supplies become pg_pins at the corner's voltage,
# and the area becomes the outline's bounding box, as the LEF reserves it.
# The header states the model's basis and what it leaves out.
proc finish_liberty {model out block corner} {
    set handle [open $model]
    set text [read $handle]
    close $handle

    set note "Lanner-D2D timing model, func mode, [string toupper $corner] corner, from the final database and\
              its extracted parasitics. The arcs leave out the port driving cell, the clock uncertainty and\
              the derates, which the chip applies, and the delay tables count only the load at the pin. The\
              register files have a typical-only timing view, so every figure that rests on them is an\
              estimate. tx_fclk_a and tx_fclk_b are combinational arcs from tx_clk, and the chip defines\
              them as generated clocks."
    if {![regsub {\n  comment\s+: "";\n} $text "\n  comment                        : \"$note\";\n" text]} {
        error "views: no empty comment in the header of $model"
    }
    foreach port {tx_fclk_a tx_fclk_b} {
        set text [forwarded_clock_arc $text $port tx_clk]
    }

    if {![regexp {\n  nom_voltage\s+: ([0-9.]+);\n} $text match voltage]} {
        error "views: no nominal voltage in $model"
    }
    set text [string map [list $match "$match  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"] $text]

    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set signal "    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
        set first [string first $signal $text]
        if {$first < 0 || [string last $signal $text] != $first} {
            error "views: $supply is not one plain input pin in $model"
        }
        set text [string map [list $signal "    pg_pin ($supply) {\n      pg_type : $type;\n      voltage_name : $supply;\n    }\n"] $text]
    }

    set die  [$block getDieArea]
    set dbu  [$block getDbUnitsPerMicron]
    set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    if {![regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $area;\n" text]} {
        error "views: no cell area in $model"
    }

    set handle [open $out w]
    puts -nonewline $handle $text
    close $handle
}

# {pin {{related type first_value} ...}} for every pin of the cell
proc liberty_arcs {file} {
    set handle [open $file]
    set arcs {}
    set pin ""
    set related ""
    set type ""
    set table 0
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^\s+pin\("([^"]+)"\) \{$} $line -> pin]} {
            dict set arcs $pin {}
        } elseif {[regexp {^\s+related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> type]} {
        } elseif {[regexp {^\s+(cell_rise|rise_constraint)\(} $line]} {
            set table 1
        } elseif {$table && [regexp {^\s+values\("([-0-9.]+)} $line -> value]} {
            if {$pin eq ""} {
                error "views: timing outside a pin at line $number of $file"
            }
            dict lappend arcs $pin [list $related $type $value]
            set table 0
            set related ""
            set type ""
        }
    }
    close $handle
    return $arcs
}

# {pin {{related type table {index} {values}} ...}} for every timing table
proc liberty_tables {file} {
    set handle [open $file]
    set tables {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s+pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {[regexp {^\s+related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> type]} {
        } elseif {$pin ne "" && [regexp {^\s+capacitance : ([0-9.eE+-]+);$} $line -> value]} {
            dict lappend tables $pin [list "" capacitance "" {} [list $value]]
        } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{$} $line -> table]} {
            set index {}
        } elseif {$table ne "" && [regexp {^\s+index_1\("([^"]+)"\);$} $line -> list]} {
            set index [lmap value [split $list ,] {string trim $value}]
        } elseif {$table ne "" && [regexp {^\s+values\("([^"]+)"\);$} $line -> list]} {
            dict lappend tables $pin [list $related $type $table $index [lmap value [split $list ,] {string trim $value}]]
            set table ""
        }
    }
    close $handle
    return $tables
}

# Linear in the load between the two nearest index points, or beyond the ends
proc table_value {index values load} {
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set point 0} {$point < $last && $load > [lindex $index [expr {$point + 1}]]} {incr point} {}
    lassign [lrange $index $point [expr {$point + 1}]] x0 x1
    lassign [lrange $values $point [expr {$point + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------
# {port {arc {clock ps}}} in the terms of the Liberty model: for an input the
# setup and hold constraint of rising and falling data against its clock's
# edge at the clock pin, for an output the latest arrival after that edge, and
# for a forwarded clock its delay from tx_clk.
proc port_figures {ports} {
    set figures {}
    foreach port $ports {
        set direction [get_property [get_ports $port] direction]
        if {$port in {tx_fclk_a tx_fclk_b}} continue
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                foreach {side delay} {setup max hold min} {
                    set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay] 0]
                    if {$path eq ""} {
                        error "views: no $side path from $port"
                    }
                    set clock [get_property $path endpoint_clock]
                    set slack [get_property $path slack]
                    set arrival [get_property [lindex [get_property $path points] 0] arrival]
                    set value [expr {$side eq "setup" ? [get_property $clock period] - $arrival - $slack : $arrival - $slack}]
                    dict set figures $port ${side}_$edge [list [get_name $clock] $value]
                }
            } else {
                set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
                if {$path eq ""} {
                    error "views: no path to $port"
                }
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                dict set figures $port delay_$edge [list [get_name [get_property $path startpoint_clock]] $arrival]
            }
        }
    }

    # The generated clocks are removed so that tx_clk reaches their ports, whose
    # arrival is then the forwarded clock's delay (a fall counts from 500 ps).
    # The vertex's paths exist only after a full search, and give seconds.
    set forwarded [lmap port $ports {expr {$port in {tx_fclk_a tx_fclk_b} ? $port : [continue]}}]
    foreach port $forwarded {
        delete_generated_clock [get_clocks $port]
    }
    sta::worst_slack_cmd max
    foreach port $forwarded {
        set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            set arrival ""
            set mark [expr {$edge eq "rise" ? "^" : "v"}]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ tx_clk ([v^]) \(clock prop\)} [$path tag] -> clock_edge] && $clock_edge eq $mark} {
                    set time [expr {([$path arrival] - [[sta::find_clock tx_clk] time $edge]) * 1e12}]
                    set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
                }
            }
            $paths finish
            if {$arrival eq ""} {
                error "views: tx_clk does not reach $port"
            }
            dict set figures $port delay_$edge [list tx_clk $arrival]
        }
    }
    return $figures
}

proc write_port_figures {figures file} {
    set handle [open $file w]
    dict for {port arcs} $figures {
        dict for {arc value} $arcs {
            puts $handle [format "%-20s %-12s %-10s %9.2f" $port $arc {*}$value]
        }
    }
    close $handle
}

proc read_port_figures {file} {
    set handle [open $file]
    set figures {}
    foreach line [split [string trim [read $handle]] \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> port arc clock value]} {
            error "views: unparsed line in $file: $line"
        }
        dict set figures $port $arc [list $clock $value]
    }
    close $handle
    return $figures
}

# The Liberty's figure for one arc of port_figures, at the given output load
# A timer adds an output pin's own capacitance, the block's wire to the pin,
# to the load of the net outside (OpenSTA on the model: 4.00 fF set, 5.43 fF
# timed on tx_b_data[12]), so a delay table is read at their sum.
proc liberty_figure {tables port arc load} {
    lassign [split $arc _] kind edge
    set entries [expr {[dict exists $tables $port] ? [dict get $tables $port] : {}}]
    foreach entry $entries {
        if {[lindex $entry 1] eq "capacitance" && $kind eq "delay"} {
            set load [expr {$load + [lindex $entry 4 0]}]
        }
    }
    set found {}
    foreach entry $entries {
        lassign $entry related type table index values
        switch $kind {
            setup - hold {
                if {$type ne "${kind}_rising" || $table ne "${edge}_constraint"} continue
            }
            delay {
                if {$type ni {rising_edge combinational} || $table ne "cell_$edge"} continue
            }
        }
        lappend found [list $related [table_value $index $values $load]]
    }
    if {[llength $found] != 1} {
        error "views: [llength $found] Liberty arcs for $arc of $port"
    }
    return [lindex $found 0]
}
