# ==============================================================================
# hold.mk       Hold buffers of a final database by stage and endpoint
# ==============================================================================

HOLD_BUILD   ?= build/flow
HOLD_OUT     ?=
HOLD_LABEL   ?=
HOLD_EDIT    ?=
HOLD_TIMEOUT ?= 1800
HOLD_INPUTS  := final.odb eco.odb route.odb cts.odb final.spef logs/cts.log logs/eco.log

# The table goes to build/hold/<name of the folder above HOLD_BUILD>/ unless
# HOLD_OUT or HOLD_LABEL says otherwise.
.PHONY: hold-table
hold-table:
	@for file in $(HOLD_INPUTS); do \
	  test -f $(HOLD_BUILD)/$$file || { echo "no $(HOLD_BUILD)/$$file"; exit 1; }; \
	done
	env HOLD_BUILD=$(HOLD_BUILD) HOLD_OUT=$(HOLD_OUT) HOLD_LABEL=$(HOLD_LABEL) HOLD_EDIT=$(HOLD_EDIT) \
	  timeout $(HOLD_TIMEOUT) $(OPENROAD) -threads 4 -no_init -exit scripts/hold_buffers.tcl

# ------------------------------------------------------------------------------
# Hold slack by endpoint, and its change between two stages
# ------------------------------------------------------------------------------
# SLACK_SPEF=none times the database on the placement estimate.
SLACK_DB   ?= $(HOLD_BUILD)/final.odb
SLACK_SPEF ?= $(HOLD_BUILD)/final.spef
SLACK_OUT  ?= build/hold/slacks/$(notdir $(basename $(SLACK_DB))).txt

.PHONY: hold-slacks hold-drift
hold-slacks:
	env SLACK_DB=$(SLACK_DB) SLACK_SPEF=$(SLACK_SPEF) SLACK_OUT=$(SLACK_OUT) \
	  timeout $(HOLD_TIMEOUT) $(OPENROAD) -threads 4 -no_init -exit scripts/hold_slacks.tcl

hold-drift:
	python3 scripts/hold_drift.py $(EARLIER) $(LATER)
