# ----------------------------------------------------------------------------
# lanner_d2d_1_4.toml : sign-off of release 1.4, a metal-only change on 1.3
# ----------------------------------------------------------------------------

include = ["signoff/lanner_d2d.limits.toml", "signoff/lanner_d2d_common.toml"]
design  = "build/eco14/design.json"
patience = 4

# The design is the copy of the RTL and bench with eco/eco14_rtl.patch
# applied (make eco14-src), and files.synth its synthesis with the unchanged
# script, against which the routed netlist is proved.
[files]
synth = "build/eco14/synth.v"
odb   = "build/eco14/final.odb"
gds   = "build/eco14/final.gds"

# ----------------------------------------------------------------------------
# Clock-domain crossings of the change
# ----------------------------------------------------------------------------
# The module reset now enters the first stages of u_tx_rst and
# u_phy_rst_sync as data. The common entries already take those crossings:
# core_rst_n by its reset scheme, whose chains these are, and the PHY resets
# by the synchroniser entry of u_phy_rst_sync. An entry of their own here
# would match nothing and fail the check.

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.odb"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "Release 1.4 is a metal-only change: every cell, fill cell and decap of release 1.3 stays in its place, and the clock trees, pins, pin order and outline are those of 1.3."

# ----------------------------------------------------------------------------
# Targets of the change, design specification 13.3
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 401
