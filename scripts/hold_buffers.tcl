# ==============================================================================
# hold_buffers.tcl     Hold buffers of a final database by stage and endpoint
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

set hold_build [file normalize [setting HOLD_BUILD $root/build/flow]]
set label      [setting HOLD_LABEL [file tail [file dirname $hold_build]]]
set out        [file normalize [setting HOLD_OUT $root/build/hold/$label]]
set edit       [setting HOLD_EDIT none]

foreach file {final.odb eco.odb route.odb cts.odb final.spef logs/cts.log logs/eco.log} {
    if {![file isfile $hold_build/$file]} { error "$hold_build/$file missing" }
}
if {$edit ne "none" && ![file isfile $edit]} { error "$edit missing" }
set passes_file $hold_build/reports/hold_passes.txt
file mkdir $out
file delete $out/hold_buffers.txt $out/hold_buffers.csv
set start [clock milliseconds]

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
# setup.tcl creates the flow's build folder, so it is pointed into ours.
set ::env(FLOW_BUILD) $out/flow
source $root/flow/setup.tcl
set threads 4
source $root/flow/open.tcl
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
read_db $hold_build/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# An edit from tests/cases sees the database alone, before any timing.
if {$edit ne "none"} {
    puts "edit: $edit"
    source $edit
}

set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set holds [$inst getName] $inst }
}
if {![dict size $holds]} { error "no hold buffers (hold<number>) in $hold_build/final.odb" }
puts "hold buffers: [dict size $holds]"

# ==============================================================================
# Stage of each buffer
# ==============================================================================
proc hold_names {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set names {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} { dict set names [$inst getName] $number }
    }
    odb::dbDatabase_destroy $db
    return $names
}

set cts_names   [hold_names $hold_build/cts.odb]
set route_names [hold_names $hold_build/route.odb]
set eco_names   [hold_names $hold_build/eco.odb]

# ------------------------------------------------------------------------------
# Passes named by the flow
# ------------------------------------------------------------------------------
# The flow appends to the file, so a name given twice takes its last pass.
set named {}
set named_gone 0
set named_twice 0
if {[file isfile $passes_file]} {
    set handle [open $passes_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 2} { error "$passes_file: line \"$line\" is not PASS INSTANCE" }
        lassign $line pass name
        if {$pass ni {tree_func tree_shift eco_1 eco_2}} { error "$passes_file: unknown pass $pass for $name" }
        if {![dict exists $holds $name]} { incr named_gone; continue }
        if {[string match tree_* $pass] && ![dict exists $cts_names $name]} {
            error "$passes_file puts $name in $pass, but cts.odb does not hold it"
        }
        if {[string match eco_* $pass] && [dict exists $route_names $name]} {
            error "$passes_file puts $name in $pass, but route.odb already holds it"
        }
        if {[dict exists $named $name] && [dict get $named $name] ne $pass} { incr named_twice }
        dict set named $name $pass
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Tree stage passes from cts.log
# ------------------------------------------------------------------------------
# Hold buffer names carry one counter, so the functional pass's buffers are
# the first N1 of cts.odb by number and the shift pass's the rest.
set unnamed_tree [lmap name [dict keys $holds] {
    expr {[dict exists $cts_names $name] && ![dict exists $named $name] ? $name : [continue]}
}]
set tree_note ""
if {[llength $unnamed_tree]} {
    set handle [open $hold_build/logs/cts.log]
    set inserted [lmap {line count} [regexp -all -inline {\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.} [read $handle]] {set count}]
    close $handle
    if {[llength $inserted] != 2} {
        error "cts.log has [llength $inserted] RSZ-0032 lines, not two (functional and shift pass): cannot split the tree stage"
    }
    lassign $inserted tree_func_count tree_shift_count
    if {[dict size $cts_names] != $tree_func_count + $tree_shift_count} {
        error "cts.odb holds [dict size $cts_names] hold buffers, cts.log reports $tree_func_count + $tree_shift_count inserted"
    }
    set rank 0
    set tree_pass {}
    foreach {name number} [lsort -integer -stride 2 -index 1 $cts_names] {
        dict set tree_pass $name [expr {[incr rank] <= $tree_func_count ? "tree_func" : "tree_shift"}]
    }
    set removed [lmap name [dict keys $cts_names] {expr {[dict exists $holds $name] ? [continue] : $name}}]
    set removed_func [llength [lmap name $removed {expr {[dict get $tree_pass $name] eq "tree_func" ? $name : [continue]}}]]
    set tree_note [format "cts.log %d + %d inserted, cts.odb %d, removed later %d (%d tree_func, %d tree_shift)" \
                       $tree_func_count $tree_shift_count [dict size $cts_names] [llength $removed] \
                       $removed_func [expr {[llength $removed] - $removed_func}]]
}

# ------------------------------------------------------------------------------
# ECO rounds from eco.log
# ------------------------------------------------------------------------------
# Each round that ran prints one "after repair" line. The RSZ-0032 lines of
# the ECO count only part of its buffers (eco.tcl), so they are shown alone.
set unnamed_eco [lmap name [dict keys $holds] {
    expr {![dict exists $route_names $name] && ![dict exists $named $name] ? $name : [continue]}
}]
set handle [open $hold_build/logs/eco.log]
set eco_log [read $handle]
close $handle
set eco_rounds [llength [regexp -all -line -inline {^after repair:} $eco_log]]
set eco_reported [lmap {line count} [regexp -all -inline {\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.} $eco_log] {set count}]
if {[llength $unnamed_eco] && $eco_rounds == 0} {
    error "eco.log shows no ECO round, yet [llength $unnamed_eco] hold buffers are new after route.odb"
}
if {[llength $unnamed_eco] && $eco_rounds > 1} {
    error "eco.log shows $eco_rounds ECO rounds and [llength $unnamed_eco] ECO hold buffers are not in $passes_file: cannot split them by round"
}

set stage_of {}
dict for {name inst} $holds {
    if {[dict exists $named $name]} {
        dict set stage_of $name [dict get $named $name]
    } elseif {[dict exists $cts_names $name]} {
        dict set stage_of $name [dict get $tree_pass $name]
    } elseif {[dict exists $route_names $name]} {
        dict set stage_of $name route
    } else {
        dict set stage_of $name eco_1
    }
}

# ==============================================================================
# Netlist
# ==============================================================================
set master_kinds {}
proc master_kind {master} {
    global master_kinds
    set name [$master getName]
    if {[dict exists $master_kinds $name]} { return [dict get $master_kinds $name] }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    set single [expr {$inputs == 1 && $outputs == 1}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ICG* $name]} {
        set kind gate
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {$single && [regexp {^(BUF|HB)} $name]} {
        set kind buffer
    } elseif {$single && [string match INV* $name]} {
        set kind inverter
    } else {
        set kind logic
    }
    dict set master_kinds $name $kind
    return $kind
}

proc kind {inst} {
    master_kind [$inst getMaster]
}

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_name {iterm} {
    string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc family {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] {} name
    return $name
}

# Flops behind a net, through buffers, on their D pins
proc flops_behind {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch [kind $inst] {
            buffer {
                set next [[output_pin $inst] getNet]
                if {$next ne "NULL"} { lappend flops {*}[flops_behind $next] }
            }
            flop {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend flops $inst }
            }
        }
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Scan enable and scan muxes
# ------------------------------------------------------------------------------
# The scan enable reaches the muxes through the repair's buffer tree.
set scan_en_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $scan_en_nets [$net getId]]} continue
    dict set scan_en_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [kind [$iterm getInst]] ne "buffer"} continue
        set next [[output_pin [$iterm getInst]] getNet]
        if {$next ne "NULL"} { lappend pending $next }
    }
}

set mux_flops {}
foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]]} continue
    set select [[$inst findITerm B2] getNet]
    if {$select eq "NULL" || ![dict exists $scan_en_nets [$select getId]]} continue
    set output [[$inst findITerm Y] getNet]
    set flops [expr {$output eq "NULL" ? {} : [flops_behind $output]}]
    if {[llength $flops] != 1} { error "scan mux [$inst getName] drives [llength $flops] flops" }
    dict set mux_flops [$inst getName] [lindex $flops 0]
}
puts "scan muxes: [dict size $mux_flops]"

# ------------------------------------------------------------------------------
# Receive capture flops
# ------------------------------------------------------------------------------
# As for the lane offsets: the first flops that each receive port reaches,
# here through buffers, inverters and the data leg of a scan mux only.
set receive_flops {}
foreach bterm [$block getBTerms] {
    if {![regexp {^rx_[ab]_} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set found 0
    set seen {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            switch [kind $inst] {
                buffer - inverter {
                    lappend pending [[output_pin $inst] getNet]
                }
                flop {
                    if {$pin eq "D"} {
                        dict set receive_flops [$inst getName] 1
                        incr found
                    }
                }
                logic {
                    if {$pin eq "A1" && [dict exists $mux_flops [$inst getName]]} {
                        dict set receive_flops [[dict get $mux_flops [$inst getName]] getName] 1
                        incr found
                    }
                }
            }
        }
    }
    if {!$found} { error "[$bterm getName] reaches no capture flop through buffers and inverters" }
}
puts "receive capture flops: [dict size $receive_flops]"

# ==============================================================================
# Endpoint of each buffer
# ==============================================================================
# Repair also puts hold buffers in front of other buffers and inverters: in
# release 1.2, 3,115 of the 11,914 reach their endpoint only through one. The
# walk therefore passes through every buffer and inverter, not only hold ones.
set class_order {regfile_input receive_capture scan_hop functional_data other}

set endpoints_of {}
set walking {}
proc net_endpoints {net} {
    global endpoints_of walking
    set id [$net getId]
    if {[dict exists $endpoints_of $id]} { return [dict get $endpoints_of $id] }
    if {[dict exists $walking $id]} { error "loop through net [$net getName]" }
    dict set walking $id 1
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[kind $inst] in {buffer inverter}} {
            set next [[output_pin $inst] getNet]
            if {$next ne "NULL"} { lappend loads {*}[net_endpoints $next] }
        } else {
            lappend loads [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm] }
    }
    dict unset walking $id
    dict set endpoints_of $id [lsort -unique $loads]
    return [dict get $endpoints_of $id]
}

# Class, kind and pin name of one endpoint
proc endpoint_class {load} {
    global receive_flops mux_flops
    lassign $load type object
    if {$type eq "port"} {
        regsub {\[[0-9]+\]$} [$object getName] {} port
        return [list other "output port $port" [$object getName]]
    }
    set inst   [$object getInst]
    set master [$inst getMaster]
    set pin    [[$object getMTerm] getName]
    set name   [pin_name $object]
    if {[[$object getMTerm] getSigType] eq "CLOCK"} { error "clock pin $name" }
    switch [kind $inst] {
        macro {
            if {![string match fakeregfile* [$master getName]]} { error "pin $name of macro [$master getName]" }
            if {[string match *clk* $pin]} { error "clock pin $name" }
            regsub {\[[0-9]+\]$} $pin {} bus
            return [list regfile_input "[$master getName] $bus" $name]
        }
        flop {
            switch $pin {
                SI { return [list scan_hop "[family $master] SI" $name] }
                D {
                    set class [expr {[dict exists $receive_flops [$inst getName]] ? "receive_capture" : "functional_data"}]
                    return [list $class "[family $master] D" $name]
                }
                SE { return [list other "flop scan enable" $name] }
                RESETN - SETN { return [list other "flop reset" $name] }
            }
        }
        gate {
            switch $pin {
                ENA { return [list other "clock gate enable" $name] }
                SE  { return [list other "clock gate scan enable" $name] }
            }
        }
        logic {
            if {[dict exists $mux_flops [$inst getName]]} {
                switch $pin {
                    B1 { return [list scan_hop "scan mux B1" $name] }
                    A1 {
                        set flop [dict get $mux_flops [$inst getName]]
                        set class [expr {[dict exists $receive_flops [$flop getName]] ? "receive_capture" : "functional_data"}]
                        return [list $class "scan mux A1" $name]
                    }
                }
                return [list other "scan mux select" $name]
            }
            return [list other "logic input [family $master]/$pin" $name]
        }
    }
    error "pin $name of [$master getName] is of no listed kind"
}

# Source of a net through buffers: a port or an instance pin
proc net_source {net} {
    for {set step 0} {$step < 1000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "undriven net [$net getName]" }
        set inst [$driver getInst]
        if {[kind $inst] ne "buffer"} { return [pin_name $driver] }
        set net [[input_pin $inst] getNet]
        if {$net eq "NULL"} { error "undriven input of [$inst getName]" }
    }
    error "its input comes through a loop of buffers"
}

# Whether the walk from a net meets a buffer or inverter other than a hold one
set behind {}
proc behind_other {net} {
    global behind
    set id [$net getId]
    if {[dict exists $behind $id]} { return [dict get $behind $id] }
    dict set behind $id 0
    set result 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[kind $inst] ni {buffer inverter}} continue
        if {![is_hold $inst]} {
            set result 1
        } elseif {[[output_pin $inst] getNet] ne "NULL" && [behind_other [[output_pin $inst] getNet]]} {
            set result 1
        }
    }
    dict set behind $id $result
    return $result
}

# Rows: name master area stage class subclass endpoint launch skew kind
set rows {}
set mixed 0
set through_others 0
dict for {name inst} $holds {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL"} { error "cannot classify $name: input A unconnected" }
    if {[catch {net_source $input} source]} { error "cannot classify $name: $source" }
    if {$output eq "NULL"} { error "cannot classify $name: output Y unconnected" }
    if {[catch {net_endpoints $output} loads]} { error "cannot classify $name: $loads" }
    if {![llength $loads]} { error "cannot classify $name: output net [$output getName] has no load" }

    set found {}
    foreach load $loads {
        if {[catch {endpoint_class $load} result]} { error "cannot classify $name: $result" }
        dict lappend found [lindex $result 0] [lrange $result 1 2]
    }
    if {[dict size $found] > 1} { incr mixed }
    foreach class $class_order {
        if {[dict exists $found $class]} break
    }
    lassign [lindex [lsort -index 1 [dict get $found $class]] 0] endpoint_kind endpoint
    if {[behind_other $output]} { incr through_others }

    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend rows [list [string map {\\ {}} $name] [$master getName] $area [dict get $stage_of $name] \
                      $class - $endpoint $source - $endpoint_kind]
}
puts "hold buffers classified: [llength $rows]"

# ==============================================================================
# Chain hops
# ==============================================================================
# A hop runs from the launch element's QN, through buffers (the isolation
# buffers beside the transmit launch flops among them), to SI of a scan flop
# or B1 of a scan mux. Its capture element is the flop, or the flop behind
# the mux.
proc clock_net {inst} {
    [$inst findITerm CLK] getNet
}

set gate_of {}
proc nearest_gate {net} {
    global gate_of
    set path {}
    set gate ""
    while {$net ne "NULL"} {
        if {[dict exists $gate_of [$net getId]]} {
            set gate [dict get $gate_of [$net getId]]
            break
        }
        lappend path [$net getId]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set kind [kind $inst]
        if {$kind eq "gate"} {
            set gate [$inst getName]
            break
        }
        if {$kind ni {buffer inverter} || [llength $path] > 100} break
        set net [[input_pin $inst] getNet]
    }
    foreach id $path { dict set gate_of $id $gate }
    return $gate
}

set hops {}
set off_chain 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[kind $inst] eq "flop" && [$inst findITerm SI] ne "NULL"} {
        set pin [$inst findITerm SI]
        set capture $inst
    } elseif {[dict exists $mux_flops $name]} {
        set pin [$inst findITerm B1]
        set capture [dict get $mux_flops $name]
    } else {
        continue
    }
    set net [$pin getNet]
    set padding 0
    set launch ""
    set source ""
    set tied 0
    set steps 0
    while {$net ne "NULL" && [incr steps] < 1000} {
        set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
        if {[llength $ports]} {
            set source [lindex $ports 0]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {[kind $driver_inst] ne "buffer"} {
            set source [pin_name $driver]
            set tied [string match TIE* [[$driver_inst getMaster] getName]]
            if {[kind $driver_inst] eq "flop" && [[$driver getMTerm] getName] eq "QN"} { set launch $driver_inst }
            break
        }
        if {[is_hold $driver_inst]} { incr padding }
        set net [[input_pin $driver_inst] getNet]
    }

    # Scan inputs of flops off the chains are tied
    if {$launch eq "" && ![string match scan_in* $source]} {
        if {$tied && !$padding} {
            incr off_chain
            continue
        }
        error "scan input [pin_name $pin] is reached from [expr {$source eq "" ? "no driver" : $source}], not from a flop's QN or a scan_in port"
    }

    # A chain head has no launch flop, and counts as apart without a skew.
    set relation apart
    if {$launch ne ""} {
        set capture_net [clock_net $capture]
        set launch_net  [clock_net $launch]
        set gate [nearest_gate $capture_net]
        if {$capture_net eq $launch_net} {
            set relation same_leaf
        } elseif {$gate ne "" && $gate eq [nearest_gate $launch_net]} {
            set relation same_gate
        }
    }
    dict set hops [pin_name $pin] [dict create relation $relation capture $capture launch $launch \
                                       source $source padding $padding skew ""]
}
puts "chain hops: [dict size $hops], scan inputs tied off: $off_chain"

foreach row $rows {
    if {[lindex $row 4] eq "scan_hop" && ![dict exists $hops [lindex $row 6]]} {
        error "cannot classify [lindex $row 0]: [lindex $row 6] is on no chain hop"
    }
}

# ==============================================================================
# Timing at FF
# ==============================================================================
define_corners ff
set libraries [concat [corner_libs ff {L SL}] [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz] $macro_libs]
foreach lib $libraries {
    read_liberty -corner ff $lib
}
set ::mode func
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef -corner ff $hold_build/final.spef

# ------------------------------------------------------------------------------
# Capture minus launch clock arrival
# ------------------------------------------------------------------------------
# Rising-edge arrival at the CLK pin, early (min), at the one corner
proc clock_rise {inst} {
    set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin [$inst getName]/CLK" }
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [string map {\\ {}} [$inst getName]]/CLK"
    }
    return $arrival
}

dict for {pin hop} $hops {
    if {[dict get $hop launch] eq ""} continue
    dict set hops $pin skew [expr {[clock_rise [dict get $hop capture]] - [clock_rise [dict get $hop launch]]}]
}

set index 0
foreach row $rows {
    if {[lindex $row 4] eq "scan_hop"} {
        set hop [dict get $hops [lindex $row 6]]
        lset rows $index 5 [dict get $hop relation]
        lset rows $index 7 [dict get $hop source]
        if {[dict get $hop skew] ne ""} { lset rows $index 8 [format %.2f [dict get $hop skew]] }
    }
    incr index
}

# ==============================================================================
# Tables
# ==============================================================================
# The first columns, as many as left, are left-aligned and the rest right-aligned.
proc table {header rows {left 1}} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set lines {}
    foreach row [concat [list $header] $rows] {
        set cells {}
        set index 0
        foreach cell $row {
            set width [lindex $widths $index]
            lappend cells [format [expr {$index >= $left ? "%${width}s" : "%-${width}s"}] $cell]
            incr index
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    join $lines \n
}

proc um2 {value} {
    format %.2f $value
}

# Nearest-rank percentiles of a list
proc spread {values} {
    if {![llength $values]} { return {- - - - -} }
    set sorted [lsort -real $values]
    set count  [llength $sorted]
    lmap fraction {0 0.1 0.5 0.9 1} {
        format %.2f [lindex $sorted [expr {max(0, int(ceil($fraction * $count)) - 1)}]]
    }
}

set stages  {tree_func tree_shift route eco_1 eco_2}
set present [lmap stage $stages {expr {[llength [lsearch -all -index 3 $rows $stage]] ? $stage : [continue]}}]
set classes {scan_hop functional_data regfile_input receive_capture other}

# ------------------------------------------------------------------------------
# Class by stage
# ------------------------------------------------------------------------------
set header [list class]
foreach stage [concat $present total] { lappend header $stage um2 }
set class_rows {}
foreach class [concat $classes total] {
    set line [list $class]
    foreach stage [concat $present total] {
        set count 0
        set area 0.0
        foreach row $rows {
            if {($class ne "total" && [lindex $row 4] ne $class) || ($stage ne "total" && [lindex $row 3] ne $stage)} continue
            incr count
            set area [expr {$area + [lindex $row 2]}]
        }
        lappend line $count [um2 $area]
    }
    lappend class_rows $line
}
set class_table [table $header $class_rows]

# ------------------------------------------------------------------------------
# Master cells
# ------------------------------------------------------------------------------
set by_master {}
foreach row $rows {
    lassign [expr {[dict exists $by_master [lindex $row 1]] ? [dict get $by_master [lindex $row 1]] : {0 0.0}}] count area
    dict set by_master [lindex $row 1] [list [incr count] [expr {$area + [lindex $row 2]}]]
}
set master_rows [lmap master [lsort [dict keys $by_master]] {
    lassign [dict get $by_master $master] count area
    list $master $count [um2 $area]
}]
set master_table [table {master count um2} $master_rows]

# ------------------------------------------------------------------------------
# Endpoint kinds and distinct endpoints
# ------------------------------------------------------------------------------
set kinds {}
set distinct {}
foreach row $rows {
    dict incr kinds [list [lindex $row 4] [lindex $row 9]]
    dict set distinct [lindex $row 4] [lindex $row 6] 1
}
set kind_rows {}
foreach class $classes {
    foreach key [lsort [dict keys $kinds]] {
        if {[lindex $key 0] eq $class} { lappend kind_rows [list $class [lindex $key 1] [dict get $kinds $key]] }
    }
}
set kind_table [table {class endpoint buffers} $kind_rows 2]
set distinct_table [table {class buffers endpoints} [lmap class $classes {
    list $class [llength [lsearch -all -index 4 $rows $class]] [expr {[dict exists $distinct $class] ? [dict size [dict get $distinct $class]] : 0}]
}]]

# ------------------------------------------------------------------------------
# Chain hops by clock relation
# ------------------------------------------------------------------------------
set relations {same_leaf same_gate apart}
set padded_buffers {}
foreach row $rows {
    if {[lindex $row 4] eq "scan_hop"} { dict incr padded_buffers [lindex $row 5] }
}
set hop_rows {}
set spread_rows {}
foreach relation [concat $relations total] {
    set all {}
    set padded {}
    set count 0
    set heads 0
    set padded_count 0
    dict for {pin hop} $hops {
        if {$relation ne "total" && [dict get $hop relation] ne $relation} continue
        incr count
        set skew [dict get $hop skew]
        if {$skew eq ""} { incr heads }
        if {[dict get $hop padding]} { incr padded_count }
        if {$skew eq ""} continue
        lappend all $skew
        if {[dict get $hop padding]} { lappend padded $skew }
    }
    set buffers [expr {$relation eq "total" ? [tcl::mathop::+ 0 {*}[dict values $padded_buffers]] \
                           : [dict exists $padded_buffers $relation] ? [dict get $padded_buffers $relation] : 0}]
    lappend hop_rows [list $relation $count $heads $padded_count $buffers]
    lappend spread_rows [list $relation padded [llength $padded] {*}[spread $padded]]
    lappend spread_rows [list $relation all [llength $all] {*}[spread $all]]
}
set hop_table    [table {relation hops heads padded buffers} $hop_rows]
set spread_table [table {relation set hops min p10 median p90 max} $spread_rows 2]

# ------------------------------------------------------------------------------
# Report and list
# ------------------------------------------------------------------------------
set final_only [llength [lmap name [dict keys $holds] {expr {[dict exists $eco_names $name] || [dict exists $route_names $name] ? [continue] : $name}}]]
if {[file isfile $passes_file]} {
    set passes_note "$passes_file: [dict size $named] buffers named, $named_twice named twice, $named_gone no longer present"
} else {
    set passes_note "no reports/hold_passes.txt, stages from the databases and logs"
}
set total_area [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]
set seconds    [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $out/hold_buffers.txt w]
puts $handle [format "%-14s %s" database $hold_build/final.odb]
puts $handle [format "%-14s %s" arrivals "FF corner, func mode, early (min), parasitics from $hold_build/final.spef"]
puts $handle [format "%-14s %s" "hold buffers" "[dict size $holds], [um2 $total_area] um2"]
puts $handle [format "%-14s %s" passes $passes_note]
if {$tree_note ne ""} { puts $handle [format "%-14s %s" "tree stage" $tree_note] }
puts $handle [format "%-14s %s" "route stage" "[llength [lsearch -all -index 3 $rows route]] new in route.odb"]
puts $handle [format "%-14s %s" ECO "rounds run $eco_rounds, [llength [lsearch -all -glob -index 3 $rows eco_*]] new after route.odb ($final_only in final.odb only), RSZ-0032 lines [expr {[llength $eco_reported] ? [join $eco_reported { + }] : "none"}]"]
puts $handle [format "%-14s %s" endpoints "$mixed buffers with mixed classes, $through_others reaching theirs through other buffers or inverters"]
puts $handle [format "%-14s %s" "chain hops" "[dict size $hops] in the design, [lindex $hop_rows end 2] from scan_in (counted apart), $off_chain scan inputs tied off"]
puts $handle [format "%-14s %s" "run time" "[format %.0f $seconds] s"]
puts $handle ""
puts $handle "Buffers and area (um2) by class and stage"
puts $handle $class_table
puts $handle ""
puts $handle "Buffers by master"
puts $handle $master_table
puts $handle ""
puts $handle "Chain hops by clock relation of launch and capture: hops, heads (from scan_in),"
puts $handle "padded hops (a hold buffer on the way) and the hold buffers classed scan_hop"
puts $handle $hop_table
puts $handle ""
puts $handle "Capture minus launch clock arrival (ps) of the padded hops and of all hops, heads left out"
puts $handle $spread_table
puts $handle ""
puts $handle "Endpoints by kind"
puts $handle $kind_table
puts $handle ""
puts $handle "Distinct endpoints by class"
puts $handle $distinct_table
close $handle

set handle [open $out/hold_buffers.csv w]
puts $handle "name,master,area_um2,stage,class,subclass,endpoint,launch,skew_ps"
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name master area stage class relation endpoint launch skew
    set line [join [list $name $master [format %.4f $area] $stage $class $relation $endpoint $launch $skew] ,]
    if {[llength [split $line ,]] != 9} { error "a comma in a name: $line" }
    puts $handle $line
}
close $handle

puts ""
puts "Buffers and area (um2) by class and stage"
puts $class_table
puts ""
puts "report: $out/hold_buffers.txt"
puts "list:   $out/hold_buffers.csv"
