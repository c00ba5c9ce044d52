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
# Clock-domain crossings of the change
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_port_a.u_tx_fifo.storage", "u_port_b.u_tx_fifo.storage"]
to     = ["u_port_a.tx_started", "u_port_b.tx_started"]
reason = "tx_started takes the kind bits of the FIFO word only in a cycle in which tx_read takes that word, after its write pointer has passed u_wr_gray_sync into tx_clk, so the word is stable when read, as for tx_launch_data."

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_53252_", "_53254_", "_58127_"]
reason = "Release 1.1 changes only the next state of the two tx_started registers. The three gates that computed the old one (_53252_, _53254_ in module B, _58127_ in module A) drive nothing after the change and are removed."

# ----------------------------------------------------------------------------
# Targets of the change, design specification 10.3
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 17

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400
