# ============================================================================
# stages.mk
# Top level stages from synthesis to GDS and sign-off
# ============================================================================

include flow/common/flow.mk

TOP_BUILD    := build/vryheid_mbf
TOP_FLOW     := flow/vryheid_mbf
TOP_SDC      := constraints/vryheid_mbf/func.sdc
TOP_RTL      := rtl/mbf_pkg.sv rtl/lib/mbf_sram_256x32.sv rtl/lib/mbf_sync.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SCRIPTS  := $(TOP_FLOW)/load.tcl flow/common/kit.tcl flow/common/mirror.tcl $(TOP_SDC)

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

# ----------------------------------------------------------------------------
# Clock tree to the routed database
# ----------------------------------------------------------------------------

.PHONY: vryheid_mbf-cts vryheid_mbf-grt vryheid_mbf-route vryheid_mbf-repair vryheid_mbf-eco vryheid_mbf-finish \
        vryheid_mbf-gds vryheid_mbf-image vryheid_mbf-signoff

vryheid_mbf-cts:     $(TOP_BUILD)/cts.odb
vryheid_mbf-grt:     $(TOP_BUILD)/grt.odb
vryheid_mbf-route:   $(TOP_BUILD)/route.odb
vryheid_mbf-repair:  $(TOP_BUILD)/repair.odb
vryheid_mbf-eco:     $(TOP_BUILD)/eco.odb
vryheid_mbf-finish:  $(TOP_BUILD)/final.odb
vryheid_mbf-gds:     $(TOP_BUILD)/final.gds
vryheid_mbf-image:   $(TOP_BUILD)/final.png

# These stages run on six threads, pinned as the earlier ones are.
TOP_CLOSE_THREADS  := 6
TOP_CLOSE_OPENROAD := TILE_VIEWS=$(TOP_TILE_VIEWS) openroad -exit -no_init -no_splash -threads $(TOP_CLOSE_THREADS)
TOP_CLOSING        := $(TOP_FLOW)/closing.tcl

# $(call top_close_stage,STAGE,INPUT,OUTPUT) runs flow/vryheid_mbf/STAGE.tcl
# on INPUT once the content of its script or inputs changes.
define top_close_stage
$(TOP_BUILD)/$(1).sha: $(TOP_FLOW)/$(1).tcl $(TOP_SCRIPTS) $(TOP_CLOSING) $(TOP_TILE) $(2) FORCE
	$$(hash_inputs)

$(TOP_BUILD)/$(3): $(TOP_BUILD)/$(1).sha
	$(TOP_CLOSE_OPENROAD) -log $(TOP_BUILD)/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null || { tail -20 $(TOP_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call top_close_stage,cts,$(TOP_BUILD)/place.odb,cts.odb))
$(eval $(call top_close_stage,grt,$(TOP_BUILD)/cts.odb,grt.odb))
$(eval $(call top_close_stage,route,$(TOP_BUILD)/grt.odb,route.odb))
$(eval $(call top_close_stage,repair,$(TOP_BUILD)/route.odb $(TOP_FLOW)/shift_hold.tcl constraints/vryheid_mbf/shift.sdc,repair.odb))
$(eval $(call top_close_stage,eco,$(TOP_BUILD)/repair.odb $(TOP_FLOW)/shift_hold.tcl constraints/vryheid_mbf/shift.sdc,eco.odb))
$(eval $(call top_close_stage,finish,$(TOP_BUILD)/eco.odb,final.odb))

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

# The stream holds the tile's own layout in each of its four instances.
TOP_TILE_GDS  ?= build/mbf_tile/final.gds
TOP_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

$(TOP_BUILD)/gds.sha: $(TOP_BUILD)/final.odb $(TOP_FLOW)/gds.py $(TOP_TILE_GDS) FORCE
	$(hash_inputs)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sha
	klayout -zz -rd design=$(TOP_BUILD)/final.def -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
		-rd tile=$(TOP_TILE_GDS) -rd top=vryheid_mbf -rd out=$@ -r $(TOP_FLOW)/gds.py \
		> $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }

# The top-alone stream keeps mbf_tile as an empty cell, which chip
# integration fills from the tile's own stream.
.PHONY: vryheid_mbf-gds-top
vryheid_mbf-gds-top: $(TOP_BUILD)/final_top.gds

$(TOP_BUILD)/gds_top.sha: $(TOP_BUILD)/final.odb $(TOP_FLOW)/gds.py FORCE
	$(hash_inputs)

$(TOP_BUILD)/final_top.gds: $(TOP_BUILD)/gds_top.sha
	klayout -zz -rd design=$(TOP_BUILD)/final.def -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
		-rd top=vryheid_mbf -rd out=$@ -r $(TOP_FLOW)/gds.py \
		> $(TOP_BUILD)/gds_top.log 2>&1 || { tail -20 $(TOP_BUILD)/gds_top.log; exit 1; }

$(TOP_BUILD)/image.sha: $(TOP_FLOW)/image.tcl $(TOP_BUILD)/final.odb FORCE
	$(hash_inputs)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/image.sha
	QT_QPA_PLATFORM=offscreen $(TOP_CLOSE_OPENROAD) -log $(TOP_BUILD)/image.log $(TOP_FLOW)/image.tcl > /dev/null

# The flat picture draws the layout of the tiles, read from the flat stream.
.PHONY: vryheid_mbf-flat-image
vryheid_mbf-flat-image: $(TOP_BUILD)/final_flat.png

$(TOP_BUILD)/flat_image.sha: $(TOP_FLOW)/flat_picture.py $(TOP_BUILD)/final.gds FORCE
	$(hash_inputs)

$(TOP_BUILD)/final_flat.png: $(TOP_BUILD)/flat_image.sha
	klayout -zz -rd gds=$(TOP_BUILD)/final.gds -rd png=$@ -r $(TOP_FLOW)/flat_picture.py \
		> $(TOP_BUILD)/flat_image.log 2>&1 || { tail -20 $(TOP_BUILD)/flat_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

vryheid_mbf-signoff: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/vryheid_mbf.toml -j $(TOP_CLOSE_THREADS) --out build/signoff/vryheid_mbf
