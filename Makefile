# ==============================================================================
# Makefile     Lanner-D2D build targets
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

YOSYS       ?= yosys
OPENROAD    ?= openroad
THREADS     ?= 8

.PHONY: all
all: place

# ==============================================================================
# Physical flow: synthesis through the clock tree
# ==============================================================================
# Every stage reads the database of the one before and writes its own under
# FLOW_BUILD. A stage reruns when the content of its inputs changes: its .hash
# file holds their SHA-256 sums and is rewritten only when they differ.

FLOW_BUILD  ?= build/flow
RTL         ?= $(sort $(wildcard rtl/*.v))
export FLOW_BUILD
export FLOW_RTL = $(RTL)

FLOW_COMMON := flow/setup.tcl flow/open.tcl sdc/lanner_d2d.sdc
FLOORPLAN_DB ?= $(FLOW_BUILD)/gpl.odb

define update_hash
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Runs one tool step, keeps its log and records its wall time
define run_step
@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
@echo "$(1) ..."
@start=$$(date +%s); \
 $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
 echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/reports/$(1)_runtime.txt
endef

.PHONY: FORCE synth floorplan scan pdn gpl place tree cts check-floorplan picture picture-final clean-flow
FORCE:

synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan:      $(FLOW_BUILD)/scan.odb
pdn:       $(FLOW_BUILD)/pdn.odb
gpl:       $(FLOW_BUILD)/gpl.odb
place:     $(FLOW_BUILD)/place.odb
tree:      $(FLOW_BUILD)/tree.odb
cts:       $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/synth.hash: $(RTL) flow/synth.tcl flow/setup.tcl FORCE
	$(update_hash)
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	@test -n "$(RTL)" || { echo "no RTL under rtl/"; exit 1; }
	$(call run_step,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call run_step,floorplan,$(OPENROAD) -threads $(THREADS) -no_init -exit flow/floorplan.tcl)

$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.hash
	$(call run_step,scan,$(OPENROAD) -threads $(THREADS) -no_init -exit flow/scan.tcl)

$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(call run_step,pdn,$(OPENROAD) -threads $(THREADS) -no_init -exit flow/pdn.tcl)

$(FLOW_BUILD)/gpl.hash: $(FLOW_BUILD)/pdn.odb flow/gpl.tcl flow/stitch.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/gpl.odb: $(FLOW_BUILD)/gpl.hash
	$(call run_step,gpl,$(OPENROAD) -threads $(THREADS) -no_init -exit flow/gpl.tcl)

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/gpl.odb flow/place.tcl flow/spares.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.hash
	$(call run_step,place,$(OPENROAD) -threads $(THREADS) -no_init -exit flow/place.tcl)

$(FLOW_BUILD)/tree.hash: $(FLOW_BUILD)/place.odb flow/clock.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/tree.odb: $(FLOW_BUILD)/tree.hash
	$(call run_step,tree,$(OPENROAD) -threads $(THREADS) -no_init -exit flow/clock.tcl)

$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/tree.odb flow/repair.tcl flow/stitch.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(update_hash)
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash
	$(call run_step,cts,$(OPENROAD) -threads $(THREADS) -no_init -exit flow/repair.tcl)

# The cts stage stitches the chains again in clock tree order
$(FLOW_BUILD)/chains_tree.txt: $(FLOW_BUILD)/cts.odb
	@test -f $@ || { echo "$@ missing: the cts stage writes it"; exit 1; }

# Floorplan, keep-out, pin, macro, scan and layer targets on a placed database.
# The database is not rebuilt here, and a missing one fails the check.
check-floorplan:
	timeout 900 env FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) -threads 1 -no_init -exit scripts/check_floorplan.tcl

# Pictures of the placed and the final database, drawn off screen
picture: $(FLOW_BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=place $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

picture-final: $(FLOW_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1

clean-flow:
	rm -rf $(FLOW_BUILD)

# ==============================================================================
# Bench, models, project checks and landing checks
# ==============================================================================

include mk/checks.mk
include mk/project.mk
include mk/backend.mk
include mk/views.mk
include mk/late.mk
include mk/footprint.mk
include mk/hold.mk
include mk/reset_phase.mk
include mk/rate.mk
