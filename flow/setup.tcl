# ==============================================================================
# setup.tcl     Lanner-D2D block settings for every flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set design          lanner_d2d
set root            [file normalize [file join [file dirname [info script]] ..]]
set build           [expr {[info exists ::env(FLOW_BUILD)] ? [file normalize $::env(FLOW_BUILD)] : "$root/build/flow"}]
set reports         $build/reports
set parameters      {TX_FIFO_DEPTH 12 RX_FIFO_DEPTH 8}
set sdc_file        $root/sdc/lanner_d2d.sdc
set threads         8

file mkdir $build $reports

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set platform        $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform/lib/NLDM
set site            asap7sc7p5t
set tech_lef        $platform/lef/asap7_tech_1x_201209.lef
set macros          {fakeregfile_128x64 fakeregfile_64x64}

# LVT is the primary flavour (flops, tree, synthesis). SLVT is freed for timing
# repair only. RVT is read for the port driving cell alone.
set flavours        {L SL}
set cell_lefs       {}
foreach flavour $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs      {}
set macro_libs      {}
foreach macro $macros {
    lappend macro_lefs $platform/lef/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

# Liberty by corner: SS for setup, FF for hold, TT for power only
set corner_tag      {ss SS ff FF tt TT}
proc corner_libs {corner flavours} {
    global lib_dir corner_tag
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach flavour $flavours {
        set vt [expr {$flavour eq "L" ? "LVT" : $flavour eq "SL" ? "SLVT" : "RVT"}]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return [lsort -unique $files]
}

# Cells kept out of every optimisation. The x1p and xp cells are the kit's own
# congestion list, DFFHQx4 has no scan twin, and RVT serves only as the driver.
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}
set dont_use_synth  [concat $dont_use {SDF* ICG*}]
set slvt_cells      {*_ASAP7_75t_SL}

set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set buffer_cell     {BUFx2_ASAP7_75t_L A Y}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set synth_period    941
set abc_driver      BUFx2_ASAP7_75t_L
set abc_load        3.898
set clock_gate      ICGx2_ASAP7_75t_L
set gate_min_bits   16

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze, where the synthesized cells and macros
# filled its L-shaped core to the target utilization. It no longer follows
# each synthesis, so that a netlist change cannot move the die.
set die_width       200.88
set die_height      133.92
set notch_x_size    66.96
set notch_y_size    54.00
set target_util     0.53
set notch_width     [expr {1.0 / 3.0}]
set notch_height    0.40
set core_margin     1.08
set band_height     34.0
set north_height    18.0
set macro_halo      {1.0 0.54}
set channel_density 60
set util_tolerance  0.02
set util_placed_max 0.72
set region_density  0.85
set channel_min     5.0
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25
set port_reach      10.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains     {core_clk 10 rx_fclk_a 2 rx_fclk_b 2 tx_clk 1 ring_clk 1}
set scan_band       5.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_pitch      0.54
set strap_pitch     5.4
set macro_strap     2.16
set top_pitch       21.6
set supply_pitch    10.8
set supply_width    1.6
set macro_top_width 0.544

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.62
set max_fanout      24
set repair_passes   200
set slvt_share_max  0.32

# Global routing capacity by layer, at the route stage and in the ECO. M2
# holds the followpin rails and nearly every pin access, and M3 the first
# turn out of the pins, so both give up most of their capacity to the
# layers above. Unadjusted, M5 to M7 carried under 11% of their tracks.
set layer_adjustment {M2 0.50 M3 0.40 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
