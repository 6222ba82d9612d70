# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/pdn/malambo_chip.odb
load_constraints

# Global placement
# The target density of 0.58 sits a few points above the 50% utilization at
# placement, because the clock tree and hold repair add about 15 points, and
# at 0.65 they left no room beside bank 2 in channel 1. Routability mode
# spreads the decoder in channel 1, where the survivor memory leaves 128 um
# between the rows.
set density 0.58
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# Scan chains, stitched by the placed locations
source [file join $flow_dir stitch.tcl]

save_stage place/global
