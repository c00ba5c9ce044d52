# ==============================================================================
# eco14.mk      Release 1.4: metal-only change on the release 1.3 database
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Release 1.3 is built under FLOW_BUILD from the committed RTL and flow, which
# the change leaves as they are. The change's sources are a copy of the RTL
# and bench with eco/eco14_rtl.patch applied, and all that it builds is under
# ECO14_BUILD.
ECO14_BUILD   ?= build/eco14
ECO14_SRC     := $(ECO14_BUILD)/src
ECO14_PATCH   := eco/eco14_rtl.patch
ECO14_COPIED  := $(RTL) $(wildcard tb/*.sv) $(wildcard sim/*.v) design.json
ECO14_RTL      = $(sort $(wildcard $(ECO14_SRC)/rtl/*.v))

.PHONY: eco14 eco14-src eco14-synth eco14-change eco14-final eco14-gds eco14-views

eco14:        eco14-final eco14-gds eco14-views
eco14-src:    $(ECO14_BUILD)/src.ok
eco14-synth:  $(ECO14_BUILD)/synth.v
eco14-change: $(ECO14_BUILD)/eco.odb
eco14-final:  $(ECO14_BUILD)/final.odb $(ECO14_BUILD)/reports/final_ss.txt $(ECO14_BUILD)/reports/final_ff.txt
eco14-gds:    $(ECO14_BUILD)/final.gds

# The views are made by a second make with FLOW_BUILD moved to a folder of
# their own, which would lead the stage rules below to the released flow's
# stages in that folder. That make sets ECO14_VIEWS and reads none of them.
ifndef ECO14_VIEWS

# As backend_step, with the log and run time under ECO14_BUILD
define eco14_step
@mkdir -p $(ECO14_BUILD)/logs $(ECO14_BUILD)/reports
@echo "eco14 $(1) ..."
@start=$$(date +%s); \
 timeout $(STAGE_TIMEOUT) $(2) > $(ECO14_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(ECO14_BUILD)/logs/$(1).log; rm -f $@; exit 1; }; \
 echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(ECO14_BUILD)/reports/$(1)_runtime.txt
endef

ECO14_TOOL = env FLOW_BUILD=$(ECO14_BUILD) $(OPENROAD) -threads $(THREADS) -no_init -exit

# ------------------------------------------------------------------------------
# Sources: the released files with the patch applied
# ------------------------------------------------------------------------------
# design.json is written with the copy's paths, for the sign-off
# configuration. The stamp holds the sums of the sources, so that synthesis
# follows their content.
$(ECO14_BUILD)/src.hash: $(ECO14_COPIED) $(ECO14_PATCH) FORCE
	$(update_hash)
$(ECO14_BUILD)/src.ok: $(ECO14_BUILD)/src.hash
	rm -rf $(ECO14_SRC)
	mkdir -p $(ECO14_SRC)
	cp --parents $(ECO14_COPIED) $(ECO14_SRC)
	cd $(ECO14_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO14_PATCH)
	python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; design = json.load(open(prefix + "design.json")); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO14_SRC) $(ECO14_BUILD)/design.json
	@cp $(ECO14_BUILD)/src.hash $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the released script
# ------------------------------------------------------------------------------
$(ECO14_BUILD)/synth.hash: $(ECO14_BUILD)/src.ok flow/synth.tcl flow/setup.tcl FORCE
	$(update_hash)
$(ECO14_BUILD)/synth.v: $(ECO14_BUILD)/synth.hash
	$(call eco14_step,synth,env FLOW_BUILD=$(ECO14_BUILD) FLOW_RTL="$(ECO14_RTL)" $(YOSYS) -c flow/synth.tcl)

# ------------------------------------------------------------------------------
# The change on the routed database, then netlist, extraction and GDS
# ------------------------------------------------------------------------------
# The start is release 1.3's final database, fill included. Its SHA-256 goes
# into the reports, for the record of the run.
ECO14_START ?= $(FLOW_BUILD)/final.odb

$(ECO14_BUILD)/eco.hash: $(ECO14_START) $(ECO14_BUILD)/synth.v flow/eco_metal.tcl flow/route_access.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(ECO14_BUILD)/eco.odb: $(ECO14_BUILD)/eco.hash
	@mkdir -p $(ECO14_BUILD)/reports
	sha256sum $(ECO14_START) > $(ECO14_BUILD)/reports/start.sha256
	$(call eco14_step,change,env ECO_START=$(ECO14_START) $(ECO14_TOOL) flow/eco_metal.tcl)

$(ECO14_BUILD)/final.hash: $(ECO14_BUILD)/eco.odb flow/final.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(ECO14_BUILD)/final.odb: $(ECO14_BUILD)/final.hash
	$(call eco14_step,final,$(ECO14_TOOL) flow/final.tcl)
	$(call eco14_step,final_netlist,$(YOSYS) -q -p "read_verilog $(ECO14_BUILD)/final.v")

$(ECO14_BUILD)/reports/final_%.txt: $(ECO14_BUILD)/final.odb
	$(call eco14_step,final_$*,env REPORT_CORNER=$* $(ECO14_TOOL) flow/final.tcl)

$(ECO14_BUILD)/final.def $(ECO14_BUILD)/final.v: $(ECO14_BUILD)/final.odb ;

$(ECO14_BUILD)/gds.hash: $(ECO14_BUILD)/final.def flow/gds.tcl flow/setup.tcl FORCE
	$(update_hash)
$(ECO14_BUILD)/final.gds: $(ECO14_BUILD)/gds.hash
	$(call eco14_step,gds,env FLOW_BUILD=$(ECO14_BUILD) $(OPENROAD) -threads 1 -no_init -exit flow/gds.tcl)

endif

# ------------------------------------------------------------------------------
# Hand-off views of the changed database
# ------------------------------------------------------------------------------
# The change keeps every chain, so the chain list is release 1.3's, copied
# here: in the second make the chain rule would lead to the flow's stages.
eco14-views: $(ECO14_BUILD)/final.odb $(FLOW_BUILD)/chains_tree.txt
	$(MAKE) -j3 views-lef views-netlist views-spef views-sdc views-lib views-compare ECO14_VIEWS=1 \
	  FLOW_BUILD=$(ECO14_BUILD)/handoff VIEWS_DB=$(ECO14_BUILD)/final.odb VIEWS_THREADS=$(or $(VIEWS_THREADS),4)
	cp $(FLOW_BUILD)/chains_tree.txt $(ECO14_BUILD)/handoff/views/lanner_d2d_chains.txt

# ------------------------------------------------------------------------------
# The bench with the specification's valid timing at a reset
# ------------------------------------------------------------------------------
# The locked bench requires a module's valid to be low at the first falling
# edge of its forwarded clock after the module's reset asserts. From release
# 1.4 valid falls at the third rising edge of tx_clk (design specification
# 13.2), so six of the twelve runs fail on that check alone and are listed in
# tb/pending. The relaxed copy is the 1.4 copy with that one check moved to
# the specification's 3 ns. On it the twelve runs must pass under the late
# synchronizer model, and so must review R27's case, with the model on the
# PHY reset synchronizers too, which fails on release 1.3 (make late-bench).
ECO14_RELAXED       := $(ECO14_BUILD)/relaxed
ECO14_RELAX_PATCH   := tests/cases/bench_valid_low_1_4.patch

.PHONY: eco14-relaxed eco14-late

eco14-relaxed: $(ECO14_BUILD)/relaxed.ok

$(ECO14_BUILD)/relaxed.ok: $(ECO14_BUILD)/src.ok $(ECO14_RELAX_PATCH)
	rm -rf $(ECO14_RELAXED)
	cp -r $(ECO14_SRC) $(ECO14_RELAXED)
	cd $(ECO14_RELAXED) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO14_RELAX_PATCH)
	sed 's#$(ECO14_SRC)/#$(ECO14_RELAXED)/#g' $(ECO14_BUILD)/design.json > $(ECO14_BUILD)/relaxed.json
	grep -q '$(ECO14_RELAXED)/tb/lanner_d2d_tb.sv' $(ECO14_BUILD)/relaxed.json
	touch $@

eco14-late: $(ECO14_BUILD)/relaxed.ok
	tests/late_sync/run.sh --design-runs --fail-text "$(LATE_PHY_TEXT)" --out $(ECO14_BUILD)/late \
	  $(ECO14_RELAXED) "$(LATE_PHY_RUN)"

# ------------------------------------------------------------------------------
# Reset paths into the launch register, through clear arcs too
# ------------------------------------------------------------------------------
# One OpenROAD session per corner on a final database and its SPEF. On
# release 1.3's database (PATHS_DB=build/flow/final.odb) the search with
# clear arcs misses setup at SS, which is the check's failing case.
PATHS_DB      ?= $(ECO14_BUILD)/final.odb
PATHS_SPEF    ?= $(basename $(PATHS_DB)).spef
PATHS_OUT     ?= build/checks/reset_paths/$(notdir $(patsubst %/,%,$(dir $(PATHS_DB))))

.PHONY: reset-paths
reset-paths:
	@mkdir -p $(PATHS_OUT)
	@for corner in ss ff; do \
	  echo "reset paths at $$corner ..."; \
	  env PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) PATHS_CORNER=$$corner PATHS_OUT=$(PATHS_OUT) \
	    timeout $(SESSION_TIMEOUT) $(OPENROAD) -threads 2 -no_init -exit scripts/reset_paths.tcl \
	    > $(PATHS_OUT).$$corner.log 2>&1 || { tail -15 $(PATHS_OUT).$$corner.log; exit 1; }; \
	  cat $(PATHS_OUT)/summary_$$corner.txt; \
	done
