# ============================================================================
# stages.mk
# Tile stages from synthesis to the placed views
# ============================================================================

include flow/common/flow.mk

TILE_BUILD := build/mbf_tile
TILE_FLOW  := flow/mbf_tile
TILE_RTL   := rtl/mbf_pkg.sv rtl/lib/mbf_sram_1024x64.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC   := constraints/mbf_tile/func.sdc
TILE_KIT   := flow/common/kit.tcl

.PHONY: mbf_tile-synth mbf_tile-floorplan mbf_tile-pins mbf_tile-scan \
        mbf_tile-pdn mbf_tile-place mbf_tile-views mbf_tile-image

mbf_tile-synth:     $(TILE_BUILD)/synth.v
mbf_tile-floorplan: $(TILE_BUILD)/floorplan.odb
mbf_tile-pins:      $(TILE_BUILD)/pins.odb
mbf_tile-scan:      $(TILE_BUILD)/scan.odb
mbf_tile-pdn:       $(TILE_BUILD)/pdn.odb
mbf_tile-place:     $(TILE_BUILD)/place.odb
mbf_tile-image:     $(TILE_BUILD)/place.png
mbf_tile-views:     $(addprefix $(TILE_BUILD)/views/,mbf_tile.lef mbf_tile_slow.lib mbf_tile_typ.lib mbf_tile_fast.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TILE_BUILD)/synth.sha: $(TILE_RTL) $(TILE_FLOW)/config.mk $(TILE_SDC) flow/common/flow.mk FORCE
	$(hash_inputs)

# The stock flow judges its own steps by date, so it starts from an empty
# folder every time the inputs change.
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.sha
	rm -rf $(TILE_BUILD)/orfs
	$(call orfs_synth,mbf_tile) > $(TILE_BUILD)/synth.log 2>&1 || { tail -20 $(TILE_BUILD)/synth.log; exit 1; }
	cp $(TILE_BUILD)/orfs/results/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/synth_stat.txt $(TILE_BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan to placement
# ----------------------------------------------------------------------------

# $(call tile_stage,STAGE,INPUTS) runs flow/mbf_tile/STAGE.tcl once the
# content of its script, the kit helper, the constraints or INPUTS changes.
define tile_stage
$(TILE_BUILD)/$(1).sha: $(TILE_FLOW)/$(1).tcl $(TILE_KIT) $(TILE_SDC) $(2) FORCE
	$$(hash_inputs)

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).sha
	$(OPENROAD_RUN) -log $(TILE_BUILD)/$(1).log $(TILE_FLOW)/$(1).tcl > /dev/null || { tail -20 $(TILE_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call tile_stage,floorplan,$(TILE_BUILD)/synth.v))
$(eval $(call tile_stage,pins,$(TILE_BUILD)/floorplan.odb))
$(eval $(call tile_stage,scan,$(TILE_BUILD)/pins.odb))
$(eval $(call tile_stage,pdn,$(TILE_BUILD)/scan.odb))
$(eval $(call tile_stage,place,$(TILE_BUILD)/pdn.odb))

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------

$(TILE_BUILD)/views.sha: $(TILE_FLOW)/views.tcl $(TILE_KIT) $(TILE_SDC) $(TILE_BUILD)/place.odb FORCE
	$(hash_inputs)

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The slow session
# also writes the abstract.
tile_view = VIEW_CORNER=$(1) $(OPENROAD_RUN) -log $(TILE_BUILD)/views_$(1).log $(TILE_FLOW)/views.tcl > /dev/null \
	|| { tail -20 $(TILE_BUILD)/views_$(1).log; exit 1; }

$(TILE_BUILD)/views/mbf_tile.lef $(TILE_BUILD)/views/mbf_tile_slow.lib &: $(TILE_BUILD)/views.sha
	$(call tile_view,slow)

$(TILE_BUILD)/views/mbf_tile_%.lib: $(TILE_BUILD)/views.sha
	$(call tile_view,$*)

# ----------------------------------------------------------------------------
# Picture of the placed tile
# ----------------------------------------------------------------------------

$(TILE_BUILD)/image.sha: $(TILE_FLOW)/image.tcl $(TILE_BUILD)/place.odb FORCE
	$(hash_inputs)

$(TILE_BUILD)/place.png: $(TILE_BUILD)/image.sha
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -log $(TILE_BUILD)/image.log $(TILE_FLOW)/image.tcl > /dev/null
