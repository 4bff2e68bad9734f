# ============================================================================
# sim.mk
# Four-state and scan shift simulations
# ============================================================================

SIM_BUILD := build/sim
SIM_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAMS := $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: fourstate-sim scan-shift-sim

# ============================================================================
# Four-state simulation
# ============================================================================

# Fail once: a copy of the RTL whose beam_valid has no reset value must fail
# the check "beam_valid 0 from edge 4 of rst_n".
#   mkdir -p build/sim/unreset && cp -r rtl build/sim/unreset/
#   sed -i "/beam_valid  <= 1'b0;/d" build/sim/unreset/rtl/top/mbf_output.sv
#   make fourstate-sim FOURSTATE_ROOT=build/sim/unreset

FOURSTATE_ROOT  ?= .
FOURSTATE_BUILD := $(SIM_BUILD)/fourstate
FOURSTATE_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

fourstate-sim:
	$(if $(FOURSTATE_FILES),,$(error no RTL file list in design.json))
	@mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -DFUNCTIONAL -s vryheid_mbf_fourstate_tb -o $(FOURSTATE_BUILD)/fourstate.vvp \
		tests/fourstate/vryheid_mbf_fourstate_tb.sv $(addprefix $(FOURSTATE_ROOT)/,$(FOURSTATE_FILES)) $(SIM_SRAMS) \
		> $(FOURSTATE_BUILD)/compile.log 2>&1 || { grep -v sorry: $(FOURSTATE_BUILD)/compile.log | tail -20; exit 1; }
	vvp -n $(FOURSTATE_BUILD)/fourstate.vvp > $(FOURSTATE_BUILD)/sim.log 2>&1; \
		status=$$?; cat $(FOURSTATE_BUILD)/sim.log; \
		test $$status -eq 0 && grep -qx 'FOURSTATE PASS' $(FOURSTATE_BUILD)/sim.log

# ============================================================================
# Scan shift simulation
# ============================================================================

# Fail once: a tile netlist with the scan input of one flip-flop tied low
# must fail die chains 0, 2, 4 and 6 with no measured length.
#   make scan-shift-sim
#   mkdir -p build/sim/cut
#   sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" build/sim/scan/mbf_tile.v > build/sim/cut/mbf_tile.v
#   make scan-shift-sim SCAN_TILE_NETLIST=build/sim/cut/mbf_tile.v
# A top netlist whose tx_fire buffer is fed from a flip-flop on a chain must
# fail the pulser check.
#   mkdir -p build/sim/pulse
#   sed -z 's/(\.A([^)]*),\n *\.X(tx_fire))/(.A(strobe_q),\n    .X(tx_fire))/' build/sim/scan/vryheid_mbf.v > build/sim/pulse/vryheid_mbf.v
#   make scan-shift-sim SCAN_TOP_NETLIST=build/sim/pulse/vryheid_mbf.v

SCAN_BUILD        := $(SIM_BUILD)/scan
SCAN_TOP_DB       ?= $(firstword $(wildcard $(addprefix build/vryheid_mbf/,final.odb route.odb grt.odb cts.odb place.odb)))
SCAN_TILE_DB      ?= $(firstword $(wildcard $(addprefix build/mbf_tile/,final.odb route.odb hold.odb grt.odb cts.odb stitch.odb)))
SCAN_TOP_NETLIST  ?= $(SCAN_BUILD)/vryheid_mbf.v
SCAN_TILE_NETLIST ?= $(SCAN_BUILD)/mbf_tile.v
SCAN_OPENROAD     := openroad -exit -no_init -no_splash -threads 1

scan_netlist = SCAN_LEVEL=$(1) SCAN_DB=$(2) SCAN_OUTPUT=$(SCAN_BUILD) $(3) \
	$(SCAN_OPENROAD) -log $(SCAN_BUILD)/$(1).log tests/scan/netlist.tcl > /dev/null \
	|| { tail -20 $(SCAN_BUILD)/$(1).log; exit 1; }

scan-shift-sim:
	$(if $(SCAN_TOP_DB),,$(error no placed or final database in build/vryheid_mbf))
	$(if $(SCAN_TILE_DB),,$(error no tile database with stitched chains in build/mbf_tile))
	@mkdir -p $(SCAN_BUILD)
	$(call scan_netlist,mbf_tile,$(SCAN_TILE_DB))
	$(call scan_netlist,vryheid_mbf,$(SCAN_TOP_DB),SCAN_TILE_CHAINS=$(SCAN_BUILD)/mbf_tile.chains)

# The kit's flip-flop models switch Q with no delay, so a flip-flop behind
# more clock buffers can take its neighbour's new bit. The copy delays Q by
# 1 ns.
	sed 's/^\([[:space:]]*\)buf (Q\(_N\)\{0,1\}, /\1buf #1 (Q\2, /' $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
		> $(SCAN_BUILD)/sg13g2_stdcell.v
	grep -q 'buf #1 (Q, ' $(SCAN_BUILD)/sg13g2_stdcell.v

	iverilog -g2012 -DFUNCTIONAL -s vryheid_mbf_scan_tb -o $(SCAN_BUILD)/scan.vvp \
		tests/scan/vryheid_mbf_scan_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) \
		$(SCAN_BUILD)/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_SRAMS) \
		> $(SCAN_BUILD)/compile.log 2>&1 || { grep -v sorry: $(SCAN_BUILD)/compile.log | tail -20; exit 1; }
	vvp -n $(SCAN_BUILD)/scan.vvp +chains=$(SCAN_BUILD)/vryheid_mbf.chains > $(SCAN_BUILD)/sim.log 2>&1; \
		status=$$?; cat $(SCAN_BUILD)/sim.log; \
		test $$status -eq 0 && grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/sim.log
