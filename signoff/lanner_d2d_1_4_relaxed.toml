# ----------------------------------------------------------------------------
# lanner_d2d_1_4_relaxed.toml : release 1.4 against the relaxed bench copy
# ----------------------------------------------------------------------------

# Six of the twelve bench runs fail on release 1.4 on one check of the
# locked bench, which wants a module's valid low at the first falling edge
# of its forwarded clock after the module's reset asserts, where release 1.4
# holds it until the third tx_clk edge (design specification 13.2). They
# stand in tb/pending, and coverage, mutants and gate-level runs, which need
# every run to pass, cannot judge 1.4 through the locked bench. This
# configuration runs those checks on the copy made by make eco14-relaxed, in
# which that one check allows 3 ns (tests/cases/bench_valid_low_1_4.patch).
# It is a measurement, not the release's sign-off.

include = ["signoff/lanner_d2d.limits.toml", "signoff/lanner_d2d_common.toml"]
design  = "build/eco14/relaxed.json"
patience = 4

[files]
synth = "build/eco14/synth.v"
odb   = "build/eco14/final.odb"
gds   = "build/eco14/final.gds"
