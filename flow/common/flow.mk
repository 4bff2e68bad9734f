# ============================================================================
# flow.mk
# Tools, threads and stage rules shared by both levels
# ============================================================================

ifndef FLOW_COMMON_MK
FLOW_COMMON_MK := 1

NUM_THREADS ?= 8

OPENROAD_RUN := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Synthesis through OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

# $(call orfs_synth,LEVEL) runs the stock synthesis of flow/LEVEL/config.mk
# with every result, log and report under build/LEVEL/orfs.
orfs_synth = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	RESULTS_DIR=$(CURDIR)/build/$(1)/orfs/results \
	LOG_DIR=$(CURDIR)/build/$(1)/orfs/logs \
	REPORTS_DIR=$(CURDIR)/build/$(1)/orfs/reports \
	OBJECTS_DIR=$(CURDIR)/build/$(1)/orfs/objects \
	NUM_CORES=$(NUM_THREADS) \
	YOSYS_EXE=$(shell command -v yosys) \
	OPENROAD_EXE=$(shell command -v openroad) \
	synth

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage depends on the hash of its inputs, never on their dates. The hash
# file is rewritten only when the content changes, so a touched or rebuilt
# but identical input does not rerun the stage.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

endif
