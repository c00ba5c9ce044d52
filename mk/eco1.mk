# ==============================================================================
# eco1.mk       Release 1.1: functional ECO on the release 1.0 database
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Release 1.0 is built under FLOW_BUILD from the committed RTL and flow, which
# the ECO leaves unchanged. The ECO's sources are a copy of the RTL and bench
# with eco/ applied, and everything it builds is under ECO1_BUILD.
ECO1_BUILD    ?= build/eco1
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_REASON   := $(ECO1_BUILD)/reason
ECO1_PATCHES  := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_COPIED   := $(RTL) $(wildcard tb/*.sv) $(wildcard sim/*.v) design.json
ECO1_LIBS     := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: eco1 eco1-src eco1-synth eco1-cones eco1-change eco1-final eco1-gds eco1-views eco1-late

eco1:        eco1-gds eco1-views
eco1-src:    $(ECO1_BUILD)/src.ok
eco1-synth:  $(ECO1_BUILD)/synth.v
eco1-cones:  $(ECO1_BUILD)/edits.tcl
eco1-change: $(ECO1_BUILD)/eco.odb
eco1-final:  $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/reports/final_ss.txt $(ECO1_BUILD)/reports/final_ff.txt
eco1-gds:    $(ECO1_BUILD)/final.gds

# The views are made by a second make with FLOW_BUILD moved to a folder of
# their own, which would lead the stage rules below to the released flow's
# stages in that folder. That make sets ECO1_VIEWS and reads none of them.
ifndef ECO1_VIEWS

# As backend_step, with the log and run time under ECO1_BUILD
define eco1_step
@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
@echo "eco1 $(1) ..."
@start=$$(date +%s); \
 timeout $(STAGE_TIMEOUT) $(2) > $(ECO1_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/$(1).log; rm -f $@; exit 1; }; \
 echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(ECO1_BUILD)/reports/$(1)_runtime.txt
endef

ECO1_TOOL = env FLOW_BUILD=$(ECO1_BUILD) $(OPENROAD) -threads $(THREADS) -no_init -exit

# ------------------------------------------------------------------------------
# Sources: the released files with the patches applied
# ------------------------------------------------------------------------------
# src holds RTL and bench with both patches, reason the released RTL with the
# new bench, on which the bench case shows the fault. design.json is written
# with the copy's paths, for the sign-off configuration. The stamp holds the
# sums of the sources, so that synthesis follows their content.
$(ECO1_BUILD)/src.hash: $(ECO1_COPIED) $(ECO1_PATCHES) FORCE
	$(update_hash)
$(ECO1_BUILD)/src.ok: $(ECO1_BUILD)/src.hash
	rm -rf $(ECO1_SRC) $(ECO1_REASON)
	mkdir -p $(ECO1_SRC) $(ECO1_REASON)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_REASON)
	cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/eco1_rtl.patch
	cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/eco1_bench.patch
	cd $(ECO1_REASON) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/eco1_bench.patch
	python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; design = json.load(open(prefix + "design.json")); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $(ECO1_BUILD)/design.json
	@cp $(ECO1_BUILD)/src.hash $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the released script
# ------------------------------------------------------------------------------
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.v))

$(ECO1_BUILD)/synth.hash: $(ECO1_BUILD)/src.ok flow/synth.tcl flow/setup.tcl FORCE
	$(update_hash)
$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.hash
	$(call eco1_step,synth,env FLOW_BUILD=$(ECO1_BUILD) FLOW_RTL="$(ECO1_RTL)" $(YOSYS) -c flow/synth.tcl)

# ------------------------------------------------------------------------------
# Changed registers and the cones to copy
# ------------------------------------------------------------------------------
$(ECO1_BUILD)/edits.hash: $(FLOW_BUILD)/final.v $(ECO1_BUILD)/synth.v scripts/eco_cones.py FORCE
	$(update_hash)
$(ECO1_BUILD)/edits.tcl: $(ECO1_BUILD)/edits.hash
	$(call eco1_step,cones,python3 scripts/eco_cones.py --old $(FLOW_BUILD)/final.v --new $(ECO1_BUILD)/synth.v \
	  --liberty $(wildcard $(ECO1_BUILD)/lib/*.lib) $(ECO1_LIBS) --hold scan_en=0 --hold scan_mode=0 \
	  --ignore-port 'scan_out*' --prefix eco1_ --inverter INVx1_ASAP7_75t_L --max-changed 4 \
	  --tcl $@ --report $(ECO1_BUILD)/reports/cones.txt)

# ------------------------------------------------------------------------------
# The change on the routed database, then fill, netlist and GDS
# ------------------------------------------------------------------------------
$(ECO1_BUILD)/eco.hash: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(ECO1_BUILD)/edits.tcl \
                        flow/eco_change.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(ECO1_BUILD)/eco.odb: $(ECO1_BUILD)/eco.hash
	$(call eco1_step,change,env ECO_START=$(FLOW_BUILD)/final.odb ECO_SPEF=$(FLOW_BUILD)/final.spef \
	  ECO_EDITS=$(ECO1_BUILD)/edits.tcl $(ECO1_TOOL) flow/eco_change.tcl)

$(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb ;

$(ECO1_BUILD)/final.hash: $(ECO1_BUILD)/eco.odb flow/final.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/final.hash
	$(call eco1_step,final,$(ECO1_TOOL) flow/final.tcl)
	$(call eco1_step,final_netlist,$(YOSYS) -q -p "read_verilog $(ECO1_BUILD)/final.v")

$(ECO1_BUILD)/reports/final_%.txt: $(ECO1_BUILD)/final.odb
	$(call eco1_step,final_$*,env REPORT_CORNER=$* $(ECO1_TOOL) flow/final.tcl)

$(ECO1_BUILD)/final.def: $(ECO1_BUILD)/final.odb ;

$(ECO1_BUILD)/gds.hash: $(ECO1_BUILD)/final.def flow/gds.tcl flow/setup.tcl FORCE
	$(update_hash)
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/gds.hash
	$(call eco1_step,gds,env FLOW_BUILD=$(ECO1_BUILD) $(OPENROAD) -threads 1 -no_init -exit flow/gds.tcl)

endif

# ------------------------------------------------------------------------------
# Hand-off views of the ECO's database
# ------------------------------------------------------------------------------
# The views get a build folder of their own, beside the flow's
eco1-views: $(ECO1_BUILD)/final.odb
	$(MAKE) -j3 views ECO1_VIEWS=1 FLOW_BUILD=$(ECO1_BUILD)/handoff VIEWS_DB=$(ECO1_BUILD)/final.odb \
	  VIEWS_THREADS=$(or $(VIEWS_THREADS),4)

# ------------------------------------------------------------------------------
# The fault under late synchronizer resolution
# ------------------------------------------------------------------------------
# The model lets half of the changes of the transmit write pointer reach
# tx_clk one edge late. rejoin_late fails on the 1.0 RTL, the ECO's reason,
# and passes on 1.1, as does the workload. module_enable under the same model
# still fails on 1.1 when stores start on a module with the FIFO's last entry
# of margin taken (review R26). It stays in as a listed miss, expected to
# fail, until the transmit FIFO gets its margin back.
ECO1_LATE      := +late_sync=u_tx_fifo.u_wr_gray_sync +late_prob=0.5 +late_seed=1
ECO1_LATE_TEXT := valid low in a link cycle without a STOP before it

eco1-late: $(ECO1_BUILD)/src.ok
	tests/late_sync/run.sh --expect-fail --fail-text "$(ECO1_LATE_TEXT)" --out $(ECO1_BUILD)/late_reason \
	  $(ECO1_REASON) "+test=rejoin_late +seed=13 $(ECO1_LATE)"
	tests/late_sync/run.sh --fail-text "$(ECO1_LATE_TEXT)" --out $(ECO1_BUILD)/late_fixed $(ECO1_SRC) \
	  "+test=rejoin_late +seed=13 $(ECO1_LATE)" \
	  "+test=workload +seed=1 $(ECO1_LATE)" \
	  "fail:+test=module_enable +seed=5 +lag_b=120 $(ECO1_LATE)"
