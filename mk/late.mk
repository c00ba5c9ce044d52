# ==============================================================================
# late.mk       Bench runs under late synchronizer resolution
# ==============================================================================

LATE_BUILD ?= build/late

.PHONY: late late-bench late-r26 late-r27

late: late-bench late-r26 late-r27

# ------------------------------------------------------------------------------
# The sign-off runs, with the model
# ------------------------------------------------------------------------------
# design.json's twelve runs select the model by their plusargs, and each must
# pass here as in the sign-off bench. The run after them puts the model on
# the PHY reset synchronizers as well, which the twelve leave nominal in the
# runs with a PHY reset in traffic (review R27), and must pass too.
LATE_PHY_RUN  := +test=reset_min +seed=4 +late_sync=* +late_seed=4

late-bench:
	tests/late_sync/run.sh --design-runs --out $(LATE_BUILD)/bench . "$(LATE_PHY_RUN)"

# ------------------------------------------------------------------------------
# Review R27's case on release 1.3's reset timing
# ------------------------------------------------------------------------------
# With release 1.3's launch and FIFO resets, restored on a copy by the case
# patch, the PHY reset run above must fail: a read pointer reset reaches
# core_clk a cycle ahead of mod_down, and the flit writer's slot assertion
# fires.
LATE_R27_SRC  := $(LATE_BUILD)/r27/src
LATE_R27_CASE := tests/cases/launch_reset_1_3.patch
LATE_PHY_TEXT := Assertion failed in lanner_d2d_tb.dut.u_cutter.u_writer_

late-r27:
	rm -rf $(LATE_R27_SRC)
	mkdir -p $(LATE_R27_SRC)
	cp --parents $(RTL) $(wildcard tb/*.sv) $(wildcard sim/*.v) design.json $(LATE_R27_SRC)
	cd $(LATE_R27_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(LATE_R27_CASE)
	tests/late_sync/run.sh --quick --expect-fail --fail-text "$(LATE_PHY_TEXT)" --out $(LATE_BUILD)/r27/out \
	  $(LATE_R27_SRC) "$(LATE_PHY_RUN)"

# ------------------------------------------------------------------------------
# Release 1.1's transmit FIFO depth
# ------------------------------------------------------------------------------
# Release 1.1 is this RTL with TX_FIFO_DEPTH 10, which the case patch sets
# on a copy. Both runs must fail on a valid low of an enabled module (review
# R26): module_enable with the transmit write pointers late, as found on
# 1.1, and the workload with every synchronizer late, as in the sign-off
# runs. The copy is compiled without optimization, since the two runs are
# short and the build dominates.
LATE_R26_SRC    := $(LATE_BUILD)/r26/src
LATE_R26_CASE   := tests/cases/tx_fifo_depth_10.patch
LATE_R26_TEXT   := valid low in a link cycle without a STOP before it
LATE_R26_RUNS   := "+test=module_enable +seed=5 +lag_b=120 +late_sync=u_tx_fifo.u_wr_gray_sync +late_prob=0.5 +late_seed=1" \
                   "+test=workload +seed=1 +late_sync=* +late_seed=1"

late-r26:
	rm -rf $(LATE_R26_SRC)
	mkdir -p $(LATE_R26_SRC)
	cp --parents $(RTL) $(wildcard tb/*.sv) $(wildcard sim/*.v) design.json $(LATE_R26_SRC)
	cd $(LATE_R26_SRC) && patch -s -p0 --no-backup-if-mismatch < $(CURDIR)/$(LATE_R26_CASE)
	grep -q "TX_FIFO_DEPTH = 10" $(LATE_R26_SRC)/rtl/d2d_port.v
	tests/late_sync/run.sh --quick --expect-fail --fail-text "$(LATE_R26_TEXT)" --out $(LATE_BUILD)/r26/out \
	  $(LATE_R26_SRC) $(LATE_R26_RUNS)
