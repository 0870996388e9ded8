# ==============================================================================
# Makefile  Build, test and sign-off entry points of skinkor_oam
# ==============================================================================

SIGNOFF_CONFIG := signoff/skinkor_oam.toml
PYTHON         ?= python3

.PHONY: test lock model-test floorplan-test flow-ci function place early signoff clean

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: model-test function flow-ci floorplan-test

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out build/signoff_lock

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

floorplan-test:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

flow-ci:
	$(MAKE) -C flow ci NUM_CORES=8

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

place:
	$(MAKE) -C flow place

early:
	$(MAKE) -C flow early

signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff_function build/signoff_early
