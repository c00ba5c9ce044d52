# ----------------------------------------------------------------------------
# lanner_d2d_eco1.toml : sign-off of release 1.1, an ECO on 1.0
# ----------------------------------------------------------------------------

include = ["signoff/lanner_d2d.limits.toml", "signoff/lanner_d2d_common.toml"]
design  = "build/eco1/design.json"
patience = 4

# The design is the copy of the RTL and bench with eco/ applied (make eco1-src),
# and files.synth its synthesis with the unchanged script, against which the
# routed netlist is proved.
[files]
synth = "build/eco1/synth.v"
odb   = "build/eco1/final.odb"
gds   = "build/eco1/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_53252_", "_53254_", "_58127_", "FILLER_18_609", "FILLER_85_606", "FILLER_86_618",
          "FILLER_104_628", "FILLER_104_655", "FILLER_83_613", "FILLER_84_649",
          "FILLER_84_655", "FILLER_87_643", "FILLER_81_649", "FILLER_108_698",
          "FILLER_46_1730", "FILLER_46_1732", "FILLER_32_1694", "FILLER_16_1740",
          "FILLER_15_1740", "FILLER_114_1588", "FILLER_65_1652", "FILLER_87_1614"]
reason = "Release 1.1 changes only the next state of the two tx_started registers. The three gates that computed the old one (_53252_, _53254_ in module B, _58127_ in module A) drive nothing after the change and are removed. The nineteen fill cells are those that the seventeen new cells replace, each new cell taking the nearest run of fill wide enough for it."

# ----------------------------------------------------------------------------
# Targets of the change, design specification 10.3
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 24

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400
