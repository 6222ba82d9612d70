# Timing repair and detailed placement

# The constraints are read afresh here, after stitching, so that the queries
# in the SDC see the scan paths.
source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/place/global/malambo_chip.odb
load_constraints
estimate_parasitics -placement

# Electrical repair
# Case analysis holds tst_mode at 0, and repair_design would then leave its
# net unbuffered, though it runs from the south pad to every test clock mux
# and reset bypass on the die. The value is released for this step only.
unset_case_analysis [get_ports tst_mode]
repair_design -verbose
set_case_analysis 0 [get_ports tst_mode]

# Setup repair
# Both corners are loaded; setup binds at the slow one. Hold waits for the
# clock tree.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose

# Detailed placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Supply pins of the cells that repair added
global_connect

save_stage place
write_def $::env(BUILD)/place/malambo_chip.def
source [file join $flow_dir report.tcl]
source [file join $flow_dir checks.tcl]
