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

.PHONY: all ci test cases check-floorplan signoff flat-timing handoff views clean

all: vryheid_mbf-place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
-include flow/mbf_tile/stages.mk
-include flow/vryheid_mbf/stages.mk
include tests/sim.mk
include flow/checks/checks.mk

# ----------------------------------------------------------------------------
# Test cases from the reference model
# ----------------------------------------------------------------------------
cases:
	python3 model/generate_cases.py

# ----------------------------------------------------------------------------
# Testbench, mutants and early constraint checks
# ----------------------------------------------------------------------------
test:
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/mbf_tile.test
	$(SIGNOFF) run signoff/vryheid_mbf.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/vryheid_mbf.test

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
	$(MAKE) flat-timing own-checks

# ----------------------------------------------------------------------------
# Flat timing of both levels from their sign-off outputs
# ----------------------------------------------------------------------------

# Fail once: a tile SDC whose adc_data budget is cut to 4.0 ns must flag
# every tile's adc group as over budget.
#   sed 's/^set adc_budget .*/set adc_budget 4.0/' constraints/mbf_tile/func.sdc > build/flat/cut.sdc
#   FLAT_MODE=func FLAT_CORNER=slow FLAT_TILE_SDC=build/flat/cut.sdc sta -no_init -exit flow/flat_timing.tcl

FLAT_CONTEXTS := func_slow func_fast shift_slow shift_fast

flat-timing:
	@mkdir -p build/flat; failed=""; \
	for context in $(FLAT_CONTEXTS); do \
		rm -f build/flat/$$context.txt; \
		FLAT_MODE=$${context%_*} FLAT_CORNER=$${context#*_} sta -no_init -exit flow/flat_timing.tcl \
			> build/flat/$$context.log 2>&1 || failed="$$failed $$context"; \
		cat build/flat/$$context.txt 2>/dev/null || failed="$$failed $$context"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------------

# Netlists and parasitics are those that the sign-off runs extracted, so both
# runs must have finished on the current layouts.
HANDOFF        := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff:
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/mbf_tile $(HANDOFF)/vryheid_mbf
	cp build/mbf_tile/views/mbf_tile.lef build/mbf_tile/views/mbf_tile_*.lib build/mbf_tile/final.gds \
		build/signoff/mbf_tile/layout/final.v constraints/mbf_tile/*.sdc $(HANDOFF)/mbf_tile/
	cp build/vryheid_mbf/final.gds build/signoff/vryheid_mbf/layout/final.v \
		constraints/vryheid_mbf/*.sdc $(HANDOFF)/vryheid_mbf/
	for corner in $(HANDOFF_CORNERS); do \
		cp build/signoff/mbf_tile/parasitics/$$corner.spef $(HANDOFF)/mbf_tile/ || exit 1; \
		cp build/signoff/vryheid_mbf/parasitics/$$corner.spef $(HANDOFF)/vryheid_mbf/ || exit 1; \
	done
	cp doc/budgets.rst doc/integration.rst doc/interface.rst $(HANDOFF)/
	@ls -R $(HANDOFF)
