# ============================================================================
# stages.mk
# Top level stages from synthesis to the placed design
# ============================================================================

include flow/common/flow.mk

TOP_BUILD    := build/vryheid_mbf
TOP_FLOW     := flow/vryheid_mbf
TOP_SDC      := constraints/vryheid_mbf/func.sdc
TOP_RTL      := rtl/mbf_pkg.sv rtl/lib/mbf_sram_256x32.sv rtl/lib/mbf_sync.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SCRIPTS  := $(TOP_FLOW)/load.tcl flow/common/kit.tcl $(TOP_SDC)

# The tile enters as its abstract and timing models
TOP_TILE_VIEWS ?= build/mbf_tile/views
TOP_TILE       := $(addprefix $(TOP_TILE_VIEWS)/,mbf_tile.lef mbf_tile_slow.lib mbf_tile_fast.lib)

# The thread count is pinned, so that placement repeats exactly
TOP_THREADS  := 4
TOP_OPENROAD := TILE_VIEWS=$(TOP_TILE_VIEWS) openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

.PHONY: vryheid_mbf-synth vryheid_mbf-floorplan vryheid_mbf-pins vryheid_mbf-scan \
        vryheid_mbf-pdn vryheid_mbf-place vryheid_mbf-picture vryheid_mbf-check

vryheid_mbf-synth:     $(TOP_BUILD)/synth.v
vryheid_mbf-floorplan: $(TOP_BUILD)/floorplan.odb
vryheid_mbf-pins:      $(TOP_BUILD)/pins.odb
vryheid_mbf-scan:      $(TOP_BUILD)/scan.odb
vryheid_mbf-pdn:       $(TOP_BUILD)/pdn.odb
vryheid_mbf-place:     $(TOP_BUILD)/place.odb
vryheid_mbf-picture:   $(TOP_BUILD)/place.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/synth.sha: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SDC) $(TOP_TILE) flow/common/flow.mk FORCE
	$(hash_inputs)

# The stock flow judges its own steps by date, so it starts from an empty
# folder whenever the inputs change.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sha
	rm -rf $(TOP_BUILD)/orfs
	$(call orfs_synth,vryheid_mbf) NUM_CORES=$(TOP_THREADS) TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
		> $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	cp $(TOP_BUILD)/orfs/results/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan to placement
# ----------------------------------------------------------------------------

# $(call top_stage,STAGE,INPUTS) runs flow/vryheid_mbf/STAGE.tcl once the
# content of its script, the shared loader, the constraints, the tile views
# or INPUTS changes.
define top_stage
$(TOP_BUILD)/$(1).sha: $(TOP_FLOW)/$(1).tcl $(TOP_SCRIPTS) $(TOP_TILE) $(2) FORCE
	$$(hash_inputs)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sha
	$(TOP_OPENROAD) -log $(TOP_BUILD)/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null || { tail -20 $(TOP_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call top_stage,pins,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,scan,$(TOP_BUILD)/pins.odb))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/scan.odb))
$(eval $(call top_stage,place,$(TOP_BUILD)/pdn.odb))

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
            $(abspath $(TOP_TILE_VIEWS))/mbf_tile.lef

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb $(TOP_FLOW)/picture.py
	klayout -zz -rd design=$(TOP_BUILD)/place.def -rd lefs="$(TOP_LEFS)" -rd png=$@ \
		-r $(TOP_FLOW)/picture.py > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

vryheid_mbf-check: $(TOP_BUILD)/place.odb
	CHECK_DB=$(TOP_BUILD)/place.odb $(TOP_OPENROAD) flow/check_floorplan.tcl
