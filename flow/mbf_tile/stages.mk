# ============================================================================
# stages.mk
# Tile stages from synthesis to the routed views
# ============================================================================

include flow/common/flow.mk

TILE_BUILD := build/mbf_tile
TILE_FLOW  := flow/mbf_tile
TILE_RTL   := rtl/mbf_pkg.sv rtl/lib/mbf_sram_1024x64.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC   := constraints/mbf_tile/func.sdc
TILE_KIT   := flow/common/kit.tcl flow/common/mirror.tcl

.PHONY: mbf_tile-synth mbf_tile-floorplan mbf_tile-pins mbf_tile-scan \
        mbf_tile-pdn mbf_tile-place mbf_tile-views mbf_tile-image \
        mbf_tile-stitch mbf_tile-cts mbf_tile-grt mbf_tile-hold mbf_tile-route \
        mbf_tile-final mbf_tile-gds mbf_tile-final-image mbf_tile-check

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

# TILE_VIEW_STAGE = place gives views of the placed tile, which CI uses to
# place the top without routing the tile.
TILE_VIEW_STAGE ?= final

# Views of the routed tile are written from its sign-off run's parasitics,
# so that run must have finished on the current layout.
TILE_SIGNOFF_SPEF := $(addprefix build/signoff/mbf_tile/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
TILE_VIEW_INPUTS  := $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(if $(filter final,$(TILE_VIEW_STAGE)),$(TILE_SIGNOFF_SPEF))

$(TILE_BUILD)/views.sha: $(TILE_FLOW)/views.tcl $(TILE_KIT) $(TILE_SDC) $(TILE_VIEW_INPUTS) FORCE
	$(hash_inputs)

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The slow session
# also writes the abstract.
tile_view = VIEW_CORNER=$(1) VIEW_STAGE=$(TILE_VIEW_STAGE) $(OPENROAD_RUN) -log $(TILE_BUILD)/views_$(1).log $(TILE_FLOW)/views.tcl > /dev/null \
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

# ----------------------------------------------------------------------------
# Scan chains to the routed database
# ----------------------------------------------------------------------------

mbf_tile-stitch:       $(TILE_BUILD)/stitch.odb
mbf_tile-cts:          $(TILE_BUILD)/cts.odb
mbf_tile-grt:          $(TILE_BUILD)/grt.odb
mbf_tile-hold:         $(TILE_BUILD)/hold.odb
mbf_tile-route:        $(TILE_BUILD)/route.odb
mbf_tile-final:        $(TILE_BUILD)/final.odb
mbf_tile-gds:          $(TILE_BUILD)/final.gds
mbf_tile-final-image:  $(TILE_BUILD)/final.png

$(eval $(call tile_stage,stitch,$(TILE_BUILD)/place.odb constraints/mbf_tile/shift.sdc))
$(eval $(call tile_stage,cts,$(TILE_BUILD)/stitch.odb))

# Floorplan and scan targets, on the placed tile once its chains are stitched
mbf_tile-check: $(TILE_BUILD)/stitch.odb
	CHECK_DB=$(TILE_BUILD)/stitch.odb $(OPENROAD_RUN) flow/check_floorplan.tcl
$(eval $(call tile_stage,grt,$(TILE_BUILD)/cts.odb))

# The trial route leaves only its extracted wires, which size the hold
# repair. The route that is kept follows that repair.
$(TILE_BUILD)/trial.sha: $(TILE_FLOW)/trial.tcl $(TILE_KIT) $(TILE_BUILD)/grt.odb FORCE
	$(hash_inputs)

$(TILE_BUILD)/trial.spef: $(TILE_BUILD)/trial.sha
	$(OPENROAD_RUN) -log $(TILE_BUILD)/trial.log $(TILE_FLOW)/trial.tcl > /dev/null || { tail -20 $(TILE_BUILD)/trial.log; exit 1; }

$(eval $(call tile_stage,hold,$(TILE_BUILD)/grt.odb $(TILE_BUILD)/trial.spef))
$(eval $(call tile_stage,route,$(TILE_BUILD)/hold.odb))

# ----------------------------------------------------------------------------
# Final database, netlist, parasitics and stream
# ----------------------------------------------------------------------------

$(TILE_BUILD)/finish.sha: $(TILE_FLOW)/finish.tcl $(TILE_KIT) $(TILE_SDC) $(TILE_BUILD)/route.odb FORCE
	$(hash_inputs)

$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef &: $(TILE_BUILD)/finish.sha
	$(OPENROAD_RUN) -log $(TILE_BUILD)/finish.log $(TILE_FLOW)/finish.tcl > /dev/null || { tail -20 $(TILE_BUILD)/finish.log; exit 1; }

# The database was built on the platform's LEF views, which the stream
# reads for the vias. Cell layouts come from the kit.
TILE_LEFS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
TILE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

$(TILE_BUILD)/gds.sha: $(TILE_FLOW)/gds.py $(TILE_BUILD)/final.def FORCE
	$(hash_inputs)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.sha
	klayout -zz -rd design=$(TILE_BUILD)/final.def -rd top=mbf_tile -rd out=$@ \
		-rd lefs="$(TILE_LEFS)" -rd cells="$(TILE_CELLS)" \
		-r $(TILE_FLOW)/gds.py > $(TILE_BUILD)/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Picture of the routed tile
# ----------------------------------------------------------------------------

$(TILE_BUILD)/final_image.sha: $(TILE_FLOW)/final_image.tcl $(TILE_BUILD)/final.odb FORCE
	$(hash_inputs)

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final_image.sha
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -log $(TILE_BUILD)/final_image.log $(TILE_FLOW)/final_image.tcl > /dev/null
