# ==============================================================================
# project.mk    Bench, models and landing checks
# ==============================================================================

.PHONY: ci signoff bench tag-stops unit model

# Landing checks, the command that .ci/run calls
ci:
	scripts/ci.sh

# Whole sign-off: the flow to GDS, the views, the sign-off command and the
# project's own checks of the final layout. It takes hours and runs outside CI.
signoff:
	scripts/signoff.sh

# Top-level testbench through the sign-off command, in its own folder
bench:
	signoff run signoff/lanner_d2d.toml --only lock,design,bench --out build/bench -j 4

# Far-die stops after the early flits of every tag, a bench of its own that
# is too long for the twelve sign-off runs; --fault also runs the planted
# tracker fault, which must fail
tag-stops:
	tests/tag_stops/run.sh --fault

# Unit benches and proofs
unit:
	tests/unit/run.sh
	tests/unit/rx_path/run.sh
	tests/unit/tx/run.sh
	tests/unit/link/run.sh
	tests/formal/run.sh

# Murphi models of the protocol, outside CI (Debian package rumur)
model:
	@command -v rumur > /dev/null || apt-get install -y -qq rumur > /dev/null
	model/run.sh
