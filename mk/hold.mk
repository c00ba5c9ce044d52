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
