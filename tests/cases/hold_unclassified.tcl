# ==============================================================================
# hold_unclassified.tcl     Hold buffer whose output drives no load
# ==============================================================================

# Sourced by scripts/hold_buffers.tcl through HOLD_EDIT on the final
# database. The new buffer shares the input of the first hold buffer, so it is
# driven, but its output net has no load, and the table must stop on it.
set first ""
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set first $inst
        break
    }
}
if {$first eq ""} { error "no hold buffer to copy" }

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] hold999999]
set output [odb::dbNet_create $block hold999999_out]
[$buffer findITerm A] connect [[$first findITerm A] getNet]
[$buffer findITerm Y] connect $output
$buffer setLocation {*}[$first getLocation]
$buffer setPlacementStatus PLACED
puts "added hold999999 beside [$first getName], output [$output getName] without load"
