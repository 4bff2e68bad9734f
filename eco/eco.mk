# ============================================================================
# eco.mk
# GROUP_DONE change on the release 1.1 top
# ============================================================================

# The frozen RTL and tests stay as released. The change is a patch that is
# applied to a copy of them, and the layout change is a script on the routed
# top, so that make still rebuilds the release 1.1 database.

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCH   := eco/group_done.patch
ECO_COPIED  := rtl tb model tests constraints
ECO_INPUTS  := $(ECO_PATCH) flow/vryheid_mbf/config.mk \
               $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'))
ECO_SCRIPTS := eco/group_done.tcl flow/vryheid_mbf/load.tcl flow/vryheid_mbf/closing.tcl \
               flow/common/kit.tcl $(TOP_SDC)

.PHONY: eco-source eco-synth eco-layout eco-gds eco-image eco-signoff eco-test

eco-source: $(ECO_SRC)/applied
eco-synth:  $(ECO_BUILD)/synth.v
eco-layout: $(ECO_BUILD)/final.odb
eco-gds:    $(ECO_BUILD)/final.gds $(ECO_BUILD)/final_top.gds
eco-image:  $(ECO_BUILD)/final.png

# ----------------------------------------------------------------------------
# Patched copy of the RTL and tests
# ----------------------------------------------------------------------------

$(ECO_BUILD)/source.sha: $(ECO_INPUTS) FORCE
	$(hash_inputs)

# The test cases are written again from the patched model.
$(ECO_SRC)/applied: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow/vryheid_mbf
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	cp flow/vryheid_mbf/config.mk $(ECO_SRC)/flow/vryheid_mbf/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 model/generate_cases.py > ../cases.log
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL, for the equivalence proof only
# ----------------------------------------------------------------------------

$(ECO_BUILD)/synth.sha: $(ECO_PATCH) $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SDC) $(TOP_TILE) flow/common/flow.mk FORCE
	$(hash_inputs)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sha | $(ECO_SRC)/applied
	rm -rf $(ECO_BUILD)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/vryheid_mbf/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
		RESULTS_DIR=$(CURDIR)/$(ECO_BUILD)/orfs/results \
		LOG_DIR=$(CURDIR)/$(ECO_BUILD)/orfs/logs \
		REPORTS_DIR=$(CURDIR)/$(ECO_BUILD)/orfs/reports \
		OBJECTS_DIR=$(CURDIR)/$(ECO_BUILD)/orfs/objects \
		NUM_CORES=$(TOP_THREADS) TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
		YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
		synth > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	cp $(ECO_BUILD)/orfs/results/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Spare cells wired on the routed top
# ----------------------------------------------------------------------------

$(ECO_BUILD)/layout.sha: $(ECO_SCRIPTS) $(TOP_BUILD)/final.odb $(TOP_TILE) FORCE
	$(hash_inputs)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/layout.sha
	$(TOP_CLOSE_OPENROAD) -log $(ECO_BUILD)/group_done.log eco/group_done.tcl \
		> /dev/null || { tail -20 $(ECO_BUILD)/group_done.log; exit 1; }

# ----------------------------------------------------------------------------
# Streams and pictures
# ----------------------------------------------------------------------------

$(ECO_BUILD)/gds.sha: $(ECO_BUILD)/final.odb $(TOP_FLOW)/gds.py $(TOP_TILE_GDS) FORCE
	$(hash_inputs)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sha
	klayout -zz -rd design=$(ECO_BUILD)/final.def -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
		-rd tile=$(TOP_TILE_GDS) -rd top=vryheid_mbf -rd out=$@ -r $(TOP_FLOW)/gds.py \
		> $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

$(ECO_BUILD)/gds_top.sha: $(ECO_BUILD)/final.odb $(TOP_FLOW)/gds.py FORCE
	$(hash_inputs)

$(ECO_BUILD)/final_top.gds: $(ECO_BUILD)/gds_top.sha
	klayout -zz -rd design=$(ECO_BUILD)/final.def -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
		-rd top=vryheid_mbf -rd out=$@ -r $(TOP_FLOW)/gds.py \
		> $(ECO_BUILD)/gds_top.log 2>&1 || { tail -20 $(ECO_BUILD)/gds_top.log; exit 1; }

$(ECO_BUILD)/image.sha: eco/picture.py $(ECO_BUILD)/final.odb FORCE
	$(hash_inputs)

$(ECO_BUILD)/final.png: $(ECO_BUILD)/image.sha
	klayout -zz -rd design=$(ECO_BUILD)/final.def -rd lefs="$(TOP_LEFS)" \
		-rd cells=$(ECO_BUILD)/reports/group_done_cells.txt -rd png=$@ -rd zoom_png=$(ECO_BUILD)/final_zoom.png \
		-r eco/picture.py > $(ECO_BUILD)/image.log 2>&1 || { tail -20 $(ECO_BUILD)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Tests and sign-off of the changed top
# ----------------------------------------------------------------------------

eco-test: eco-source
	$(SIGNOFF) run signoff/vryheid_mbf_eco.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage \
		--out build/signoff/vryheid_mbf_eco.test

eco-signoff: eco-source eco-synth eco-layout eco-gds
	$(SIGNOFF) run signoff/vryheid_mbf_eco.toml -j $(NUM_THREADS) $(SIGNOFF_RECORD)
