# ==============================================================================
# floorplan_notch_wire.tcl     Bad final database for the floorplan check
# ==============================================================================

# Routes one signal net through the notch and cuts one scan chain, then
# writes the database given in BAD_DB. check_floorplan.tcl must fail on it
# with a keep-out and a scan item.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Wire through the notch
set net   [odb::dbNet_create $block notch_probe]
set wire  [odb::dbWire_create $net]
set layer [$tech findLayer M4]
set die   [$block getDieArea]
set x     [expr {[$die xMax] - 10000}]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr {[$die yMin] + 2000}]
$encoder addPoint $x [expr {[$die yMin] + 20000}]
$encoder end

# Scan chain cut at the SI pin of the first flop that has one
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        $si disconnect
        puts "SI of [$inst getName] cut"
        break
    }
}

write_db $::env(BAD_DB)
