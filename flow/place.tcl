# ==============================================================================
# place.tcl     Electrical repair, legal placement and setup repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage gpl

# Scan enable and scan mode are left free while cells are sized and buffered.
# Held by case analysis, their nets (one load on every flop) get no buffer
# tree, and shift paths would get no repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers and electrical repair, LVT only
# ------------------------------------------------------------------------------
set slvt [get_lib_cells $slvt_cells]
set_dont_use $slvt
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# The kit's Liberty limits leave wide enables and selects unbuffered, which
# costs repair_timing far more time than buffering them here. The fanout bound
# is the flow's own and not part of the constraints.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 20 -cap_margin 20
connect_supplies
detailed_placement

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The chains were stitched at global placement, so the spare flops stay off
# them. The spares take free sites of the legal placement, so no logic cell
# moves for them, and the design repair above leaves their tie nets alone.
source [file join [file dirname [info script]] spares.tcl]
report_checks -path_delay max -scenes ss -format full -fields {fanout capacitance slew}

# ------------------------------------------------------------------------------
# Setup repair, SLVT allowed
# ------------------------------------------------------------------------------
# Clocks are ideal until the tree is built, and an ideal forwarded clock has
# none of its matched delay, so every transmit output fails by about that
# delay. Setup repair would spend itself on them, so they are left out here,
# and the constraints are read again afterwards. The data is matched to its
# clock at the clock tree stage.
set transmit [get_ports {tx_a_valid tx_a_data[*] tx_b_valid tx_b_data[*]}]
set_false_path -setup -to $transmit
unset_dont_use $slvt
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes $repair_passes
unset_path_exceptions -setup -to $transmit
read_sdc $sdc_file
connect_supplies
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage place

# ------------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------------
# Global routing here only measures overflow. The routed guides are not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
