# Parasitics of the routed database for the ECO

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/route/malambo_chip.odb

# Extract in a session of its own
# Extraction orders the wires again in memory and leaves some segments at
# SRAM pins diagonal, which the detailed router then refuses (DRT-1010), so
# the ECO reads the routed database afresh with this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $::env(BUILD)/eco
write_spef $::env(BUILD)/eco/routed.spef
