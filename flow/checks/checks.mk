# ============================================================================
# checks.mk
# Layout targets that the sign-off command does not measure
# ============================================================================

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_BUILD    := build/checks
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 1

TILE_OUT ?= build/signoff/mbf_tile
TOP_OUT  ?= build/signoff/vryheid_mbf

CHECK_TILE_PLACE ?= build/mbf_tile/place.odb
CHECK_TILE_FINAL ?= build/mbf_tile/final.odb
CHECK_TOP_FINAL  ?= build/vryheid_mbf/final.odb

# $(call run_check,NAME,COMMAND) keeps the output in build/checks/TARGET.log
# and passes only on a zero exit with the check's own pass line.
run_check = mkdir -p $(CHECKS_BUILD); \
	$(2) > $(CHECKS_BUILD)/$@.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/$@.log; \
	test $$status -eq 0 && grep -qx 'CHECK PASS $(1)' $(CHECKS_BUILD)/$@.log

OWN_CHECKS := check-utilization check-channels check-clock-tree check-ir-total

.PHONY: own-checks $(OWN_CHECKS) check-clock-tree-slow check-clock-tree-fast

# Every check runs, and the list of those that failed comes last.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ============================================================================
# Tile utilization
# ============================================================================

# Fail once: a copy of the routed tile whose core is cut to 90% of its height
# must fail above the band, and one whose core is 10% taller (dy * 11 / 10)
# must fail below it.
#   printf '%s\n' 'read_db build/mbf_tile/final.odb' 'set block [ord::get_db_block]' \
#     'set core [$block getCoreArea]' \
#     '$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 9 / 10}]]' \
#     'write_db build/checks/core_cut.odb' | openroad -no_init -no_splash -exit
#   make check-utilization CHECK_TILE_FINAL=build/checks/core_cut.odb

check-utilization:
	@$(call run_check,utilization,CHECK_TILE_PLACE=$(CHECK_TILE_PLACE) CHECK_TILE_FINAL=$(CHECK_TILE_FINAL) \
		CHECK_TOP_FINAL=$(CHECK_TOP_FINAL) $(CHECKS_OPENROAD) flow/checks/utilization.tcl)

# ============================================================================
# Channels between tiles
# ============================================================================

# Fail once: a copy of the routed top with u_tile2 moved 5 um east and one
# cell moved into the channel between u_tile0 and u_tile1 must fail both the
# width of one channel and the cell count of another.
#   printf '%s\n' 'read_db build/vryheid_mbf/final.odb' 'set block [ord::get_db_block]' \
#     'set tile [$block findInst u_tile2]' '$tile setPlacementStatus PLACED' \
#     'lassign [$tile getLocation] x y' '$tile setLocation [expr {$x + 5000}] $y' \
#     'foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { $inst setLocation 1820000 700000 ; break } }' \
#     'write_db build/checks/channels_bad.odb' | openroad -no_init -no_splash -exit
#   make check-channels CHECK_TOP_FINAL=build/checks/channels_bad.odb

check-channels:
	@$(call run_check,channels,CHECK_TOP_FINAL=$(CHECK_TOP_FINAL) $(CHECKS_OPENROAD) flow/checks/channels.tcl)

# ============================================================================
# Clock tree
# ============================================================================

# Fail once: a tile sign-off folder whose slow SPEF has the resistance of one
# leaf clock net raised 1000 times must fail the spread within each tile.
#   spef=build/signoff/mbf_tile.record/parasitics/slow_1p08V_125C.spef
#   mkdir -p build/checks/slow_leaf/parasitics
#   ln -sfn $PWD/build/signoff/mbf_tile.record/layout build/checks/slow_leaf/layout
#   net=$(awk '$2 == "clknet_leaf_0_clk_regs" {print $1; exit}' $spef)
#   awk -v net=$net '$1 == "*D_NET" {inside = ($2 == net)} $1 == "*RES" {res = inside} \
#     $1 == "*END" {res = 0} res && NF == 4 {$4 *= 1000} {print}' $spef \
#     > build/checks/slow_leaf/parasitics/slow_1p08V_125C.spef
#   make check-clock-tree TILE_OUT=build/checks/slow_leaf
# The fast corner of that run fails too, because the folder has no fast SPEF.
# In the same way, a top folder whose slow SPEF has the leaf clock net of
# fire_south_q raised 1000 times (clknet_leaf_187_clk in run R9) must fail the
# south pair's offset and the top's own spread, and one with the leaf of
# u_sequencer/cmd_addr[6] raised (clknet_leaf_23_clk) the north strip spread.
#   make check-clock-tree-slow TOP_OUT=build/checks/south_leaf

# Both corners run even when the first fails.
check-clock-tree:
	@$(MAKE) -k --no-print-directory -f $(CHECKS_MAKEFILE) check-clock-tree-slow check-clock-tree-fast

check-clock-tree-slow check-clock-tree-fast: check-clock-tree-%:
	@$(call run_check,clock_tree,CLOCK_CORNER=$* TILE_OUT=$(TILE_OUT) TOP_OUT=$(TOP_OUT) \
		sta -no_init -exit flow/checks/clock_tree.tcl)

# ============================================================================
# Summed IR drop
# ============================================================================

# Fail once: a top folder whose VDD drop is 2.95% must fail the sum with the
# tile, and one whose report has no ir_drop_pct must fail as unreadable.
#   make check-ir-total TOP_OUT=tests/cases/checks/ir_top_high
#   make check-ir-total TOP_OUT=tests/cases/checks/ir_no_figure

check-ir-total:
	@$(call run_check,ir_total,TILE_OUT=$(TILE_OUT) TOP_OUT=$(TOP_OUT) python3 flow/checks/ir_total.py)
