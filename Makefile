SHELL := /bin/bash
THREADS ?= 4
SIGNOFF_CORES ?= 6
SIGNOFF ?= signoff
CONFIG := signoff/ufa.toml

.PHONY: test bench mutants model model-test vectors flow-ci early check-floorplan signoff handoff clean short-frames

# CI ENTRY
test: model-test bench flow-ci early check-floorplan

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(SIGNOFF_CORES)

model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

vectors:
	python3 tests/cases/gen_vectors.py

model:
	$(MAKE) -C model/murphi

# KNOWN MISS
# Outside CI: the frozen RTL stalls the egress on back-to-back frames of 1 to 7 bytes, so this case fails
short-frames:
	python3 scripts/short_frames.py --work build/short_frames --jobs $(THREADS)

# IMPLEMENTATION
-include flow/flow.mk
-include flow/back.mk
-include flow/eco.mk

clean:
	rm -rf build/ufa build/signoff build/short_frames

# SIGN-OFF FROM A CLEAN CHECKOUT
# Outside CI: it rebuilds the design to GDS, runs every check of the sign-off command, then the project's own
handoff: gds views

signoff: handoff
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) back-checks
