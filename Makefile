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
-include eco/eco.mk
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
# The top's mutants and coverage are judged on the RTL as changed (eco-test).
test:
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/mbf_tile.test
	$(SIGNOFF) run signoff/vryheid_mbf.toml -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/vryheid_mbf.test
	$(MAKE) --no-print-directory eco-test

early: mbf_tile-place mbf_tile-views vryheid_mbf-place
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(NUM_THREADS) --early build/mbf_tile/place.odb
	$(SIGNOFF) run signoff/vryheid_mbf.toml -j $(NUM_THREADS) --early build/vryheid_mbf/place.odb

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------
check-floorplan: mbf_tile-check vryheid_mbf-check

ci: test fourstate-sim early check-floorplan

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean build, then the project's own runs
# ----------------------------------------------------------------------------

# Every part runs even when an earlier one failed, so that one run shows all
# that fails. The tile's views are written from its sign-off parasitics, so
# they follow the tile's sign-off run. The summary is in
# build/signoff_summary.txt and each part's output in build/parts/.
#
# The top that ships is the release 1.1 top with the GROUP_DONE change, so
# the parts after the base layout judge the changed top. The base itself
# is held to the changed top by the [frozen] table of its sign-off, and
# part-top-signoff judges it alone where that is wanted.
SIGNOFF_RECORD ?= --record
SIGNOFF_PARTS  := tile-layout tile-signoff tile-views top-layout eco-layout eco-signoff \
                  fourstate-sim scan-shift-sim flat-timing own-checks power-groups handoff

ECO_PARTS_SETTINGS := TOP_OUT=build/signoff/vryheid_mbf_eco CHECK_TOP_FINAL=build/eco/final.odb

.PHONY: $(addprefix part-,$(SIGNOFF_PARTS))

signoff:
	@mkdir -p build/parts; rm -f build/signoff_summary.txt; \
	for part in $(SIGNOFF_PARTS); do \
		start=$$(date +%s); \
		echo "== $$part"; \
		if $(MAKE) --no-print-directory part-$$part > build/parts/$$part.log 2>&1; then result=pass; else result=FAIL; fi; \
		verdict=$$(grep -ho 'SIGNOFF [A-Z]*' build/parts/$$part.log | tail -1); \
		printf '%-15s %-5s %6d s  %s\n' $$part $$result $$(( $$(date +%s) - start )) "$$verdict" \
			| tee -a build/signoff_summary.txt; \
	done; \
	echo; echo "Sign-off summary ($(NUM_THREADS) threads)"; cat build/signoff_summary.txt; \
	! grep -q ' FAIL ' build/signoff_summary.txt

part-tile-layout:
	$(MAKE) mbf_tile-gds mbf_tile-final-image

part-tile-signoff:
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(NUM_THREADS) $(SIGNOFF_RECORD)

# The three corners are written in sessions of their own, side by side.
part-tile-views:
	$(MAKE) -j3 mbf_tile-views

part-top-layout:
	$(MAKE) vryheid_mbf-gds vryheid_mbf-gds-top vryheid_mbf-image vryheid_mbf-flat-image

part-top-signoff:
	$(SIGNOFF) run signoff/vryheid_mbf.toml -j $(NUM_THREADS) $(SIGNOFF_RECORD)

part-eco-layout:
	$(MAKE) eco-source eco-synth eco-layout eco-gds eco-image

part-eco-signoff:
	$(MAKE) eco-signoff

part-fourstate-sim:
	$(MAKE) eco-source
	$(MAKE) fourstate-sim FOURSTATE_ROOT=build/eco/src

part-scan-shift-sim:
	$(MAKE) scan-shift-sim SCAN_TOP_DB=build/eco/final.odb

part-flat-timing:
	$(MAKE) flat-timing $(ECO_PARTS_SETTINGS)

part-own-checks:
	$(MAKE) own-checks $(ECO_PARTS_SETTINGS)

part-power-groups:
	$(MAKE) power-groups $(ECO_PARTS_SETTINGS)

part-handoff:
	$(MAKE) handoff HANDOFF_TOP_GDS=build/eco/final.gds HANDOFF_TOP_ALONE=build/eco/final_top.gds \
		HANDOFF_TOP_DEF=build/eco/final.def HANDOFF_TOP_OUT=build/signoff/vryheid_mbf_eco

# ----------------------------------------------------------------------------
# Probe, not sign-off: the top's IR drop with its TopMetal2 straps fed only at
# their west and east ends (integration notes, section 11)
# ----------------------------------------------------------------------------
.PHONY: strap-end-probe
strap-end-probe:
	python3 flow/strap_end_probe.py build/vryheid_mbf/final.def build/probe_ir.toml
	$(SIGNOFF) run build/probe_ir.toml -j $(NUM_THREADS) --only power,ir --out build/probe_ir

# ----------------------------------------------------------------------------
# Flat timing of both levels from their sign-off outputs
# ----------------------------------------------------------------------------

# Fail once: a tile SDC whose adc_data budget is cut to 4.0 ns must flag
# every tile's adc group as over budget.
#   sed 's/^set adc_budget .*/set adc_budget 4.0/' constraints/mbf_tile/func.sdc > build/flat/cut.sdc
#   FLAT_MODE=func FLAT_CORNER=slow FLAT_TILE_SDC=build/flat/cut.sdc sta -no_init -exit flow/flat_timing.tcl
#
# Each context first times the top through the tile's models, then flat, and
# compares the two by tile port group (flow/model_compare.py).
# Fail once: a slow model whose setup constraints on dly_load are cut by
# 0.5 ns must flag the north group of every tile as optimistic.
#   mkdir -p build/flat/bad && cp build/mbf_tile/views/* build/flat/bad/
#   python3 -c "import re,sys; p='build/flat/bad/mbf_tile_slow.lib'; t=open(p).read(); \
#     i=t.index('pin(\"dly_load\")'); j=t.index('setup_rising',i); k=t.index('pin(',j); \
#     cut=lambda m:re.sub(r'-?[0-9]+\.[0-9]+',lambda n:'%.5f'%(float(n.group())-0.5),m.group()); \
#     t=t[:j]+re.sub(r'values\([^;]*\);',cut,t[j:k])+t[k:]; open(p,'w').write(t)"
#   FLAT_MODE=func FLAT_CORNER=slow TILE_VIEWS=build/flat/bad sta -no_init -exit flow/model_timing.tcl
#   python3 flow/model_compare.py func slow
#
# Fail once: models whose rst_n setup constraints are raised by 0.5 ns must
# flag the reset group of every tile in func at both corners, and models
# whose constraints are cut by 0.5 ns the same group in shift: both lie
# outside the bounds of their own that the script holds for that group.
#   mkdir -p build/flat/rst && cp build/mbf_tile/views/* build/flat/rst/
#   for c in slow fast; do python3 -c "import re,sys; p='build/flat/rst/mbf_tile_$c.lib'; t=open(p).read(); \
#     i=t.index('pin(\"rst_n\")'); j=t.index('setup_rising',i); k=t.index('pin(',j); \
#     up=lambda m:re.sub(r'-?[0-9]+\.[0-9]+',lambda n:'%.5f'%(float(n.group())+0.5),m.group()); \
#     t=t[:j]+re.sub(r'values\([^;]*\);',up,t[j:k])+t[k:]; open(p,'w').write(t)"; \
#     FLAT_MODE=func FLAT_CORNER=$c TILE_VIEWS=build/flat/rst sta -no_init -exit flow/model_timing.tcl; \
#     python3 flow/model_compare.py func $c; done
#   and the same with -0.5 in place of +0.5 and shift in place of func.

FLAT_CONTEXTS := func_slow func_fast shift_slow shift_fast

flat-timing:
	@mkdir -p build/flat; failed=""; \
	for context in $(FLAT_CONTEXTS); do \
		mode=$${context%_*}; corner=$${context#*_}; \
		rm -f build/flat/$$context.txt build/flat/model_$$context.txt build/flat/compare_$$context.txt; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit flow/model_timing.tcl \
			> build/flat/model_$$context.log 2>&1 || failed="$$failed model_$$context"; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit flow/flat_timing.tcl \
			> build/flat/$$context.log 2>&1 || failed="$$failed $$context"; \
		cat build/flat/$$context.txt 2>/dev/null || failed="$$failed $$context"; \
		python3 flow/model_compare.py $$mode $$corner || failed="$$failed compare_$$context"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Power by group, die pin and spare tables
# ----------------------------------------------------------------------------

# Fail once: a top sign-off folder without its activity table must stop with
# "missing", and a tile activity table cut to 20,000 lines must stop below
# 95% of pins annotated.
#   POWER_CORNER=slow TOP_OUT=build/checks/no_activity sta -no_init -exit flow/power_groups.tcl

POWER_CORNERS := slow typ

.PHONY: power-groups pin-table spare-table

power-groups:
	@mkdir -p build/power; failed=""; \
	for corner in $(POWER_CORNERS); do \
		POWER_CORNER=$$corner sta -no_init -exit flow/power_groups.tcl \
			> build/power/groups_$$corner.log 2>&1 || failed="$$failed $$corner"; \
		cat build/power/groups_$$corner.txt 2>/dev/null || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "power groups failed:$$failed"; exit 1; fi

# RUN names the run whose routed top gives the pins, for example RUN=R11.
pin-table:
	@test -n "$(RUN)" || { echo "pin-table: give RUN, the run that routed the top"; exit 1; }
	python3 flow/handoff/pin_table.py --run $(RUN) --update doc/integration.rst

# RUN names the run that routed both levels. The tables are written from
# build/mbf_tile/final.def and build/vryheid_mbf/final.def.
# Fail once: a tile DEF with input A of spare_0_nand2 moved from its tie cell
# onto the rst_n net must stop with "is on net rst_n, which has no
# sg13g2_tiehi".
#   mkdir -p build/checks && python3 -c "t = open('build/mbf_tile/final.def').read(); \
#     t = t.replace(' ( spare_0_nand2 A )', '', 1); \
#     t = t.replace('\n    - rst_n ( PIN rst_n )', '\n    - rst_n ( PIN rst_n ) ( spare_0_nand2 A )', 1); \
#     open('build/checks/spare_moved.def', 'w').write(t)"
#   python3 flow/handoff/spare_table.py --run R20 --tile-def build/checks/spare_moved.def
SPARE_TOP_DEF ?= build/eco/final.def
spare-table:
	@test -n "$(RUN)" || { echo "spare-table: give RUN, the run that routed both levels"; exit 1; }
	python3 flow/handoff/spare_table.py --run $(RUN) --top-def $(SPARE_TOP_DEF) --update doc/integration.rst

# ----------------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------------

# Netlists and parasitics are those that the sign-off runs extracted, so both
# runs must have finished on the current layouts. Every source can be named on
# the command line, so that the checks can run on saved copies.
HANDOFF            ?= build/handoff
HANDOFF_TILE_VIEWS ?= build/mbf_tile/views
HANDOFF_TILE_GDS   ?= build/mbf_tile/final.gds
HANDOFF_TILE_OUT   ?= build/signoff/mbf_tile
HANDOFF_TOP_GDS    ?= build/vryheid_mbf/final.gds
HANDOFF_TOP_ALONE  ?= build/vryheid_mbf/final_top.gds
HANDOFF_TOP_DEF    ?= build/vryheid_mbf/final.def
HANDOFF_TOP_OUT    ?= build/signoff/vryheid_mbf
HANDOFF_SDC        ?= constraints
HANDOFF_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS    := 3

# $(call handoff_check,NAME,COMMAND) keeps the log in checks/NAME.log and
# fails on the exit status or on any warning or error in the log.
handoff_check = $(2) > $(HANDOFF)/checks/$(1).log 2>&1 \
	&& ! grep -E '^(\[(WARNING|ERROR)|Warning|Error|ERROR)' $(HANDOFF)/checks/$(1).log \
	|| { echo "handoff: $(1) failed, see $(HANDOFF)/checks/$(1).log"; tail -5 $(HANDOFF)/checks/$(1).log; exit 1; }

# Fail once: a tile stream with one Metal2 shape of mbf_tile moved by 1 um
# must leave 12 XOR polygons on layer 10/0, three in each tile.
#   mkdir -p build/handoff_dev && $PYTHON_EXE -c "import pya; l = pya.Layout(); \
#     l.read('build/mbf_tile/final.gds'); s = next(l.cell('mbf_tile').shapes(l.layer(10, 0)).each()); \
#     s.transform(pya.Trans(1000, 0)); l.write('build/handoff_dev/moved.gds')"
#   klayout -b -rd flat=build/vryheid_mbf/final.gds -rd top_alone=build/vryheid_mbf/final_top.gds \
#     -rd tile=build/handoff_dev/moved.gds -rd lef=build/mbf_tile/views/mbf_tile.lef -r flow/handoff/gds_check.py

# Each constraint copy is timed again without the sign-off file and compared
# with the sign-off figures of its level, mode and corner.
# Fail once: the tile's func copy at the slow corner with its reference pin
# moved to the clock port must miss sign-off by 0.81 ns in setup and 1.31 ns
# in hold. A fresh copy with its call put back must stop at the read.
#   sed -i 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_ports clk]|' build/handoff/mbf_tile/mbf_tile_func_slow.sdc
#   HANDOFF_DIR=build/handoff HANDOFF_LEVEL=mbf_tile HANDOFF_CORNER=slow HANDOFF_MODE=func \
#     HANDOFF_REPORT=build/signoff/mbf_tile/report.json sta -no_init -exit flow/handoff/timing_views.tcl
#   sed -i 's|\[list -clock clk -reference_pin \[get_pins {[^}]*}\]\]|[at_mean_arrival clk]|' build/handoff/mbf_tile/mbf_tile_func_slow.sdc
# The generator must stop on a call that it cannot read.
#   mkdir -p build/handoff_dev/mbf_tile && sed 's/at_mean_arrival clk/at_mean_arrival {clk}/' \
#     constraints/mbf_tile/func.sdc > build/handoff_dev/mbf_tile/func.sdc
#   HANDOFF_DIR=build/handoff HANDOFF_SDC=build/handoff_dev HANDOFF_LEVEL=mbf_tile HANDOFF_MODE=func \
#     HANDOFF_CORNER=slow openroad -exit -no_init -no_splash flow/handoff/sdc_copies.tcl

handoff: $(HANDOFF_TOP_ALONE)
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/mbf_tile $(HANDOFF)/vryheid_mbf $(HANDOFF)/checks
	cp $(addprefix $(HANDOFF_TILE_VIEWS)/,mbf_tile.lef mbf_tile_slow.lib mbf_tile_typ.lib mbf_tile_fast.lib) $(HANDOFF)/mbf_tile/
	cp $(HANDOFF_TILE_GDS) $(HANDOFF)/mbf_tile/mbf_tile.gds
	cp $(HANDOFF_TILE_OUT)/layout/final.v $(HANDOFF)/mbf_tile/mbf_tile.v
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/vryheid_mbf/vryheid_mbf.gds
	cp $(HANDOFF_TOP_ALONE) $(HANDOFF)/vryheid_mbf/vryheid_mbf_top.gds
	cp $(HANDOFF_TOP_OUT)/layout/final.v $(HANDOFF)/vryheid_mbf/vryheid_mbf.v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_TILE_OUT)/parasitics/$$corner.spef $(HANDOFF)/mbf_tile/mbf_tile_$$corner.spef || exit 1; \
		cp $(HANDOFF_TOP_OUT)/parasitics/$$corner.spef $(HANDOFF)/vryheid_mbf/vryheid_mbf_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
		cp $(HANDOFF_SDC)/mbf_tile/$$mode.sdc $(HANDOFF)/mbf_tile/mbf_tile_$$mode.sdc || exit 1; \
		cp $(HANDOFF_SDC)/vryheid_mbf/$$mode.sdc $(HANDOFF)/vryheid_mbf/vryheid_mbf_$$mode.sdc || exit 1; \
	done
	cp doc/handoff.rst doc/budgets.rst doc/integration.rst doc/interface.rst $(HANDOFF)/

	@echo "handoff: streams and XOR"
	@$(call handoff_check,gds,HANDOFF_THREADS=$(HANDOFF_THREADS) klayout -b \
		-rd flat=$(HANDOFF)/vryheid_mbf/vryheid_mbf.gds -rd top_alone=$(HANDOFF)/vryheid_mbf/vryheid_mbf_top.gds \
		-rd tile=$(HANDOFF)/mbf_tile/mbf_tile.gds -rd lef=$(HANDOFF)/mbf_tile/mbf_tile.lef -r flow/handoff/gds_check.py)
	@grep -E '^\[INFO\]' $(HANDOFF)/checks/gds.log

	@echo "handoff: abstract, timing models and routed top"
	@$(call handoff_check,lef_def,HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(HANDOFF_TOP_DEF) \
		openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff/lef_def.tcl)
	@grep -E '^\[INFO\] ' $(HANDOFF)/checks/lef_def.log

	@echo "handoff: constraint copies, netlists and parasitics"
	@for level in mbf_tile vryheid_mbf; do \
		report=$(HANDOFF_TILE_OUT)/report.json; \
		if [ $$level = vryheid_mbf ]; then report=$(HANDOFF_TOP_OUT)/report.json; fi; \
		for corner in slow typ fast; do \
			for mode in func shift; do \
				$(call handoff_check,sdc_$${level}_$${mode}_$${corner},HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_SDC) \
					HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
					openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff/sdc_copies.tcl); \
				grep -E '^\[INFO\]' $(HANDOFF)/checks/sdc_$${level}_$${mode}_$${corner}.log; \
				$(call handoff_check,timing_$${level}_$${corner}_$${mode},HANDOFF_DIR=$(HANDOFF) HANDOFF_REPORT=$$report \
					HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode sta -no_init -exit flow/handoff/timing_views.tcl); \
				grep -E '^\[INFO\]' $(HANDOFF)/checks/timing_$${level}_$${corner}_$${mode}.log; \
			done; \
		done; \
	done
	@echo "handoff: every view read back"
