# ==============================================================================
# reset_phase.mk    Reset assertion at every phase of tx_clk
# ==============================================================================

# ------------------------------------------------------------------------------
# Transmit pins under core and PHY resets at every tx_clk phase
# ------------------------------------------------------------------------------
# RTL of the source folder SRC, rtl/ by default. NETLIST takes a Verilog
# netlist or an OpenROAD database instead.
SRC ?= .

.PHONY: reset-phase reset-phase-reason
reset-phase:
	scripts/reset_phase.sh $(if $(NETLIST),--netlist $(NETLIST),--src $(SRC))

# Release 1.3's launch valid clears as its module reset falls, so a PHY reset
# in mid-cycle changes tx_a_valid between edges (review R29). The case patch
# restores that RTL on a copy, and the run must fail there with this text.
# NETLIST takes a 1.3 netlist instead.
RESET_PHASE_TEXT := tx_a_valid changed 350 ps after the last rising edge of tx_clk, case phy_a_rst_n at 350 ps
REASON_SRC       := build/checks/reset_reason/src
REASON_CASE      := tests/cases/launch_reset_1_3.patch

reset-phase-reason:
ifdef NETLIST
	scripts/reset_phase.sh --netlist $(NETLIST) --expect-fail --fail-text "$(RESET_PHASE_TEXT)"
else
	rm -rf $(REASON_SRC)
	mkdir -p $(REASON_SRC)
	cp --parents $(RTL) $(wildcard tb/*.sv) $(wildcard sim/*.v) design.json $(REASON_SRC)
	cd $(REASON_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(REASON_CASE)
	scripts/reset_phase.sh --src $(REASON_SRC) --expect-fail --fail-text "$(RESET_PHASE_TEXT)"
endif
