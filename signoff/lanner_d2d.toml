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
