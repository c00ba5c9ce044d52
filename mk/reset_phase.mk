# ==============================================================================
# reset_phase.mk    Reset assertion at every phase of tx_clk
# ==============================================================================

# ------------------------------------------------------------------------------
# Transmit pins under core and PHY resets at every tx_clk phase
# ------------------------------------------------------------------------------
# RTL of the source folder SRC by default, rtl/ for SRC=. and release 1.4's
# copy for SRC=build/eco14/src. NETLIST takes a Verilog netlist or an
# OpenROAD database instead.
SRC ?= .

.PHONY: reset-phase reset-phase-reason
reset-phase:
	scripts/reset_phase.sh $(if $(NETLIST),--netlist $(NETLIST),--src $(SRC))

# Release 1.3's launch valid clears as its module reset falls, so a PHY reset
# in mid-cycle changes tx_a_valid between edges (review R29). That run must
# fail here with this text, on rtl/ or on a 1.3 netlist given as NETLIST.
RESET_PHASE_TEXT := tx_a_valid changed 350 ps after the last rising edge of tx_clk, case phy_a_rst_n at 350 ps

reset-phase-reason:
	scripts/reset_phase.sh $(if $(NETLIST),--netlist $(NETLIST),--src .) --expect-fail --fail-text "$(RESET_PHASE_TEXT)"
