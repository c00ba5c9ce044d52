# ==============================================================================
# scan_and_not_held.tcl     Bad 1.4 database: a chained AND not held in shift
# ==============================================================================

# Moves the reset input of the AND in front of module A's launch valid, which
# sits on the tx_clk chain, from tx_rst_n to module_rst_n, which scan_mode
# does not hold, then writes the database given in BAD_DB.
# check_floorplan.tcl must fail on it with chain 14 broken.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set launch [lindex [lmap inst [$block getInsts] {
    expr {[string match {u_port_a.tx_launch_valid*} [$inst getName]] && [string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}
}] 0]
set gate [[[[$launch findITerm D] getNet] getFirstOutput] getInst]
if {![string match spare_* [$gate getName]]} { error "[$gate getName] is not the change's AND" }
set unheld [$block findNet u_port_a.module_rst_n]
foreach pin {A2 A3} {
    set iterm [$gate findITerm $pin]
    if {$iterm eq "NULL"} continue
    $iterm disconnect
    $iterm connect $unheld
}
write_db $::env(BAD_DB)
