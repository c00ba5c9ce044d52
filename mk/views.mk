# ==============================================================================
# views.mk      Hand-off views of the final database
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The views are extracted from the routed database, which make builds first
# through the whole flow. A trial names its own database in VIEWS_DB, outside
# the final stage's target, and takes VIEWS_PARASITICS=placement when that
# database is not routed.
VIEWS_DB          ?= $(FLOW_BUILD)/final.odb
VIEWS_PARASITICS  ?= extract
VIEWS_THREADS     ?= 2
VIEWS_TIMEOUT     ?= 3600

VIEWS_DIR         := $(FLOW_BUILD)/views
# Corners run from slow to fast, the order in which the Liberty check
# compares them.
VIEWS_CORNERS     := ss tt ff
VIEWS_MODES       := func shift
SIGNOFF_SDC       := /opt/signoff/sdc.tcl
VIEWS_SCRIPTS     := flow/views.tcl flow/views_lib.tcl flow/setup.tcl
VIEWS_TIMING      := $(VIEWS_DIR)/lanner_d2d.spef $(FLOW_BUILD)/views_spef.ok \
                     $(FLOW_COMMON) $(SIGNOFF_SDC)
VIEWS_PORTS       := $(foreach corner,$(VIEWS_CORNERS),$(corner)_model $(corner)_signoff)

VIEWS_RUN = env VIEWS_DB=$(VIEWS_DB) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_THREADS=$(VIEWS_THREADS) \
            VIEWS_CORNERS="$(VIEWS_CORNERS)" timeout $(VIEWS_TIMEOUT) $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -exit flow/views.tcl

.PHONY: views views-lef views-netlist views-spef views-sdc views-lib views-compare views-chains views-selftest

views:         views-lef views-netlist views-spef views-sdc views-lib views-compare views-chains
views-lef:     $(FLOW_BUILD)/views_lef.ok
views-netlist: $(FLOW_BUILD)/views_netlist.ok
views-spef:    $(FLOW_BUILD)/views_spef.ok
views-sdc:     $(VIEWS_MODES:%=$(FLOW_BUILD)/views_sdc_%.ok)
views-lib:     $(FLOW_BUILD)/views_lib.ok
views-compare: $(FLOW_BUILD)/views_compare.ok
views-chains:  $(VIEWS_DIR)/lanner_d2d_chains.txt

# A view is rebuilt when the content of its inputs changes, scripts included.
# Its check leaves an .ok stamp, so a view that failed its check is checked
# again on the next run and holds back the views made from it.
$(FLOW_BUILD)/views_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "parasitics $(VIEWS_PARASITICS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The cts stage's chain list, which the scan shift test reads with the final
# database
$(VIEWS_DIR)/lanner_d2d_chains.txt: $(FLOW_BUILD)/chains_tree.txt $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# LEF and netlist
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/views_lef.hash: $(VIEWS_DB) $(VIEWS_SCRIPTS) FORCE
	$(update_hash)
$(VIEWS_DIR)/lanner_d2d.lef: $(FLOW_BUILD)/views_lef.hash
	$(call run_step,views_lef,VIEW=lef $(VIEWS_RUN))
$(FLOW_BUILD)/views_lef.ok: $(VIEWS_DIR)/lanner_d2d.lef $(FLOW_BUILD)/views_lef.hash
	$(call run_step,views_lef_check,VIEW=lef-check $(VIEWS_RUN))
	@touch $@

$(FLOW_BUILD)/views_netlist.hash: $(VIEWS_DB) $(VIEWS_SCRIPTS) FORCE
	$(update_hash)
$(VIEWS_DIR)/lanner_d2d.v: $(FLOW_BUILD)/views_netlist.hash
	$(call run_step,views_netlist,VIEW=netlist $(VIEWS_RUN))
$(FLOW_BUILD)/views_netlist.ok: $(VIEWS_DIR)/lanner_d2d.v $(FLOW_BUILD)/views_netlist.hash
	$(call run_step,views_netlist_check,VIEW=netlist-check $(VIEWS_RUN))
	@touch $@

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/views_spef.hash: $(VIEWS_DB) $(VIEWS_SCRIPTS) $(FLOW_BUILD)/views_settings.txt FORCE
	$(update_hash)
$(VIEWS_DIR)/lanner_d2d.spef: $(FLOW_BUILD)/views_spef.hash
	$(call run_step,views_spef,VIEW=spef $(VIEWS_RUN))
$(FLOW_BUILD)/views_spef.ok: $(VIEWS_DIR)/lanner_d2d.spef $(FLOW_BUILD)/views_spef.hash
	$(call run_step,views_spef_check,VIEW=spef-check $(VIEWS_RUN))
	@touch $@

# ------------------------------------------------------------------------------
# Constraints, one flat file per mode
# ------------------------------------------------------------------------------
$(VIEWS_MODES:%=$(FLOW_BUILD)/views_sdc_%.hash): $(FLOW_BUILD)/views_sdc_%.hash: $(VIEWS_DB) $(VIEWS_SCRIPTS) $(VIEWS_TIMING) FORCE
	$(update_hash)
$(VIEWS_MODES:%=$(VIEWS_DIR)/lanner_d2d_%.sdc): $(VIEWS_DIR)/lanner_d2d_%.sdc: $(FLOW_BUILD)/views_sdc_%.hash
	$(call run_step,views_sdc_$*,VIEW=sdc VIEW_MODE=$* $(VIEWS_RUN))
$(VIEWS_MODES:%=$(FLOW_BUILD)/views_sdc_%.ok): $(FLOW_BUILD)/views_sdc_%.ok: $(VIEWS_DIR)/lanner_d2d_%.sdc $(FLOW_BUILD)/views_sdc_%.hash
	$(call run_step,views_sdc_$*_check,VIEW=sdc-check VIEW_MODE=$* $(VIEWS_RUN))
	@touch $@

# ------------------------------------------------------------------------------
# Liberty, one session per corner
# ------------------------------------------------------------------------------
$(VIEWS_CORNERS:%=$(FLOW_BUILD)/views_lib_%.hash): $(FLOW_BUILD)/views_lib_%.hash: $(VIEWS_DB) $(VIEWS_SCRIPTS) $(VIEWS_TIMING) FORCE
	$(update_hash)
$(VIEWS_CORNERS:%=$(VIEWS_DIR)/lanner_d2d_%.lib): $(VIEWS_DIR)/lanner_d2d_%.lib: $(FLOW_BUILD)/views_lib_%.hash
	$(call run_step,views_lib_$*,VIEW=lib VIEW_CORNER=$* $(VIEWS_RUN))
$(FLOW_BUILD)/views_lib.ok: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/lanner_d2d_%.lib) $(VIEWS_CORNERS:%=$(FLOW_BUILD)/views_lib_%.hash)
	$(call run_step,views_lib_check,VIEW=lib-check $(VIEWS_RUN))
	@touch $@

# ------------------------------------------------------------------------------
# Liberty against the block's own timing, two sessions a corner
# ------------------------------------------------------------------------------
$(VIEWS_PORTS:%=$(FLOW_BUILD)/views_ports_%.hash): $(FLOW_BUILD)/views_ports_%.hash: $(VIEWS_DB) $(VIEWS_SCRIPTS) $(VIEWS_TIMING) FORCE
	$(update_hash)
$(VIEWS_PORTS:%=$(FLOW_BUILD)/reports/views_ports_%.txt): $(FLOW_BUILD)/reports/views_ports_%.txt: $(FLOW_BUILD)/views_ports_%.hash
	$(call run_step,views_ports_$*,VIEW=ports VIEW_CORNER=$(word 1,$(subst _, ,$*)) VIEW_CONDITIONS=$(word 2,$(subst _, ,$*)) $(VIEWS_RUN))
$(FLOW_BUILD)/views_compare.ok: $(VIEWS_PORTS:%=$(FLOW_BUILD)/reports/views_ports_%.txt) $(FLOW_BUILD)/views_lib.ok
	$(call run_step,views_compare,VIEW=lib-compare $(VIEWS_RUN))
	@touch $@

# ------------------------------------------------------------------------------
# Checks on bad views
# ------------------------------------------------------------------------------
# Each check is run on a broken copy of a good view and must reject it with
# its own message.
VIEWS_BAD := $(FLOW_BUILD)/views_selftest

define expect_rejection
@mkdir -p $(FLOW_BUILD)/logs
@if $(2) > $(FLOW_BUILD)/logs/views_selftest_$(1).log 2>&1; then \
     echo "$(1): the check passed a bad view"; exit 1; fi
@grep -q "$(3)" $(FLOW_BUILD)/logs/views_selftest_$(1).log || \
     { tail -5 $(FLOW_BUILD)/logs/views_selftest_$(1).log; echo "$(1): rejected for another reason"; exit 1; }
@echo "$(1): rejected"
endef

views-selftest: views
	@mkdir -p $(VIEWS_BAD)
	@sed '/^    LAYER M3 ;$$/a\      RECT  150.000 10.000 160.000 20.000 ;' $(VIEWS_DIR)/lanner_d2d.lef > $(VIEWS_BAD)/notch.lef
	$(call expect_rejection,lef_notch,VIEW=lef-check VIEW_FILE=$(VIEWS_BAD)/notch.lef $(VIEWS_RUN),over the notch)
	@sed '/^    LAYER OVERLAP ;$$/,+1d' $(VIEWS_DIR)/lanner_d2d.lef > $(VIEWS_BAD)/rectangle.lef
	$(call expect_rejection,lef_outline,VIEW=lef-check VIEW_FILE=$(VIEWS_BAD)/rectangle.lef $(VIEWS_RUN),no OVERLAP outline)
	@sed '/^    LAYER M5 ;$$/,+2d' $(VIEWS_DIR)/lanner_d2d.lef > $(VIEWS_BAD)/open_m5.lef
	$(call expect_rejection,lef_cover,VIEW=lef-check VIEW_FILE=$(VIEWS_BAD)/open_m5.lef $(VIEWS_RUN),no cover on M5)
	@awk '/^  PIN core_clk$$/ { inside = 1 } inside && /^ +RECT / { $$0 = "        RECT  100.000 100.000 100.024 100.240 ;"; inside = 0 } 1' \
	     $(VIEWS_DIR)/lanner_d2d.lef > $(VIEWS_BAD)/inner_pin.lef
	$(call expect_rejection,lef_pin,VIEW=lef-check VIEW_FILE=$(VIEWS_BAD)/inner_pin.lef $(VIEWS_RUN),is not on the north)
	@head -n -1 $(VIEWS_DIR)/lanner_d2d.v > $(VIEWS_BAD)/truncated.v
	$(call expect_rejection,netlist,VIEW=netlist-check VIEW_FILE=$(VIEWS_BAD)/truncated.v $(VIEWS_RUN),ERROR)
	@sed '0,/\.VSS(VSS)/s//.VSS(VDD)/' $(VIEWS_DIR)/lanner_d2d_power.v > $(VIEWS_BAD)/swapped_supply.v
	$(call expect_rejection,power_netlist,VIEW=netlist-check VIEW_POWER_FILE=$(VIEWS_BAD)/swapped_supply.v $(VIEWS_RUN),does not connect VSS)
	@awk '/^\*D_NET/ { count++ } count != 100' $(VIEWS_DIR)/lanner_d2d.spef > $(VIEWS_BAD)/missing_net.spef
	$(call expect_rejection,spef,VIEW=spef-check VIEW_FILE=$(VIEWS_BAD)/missing_net.spef $(VIEWS_RUN),loaded drivers without parasitics)
	@grep -v '^set_clock_uncertainty' $(VIEWS_DIR)/lanner_d2d_func.sdc > $(VIEWS_BAD)/no_uncertainty.sdc
	$(call expect_rejection,sdc,VIEW=sdc-check VIEW_MODE=func VIEW_FILE=$(VIEWS_BAD)/no_uncertainty.sdc $(VIEWS_RUN),differs from the source)
	$(call expect_rejection,lib,VIEW=lib-check VIEW_FILE="$(VIEWS_DIR)/lanner_d2d_ss.lib $(VIEWS_DIR)/lanner_d2d_ss.lib $(VIEWS_DIR)/lanner_d2d_ff.lib" $(VIEWS_RUN),not of their own corners)
	@sed 's/typical-only/typical/' $(VIEWS_DIR)/lanner_d2d_ss.lib > $(VIEWS_BAD)/no_estimate.lib
	$(call expect_rejection,lib_basis,VIEW=lib-check VIEW_FILE="$(VIEWS_BAD)/no_estimate.lib $(VIEWS_DIR)/lanner_d2d_tt.lib $(VIEWS_DIR)/lanner_d2d_ff.lib" $(VIEWS_RUN),as estimates)
	$(call expect_rejection,lib_compare,VIEW=lib-compare VIEW_FILE="$(VIEWS_DIR)/lanner_d2d_ff.lib $(VIEWS_DIR)/lanner_d2d_tt.lib $(VIEWS_DIR)/lanner_d2d_ss.lib" VIEW_REPORT=$(VIEWS_BAD)/lib_compare.txt $(VIEWS_RUN),differs from the block's timing)
