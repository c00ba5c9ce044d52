# ----------------------------------------------------------------------------
# lanner_d2d.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/lanner_d2d.limits.toml", "signoff/lanner_d2d_common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Frozen footprint of release 1.0
# ----------------------------------------------------------------------------
# The start is the footprint written by scripts/footprint.tcl from the 1.0
# final database: die, rows, macros and pins, without standard cells or
# wiring. The spare cells need no exception, since none of the kept kinds
# counts cells, and an exception that matches no change fails the check.

[frozen]
start  = "signoff/footprint_1_0.def"
keep   = ["pins", "pin_order", "outline"]
reason = "The chip's top level takes the new LEF in place of the release 1.0 LEF, so the die, the core, every pin's shape and place, and the pin order on each edge stay as in release 1.0."
