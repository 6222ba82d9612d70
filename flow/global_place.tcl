# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/pdn/malambo_chip.odb
load_constraints

# Global placement
# The target density of 0.65 sits above the 56% utilization, so that the
# placer packs the channels evenly rather than at its own limit. Routability
# mode spreads the decoder in channel 1, where the survivor memory leaves
# 128 um between the rows and the first global route overflowed.
set density 0.65
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# Scan chains, stitched by the placed locations
source [file join $flow_dir stitch.tcl]

save_stage place/global
