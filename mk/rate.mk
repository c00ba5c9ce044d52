# ==============================================================================
# rate.mk       Store rate of two designs back to back
# ==============================================================================

BACK_TO_BACK_JOBS ?= 8

.PHONY: back-to-back

# ------------------------------------------------------------------------------
# Rate against lag, at two flight times
# ------------------------------------------------------------------------------
# Module B's flits reach the far design the lag later than module A's. A
# flight of 0 captures each flit at the first forwarded clock edge after its
# launch, 2 adds two link cycles in each direction. The case patch must make
# the bench's store check fail.
BACK_TO_BACK_CASE := tests/cases/rx_release_data_bit_flip.patch

back-to-back:
	tests/back_to_back/run.sh --flight 0 --seeds 50 --jobs $(BACK_TO_BACK_JOBS)
	tests/back_to_back/run.sh --flight 2 --seeds 30 --jobs $(BACK_TO_BACK_JOBS)
	tests/back_to_back/run.sh --fault $(BACK_TO_BACK_CASE) --seeds 2 --lags "0 200" --jobs $(BACK_TO_BACK_JOBS)
