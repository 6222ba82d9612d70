# Parasitics of the routed database for the ECO

source [file join [file dirname [info script]] common.tcl]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
load_design $::env(BUILD)/$eco_from/malambo_chip.odb

# Extract in a session of its own
# Extraction orders the wires again in memory and leaves some segments at
# SRAM pins diagonal, which the detailed router then refuses (DRT-1010), so
# the ECO reads the routed database afresh with these SPEF files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $::env(BUILD)/$eco_to

# Scale to the sign-off's corners
# The extraction rules are nominal, and the sign-off takes their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(BUILD)/$eco_to/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(BUILD)/$eco_to/fast.spef
