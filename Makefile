SHELL := bash
.DEFAULT_GOAL := help
NUM_CORES ?= 4
export NUM_CORES

include $(sort $(wildcard mk/*.mk))

SIGNOFF = signoff run signoff/lsc.toml

.PHONY: help ci function early signoff

help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   whole rebuild to GDS and sign-off of both revisions"
	@echo "make model     Murphi models (outside CI)"

# Sign-off on the sources alone: lock, design.json, bench and mutants.
function:
	$(SIGNOFF) --only lock,design,bench,mutants

early: place
	$(SIGNOFF) --early build/lsc/placed.odb

ci: function check-floorplan-selftest early check-floorplan
