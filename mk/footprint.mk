# ==============================================================================
# footprint.mk     Frozen outline and pins of release 1.0
# ==============================================================================

# The footprint is committed, and later releases are held to it by the
# sign-off's frozen check. It is written only from the release 1.0 final
# database, which the hash prefix names, so that a later build cannot
# replace it by mistake.
FOOTPRINT_DB   ?= $(FLOW_BUILD)/final.odb
FOOTPRINT_HASH := 2229d88c0370a9c4
FOOTPRINT_DEF  := signoff/footprint_1_0.def

.PHONY: footprint
footprint:
	@test -f $(FOOTPRINT_DB) || { echo "no database $(FOOTPRINT_DB)"; exit 1; }
	@sha256sum $(FOOTPRINT_DB) | grep -q '^$(FOOTPRINT_HASH)' \
	  || { echo "$(FOOTPRINT_DB) is not the release 1.0 final database ($(FOOTPRINT_HASH)...)"; exit 1; }
	env FOOTPRINT_DB=$(FOOTPRINT_DB) FOOTPRINT_OUT=$(FOOTPRINT_DEF).new \
	  timeout 600 $(OPENROAD) -threads 1 -no_init -exit scripts/footprint.tcl
	mv $(FOOTPRINT_DEF).new $(FOOTPRINT_DEF)
