# ==============================================================================
# lanner_d2d.sdc     Lanner-D2D constraints, func and shift modes
# ==============================================================================
# Units are ps and fF (ASAP7 Liberty).

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
if {[info exists ::mode]} {
    set mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "lanner_d2d.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
if {$shift} {
    set periods {core_clk 10000 rx_fclk_a 10000 rx_fclk_b 10000 tx_clk 10000 ring_clk 10000}
} else {
    set periods {core_clk 941   rx_fclk_a 1000  rx_fclk_b 1000  tx_clk 1000  ring_clk 10000}
}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}

# Forwarded clocks are copies of tx_clk on the output ports, through the
# matched delay only.
foreach module {a b} {
    create_generated_clock -name tx_fclk_$module -source [get_ports tx_clk] -divide_by 1 -combinational \
        [get_ports tx_fclk_$module]
}

set_clock_uncertainty -setup [expr {$shift ? 30 : 28}] [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_fclk_a rx_fclk_b tx_clk tx_fclk_a tx_fclk_b ring_clk}]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------
# Scan enable and scan mode are held by the mode: low in func, high in shift.
set_case_analysis $shift [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------------------
# Environment and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile*]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set mesh_in   [get_ports -filter "direction == input"  mesh_*]
set mesh_out  [get_ports -filter "direction == output" mesh_*]

# Scan chain i enters at scan_in[i] and leaves at scan_out[i] in its own domain.
set scan_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                 rx_fclk_a rx_fclk_a rx_fclk_b rx_fclk_b tx_clk ring_clk}

if {!$shift} {
    # Receive data against its forwarded clock at the pin
    foreach module {a b} {
        set ports [get_ports [list rx_${module}_valid rx_${module}_data[*]]]
        set_input_delay -clock rx_fclk_$module -max 680 $ports
        set_input_delay -clock rx_fclk_$module -min 300 $ports
    }

    # Transmit data against its forwarded clock at the pin
    foreach module {a b} {
        set ports [get_ports [list tx_${module}_valid tx_${module}_data[*]]]
        set_output_delay -clock tx_fclk_$module -max -50 $ports
        set_output_delay -clock tx_fclk_$module -min  50 $ports
        # Data and forwarded clock leave on the same tx_clk edge, so setup and
        # hold are both checked on that edge: a window of -42 to +20 ps.
        set_multicycle_path  0 -setup -to $ports
        set_multicycle_path -1 -hold  -to $ports
    }

    set core [at_mean_arrival core_clk]
    set_input_delay  {*}$core -max 380 $mesh_in
    set_input_delay  {*}$core -min 0   $mesh_in
    set_output_delay {*}$core -max 420 $mesh_out
    set_output_delay {*}$core -min 0   $mesh_out

    set ring [at_mean_arrival ring_clk]
    set_input_delay  {*}$ring -max 5000 [get_ports ring_in_*]
    set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
    set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
    set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

    foreach clock [lsort -unique $scan_clocks] {
        set chains [lsearch -all $scan_clocks $clock]
        set reference [at_mean_arrival $clock]
        set_input_delay  {*}$reference -max 470 [get_ports [lmap i $chains {string cat scan_in\[$i\]}]]
        set_input_delay  {*}$reference -min 0   [get_ports [lmap i $chains {string cat scan_in\[$i\]}]]
        set_output_delay {*}$reference -max 470 [get_ports [lmap i $chains {string cat scan_out\[$i\]}]]
        set_output_delay {*}$reference -min 0   [get_ports [lmap i $chains {string cat scan_out\[$i\]}]]
    }
} else {
    # Every port at half the shift period, against its own domain
    set domains [list \
        core_clk  [concat $mesh_in $mesh_out] \
        rx_fclk_a [get_ports {rx_a_valid rx_a_data[*]}] \
        rx_fclk_b [get_ports {rx_b_valid rx_b_data[*]}] \
        tx_clk    [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}] \
        ring_clk  [get_ports {ring_in_* ring_out_*}]]
    foreach clock [lsort -unique $scan_clocks] {
        set chains [lsearch -all $scan_clocks $clock]
        dict lappend domains $clock {*}[get_ports [lmap i $chains {string cat scan_in\[$i\]}]] \
            {*}[get_ports [lmap i $chains {string cat scan_out\[$i\]}]]
    }
    dict for {clock ports} $domains {
        set reference [at_mean_arrival $clock]
        set inputs  [get_ports -quiet -filter "direction == input"  $ports]
        set outputs [get_ports -quiet -filter "direction == output" $ports]
        set_input_delay  {*}$reference -max 5000 $inputs
        set_input_delay  {*}$reference -min 0    $inputs
        set_output_delay {*}$reference -max 5000 $outputs
        set_output_delay {*}$reference -min 0    $outputs
    }
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
set asynchronous [get_ports {core_rst_n phy_a_rst_n phy_b_rst_n ring_rst_n ring_node_id[*]}]

# Resets assert asynchronously and release through a synchronizer in each
# domain, and ring_node_id is a static strap. Their paths are bounded to one
# core_clk period, and have no hold check.
set_max_delay 941 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
foreach {launch capture} {
    rx_fclk_a core_clk   core_clk rx_fclk_a
    rx_fclk_b core_clk   core_clk rx_fclk_b
    core_clk  tx_clk     tx_clk   core_clk
    core_clk  ring_clk   ring_clk core_clk
} {
    # Gray pointers, synchronized levels and FIFO words cross between these
    # asynchronous clocks. Each path is bounded to one period of the faster
    # clock (core_clk in every pair), so a pointer lags at most one count, and
    # has no hold check.
    set_max_delay 941 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# FIFO pointers
# A freed transmit slot is seen by the cutter only after both Gray pointers
# have crossed, so their path delays add to the slot loop that TX_FIFO_DEPTH
# covers. Each pointer path is bounded to 200 ps from its launch flop, the
# figure that the loop takes for it. The receive pointers get the same
# bound, which their occupancy takes too. The bound is set on every path
# into a first synchronizer stage of a FIFO, so that it also holds where
# synthesis keeps one flop for a Gray bit and a position bit (the receive
# read pointer's top bit). The hold check stays removed by the clock pairs
# above.
foreach {launch sync} {
    core_clk  u_tx_fifo.u_wr_gray_sync
    tx_clk    u_tx_fifo.u_rd_gray_sync
    rx_fclk_? u_rx_fifo.u_wr_gray_sync
    core_clk  u_rx_fifo.u_rd_gray_sync
} {
    # Gray pointer into its first synchronizer stage, one bit changes
    set_max_delay 200 -ignore_clock_latency -from [get_clocks $launch] \
        -to [get_pins u_port_?.$sync.sync_meta*/D]
}
