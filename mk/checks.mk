# ==============================================================================
# checks.mk     Reset, scan shift and own timing checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Control outputs after reset, four-state
# ------------------------------------------------------------------------------
# RTL by default. NETLIST takes a Verilog netlist or an OpenROAD database.
# TX_ASSERT_EDGES leaves the transmit valids unsampled in their first edges
# with the reset low, which the synchronized assertion needs (four, design
# specification 13.3).
NETLIST         ?=
TX_ASSERT_EDGES ?= 4

.PHONY: x-reset scan-shift
x-reset:
	scripts/x_after_reset.sh $(if $(NETLIST),--netlist $(NETLIST)) $(if $(TX_ASSERT_EDGES),--tx-assert-edges $(TX_ASSERT_EDGES))

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
# Global placement writes chains.txt with gpl.odb. The cts stage stitches the
# chains again in clock tree order and writes chains_tree.txt, the list of
# every later database.
DB     ?= $(or $(FLOW_BUILD),build/flow)/gpl.odb
CHAINS ?= $(or $(FLOW_BUILD),build/flow)/chains.txt

scan-shift:
	scripts/scan_shift.sh --chains $(CHAINS) $(DB)

# ------------------------------------------------------------------------------
# Lane offsets, clock insertion and skew, SLVT share
# ------------------------------------------------------------------------------
# One OpenROAD session per corner (SS, FF) on the routed database. DB is shared
# with scan-shift, whose default is the placed database, so the default here
# is taken only when DB was not given. SPEF names an extracted SPEF, LIMITS
# overrides limits (LIMITS="skew=60 slvt_share=0.3") and EDIT names a Tcl file
# that each session sources before measuring.
OWN_DB          = $(if $(filter file,$(origin DB)),$(or $(FLOW_BUILD),build/flow)/final.odb,$(DB))
RUN_LABEL      ?= $(notdir $(patsubst %/,%,$(dir $(OWN_DB))))_$(basename $(notdir $(OWN_DB)))_$(shell git rev-parse --short HEAD 2> /dev/null || echo nocommit)
LANE_DOC       ?= doc/lane_offsets.rst
SESSION_TIMEOUT ?= 1800

own_check = python3 scripts/own_checks.py --db $(OWN_DB) --label $(RUN_LABEL) --out build/own_checks \
            --threads 2 --timeout $(SESSION_TIMEOUT) --openroad $(or $(OPENROAD),openroad) \
            $(if $(SPEF),--spef $(SPEF)) $(if $(EDIT),--edit $(EDIT)) $(foreach limit,$(LIMITS),--limit $(limit))

.PHONY: lane-offsets clock-check slvt-share own-checks
lane-offsets:
	$(own_check) --doc $(LANE_DOC) lane-offsets

clock-check:
	$(own_check) clock-check

slvt-share:
	$(own_check) slvt-share

# All three in one session per corner
own-checks:
	$(own_check) --doc $(LANE_DOC) lane-offsets clock-check slvt-share

# ------------------------------------------------------------------------------
# Reset paths into the launch register, through clear arcs too
# ------------------------------------------------------------------------------
# One OpenROAD session per corner on a final database and its SPEF
PATHS_DB      ?= $(FLOW_BUILD)/final.odb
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
