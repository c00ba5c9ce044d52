# ==============================================================================
# backend.mk     Routing, ECO, fill and GDS stages
# ==============================================================================

.PHONY: route eco final gds check-netlist

STAGE_TIMEOUT ?= 4h

route: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/reports/route_ss.txt $(FLOW_BUILD)/reports/route_ff.txt
eco:   $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/reports/final_ss.txt $(FLOW_BUILD)/reports/final_ff.txt
gds:   $(FLOW_BUILD)/final.gds

# As run_step, with a time limit, and the stage's output removed when the
# tool fails, since a database written before a late check fails would
# otherwise pass for a finished stage at the next call.
define backend_step
@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
@echo "$(1) ..."
@start=$$(date +%s); \
 timeout $(STAGE_TIMEOUT) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; rm -f $@; exit 1; }; \
 echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/reports/$(1)_runtime.txt
endef

STAGE_TOOL = $(OPENROAD) -threads $(THREADS) -no_init -exit

# ------------------------------------------------------------------------------
# Route, with timing at one corner a session
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/cts.odb flow/route.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash
	$(call backend_step,route,$(STAGE_TOOL) flow/route.tcl)

$(FLOW_BUILD)/reports/route_%.txt: $(FLOW_BUILD)/route.odb
	$(call backend_step,route_$*,env REPORT_CORNER=$* $(STAGE_TOOL) flow/route.tcl)

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/route.odb flow/eco.tcl flow/eco_round.tcl flow/route_access.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash
	$(call backend_step,eco,$(STAGE_TOOL) flow/eco.tcl)

# ------------------------------------------------------------------------------
# Fill, netlist and final timing
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/eco.odb flow/final.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.hash
	$(call backend_step,final,$(STAGE_TOOL) flow/final.tcl)
	$(call backend_step,final_netlist,$(YOSYS) -q -p "read_verilog $(FLOW_BUILD)/final.v")

# The final netlist must read as Verilog. A name clash (an instance and a net
# of one name) stops Yosys, as tests/cases/final_name_clash.v shows.
NETLIST_FILE ?= $(FLOW_BUILD)/final.v
check-netlist:
	$(YOSYS) -q -p "read_verilog $(NETLIST_FILE)"

$(FLOW_BUILD)/reports/final_%.txt: $(FLOW_BUILD)/final.odb
	$(call backend_step,final_$*,env REPORT_CORNER=$* $(STAGE_TOOL) flow/final.tcl)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;

$(FLOW_BUILD)/gds.hash: $(FLOW_BUILD)/final.def flow/gds.tcl flow/setup.tcl FORCE
	$(update_hash)
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash
	$(call backend_step,gds,$(OPENROAD) -threads 1 -no_init -exit flow/gds.tcl)
