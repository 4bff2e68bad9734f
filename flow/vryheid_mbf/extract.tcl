# ============================================================================
# extract.tcl
# Extraction of a routed vryheid_mbf database, in a session of its own
# ============================================================================
#
# Run by eco.tcl with EXTRACT_DB and EXTRACT_SPEF. Extraction drops the
# router's patches from the database it reads, and a detailed route in the
# same session then stops on non-orthogonal wires (DRT-1010), so the ECO
# reads the parasitics that this session writes.

set stage_input $::env(EXTRACT_DB)
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
