# ============================================================================
# Makefile
# Build, test and sign-off targets of Vryheid-MBF
# ============================================================================
SHELL        := /bin/bash
export PDK_ROOT    ?= /opt/pdk
export FLOW_HOME   ?= /opt/orfs/flow
export TMPDIR      := /tmp
NUM_THREADS  ?= 8
export NUM_THREADS

SIGNOFF      := signoff
LEVELS       := mbf_tile vryheid_mbf

.PHONY: all ci test cases check-floorplan signoff views clean

all: vryheid_mbf-place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
-include flow/mbf_tile/stages.mk
-include flow/vryheid_mbf/stages.mk
include tests/sim.mk

# ----------------------------------------------------------------------------
# Test cases from the reference model
# ----------------------------------------------------------------------------
cases:
	python3 model/generate_cases.py

# ----------------------------------------------------------------------------
# Testbench, mutants and early constraint checks
# ----------------------------------------------------------------------------
test:
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(NUM_THREADS) --only lock,design,bench,mutants --out build/signoff/mbf_tile.test
	$(SIGNOFF) run signoff/vryheid_mbf.toml -j $(NUM_THREADS) --only lock,design,bench,mutants --out build/signoff/vryheid_mbf.test

early: mbf_tile-place mbf_tile-views vryheid_mbf-place
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(NUM_THREADS) --early build/mbf_tile/place.odb
	$(SIGNOFF) run signoff/vryheid_mbf.toml -j $(NUM_THREADS) --early build/vryheid_mbf/place.odb

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------
check-floorplan: vryheid_mbf-check

ci: test fourstate-sim early check-floorplan

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean build, then the project's own runs
# ----------------------------------------------------------------------------
signoff: mbf_tile-gds mbf_tile-views
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(NUM_THREADS)
	$(MAKE) vryheid_mbf-gds
	$(SIGNOFF) run signoff/vryheid_mbf.toml -j $(NUM_THREADS)
	$(MAKE) fourstate-sim scan-shift-sim
	for mode in func shift; do for corner in slow fast; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit flow/flat_timing.tcl || exit 1; done; done
