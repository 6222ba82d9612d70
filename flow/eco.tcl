# Timing ECO on the routed database
# The first pass (ECO_MODE func) repairs the functional clocks from the routed
# database; the second (shift) repairs hold and slews in scan shift, where the
# host and sample registers are clocked by core_clk through their test muxes.
# The third (slew) repairs the slews and capacitances of nets that the two
# passes' detailed routes lengthened, which nothing else sees after them, and
# repairs setup or hold only where they are missed.

source [file join [file dirname [info script]] common.tcl]
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
load_design $::env(BUILD)/$eco_from/malambo_chip.odb
set ::clock_tree_built 1
if {$eco_mode in {func slew}} {
  load_constraints
} else {
  set ::env(MALAMBO_MODE) $eco_mode
  read_sdc $::project_dir/constraints/malambo.sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}
set block [ord::get_db_block]
set eco_dir $::env(BUILD)/$eco_to
file mkdir $eco_dir/reports

# Routed wires, extracted by flow/eco_extract.tcl
read_spef -corner slow $eco_dir/slow.spef
read_spef -corner fast $eco_dir/fast.spef
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "eco: before, setup %.3f ns at slow, hold %.3f ns at fast" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

# Drivers with slow edges on their extracted wires
# The detailed router can take a short net hundreds of um round a crowded
# region (a 150 um decoder net was routed over 900 um in run signoff-straps,
# 3.53 ns at slow against 2.507). repair_design judges such a net by its
# placement, so it leaves it. Every standard-cell output above 1.88 ns at
# slow on the extracted wires (75% of that limit) gets a buffer beside it,
# which then drives the long wire.
set slow_drivers {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_* && ref_name !~ sg13g2_IOPad*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {[llength [get_nets -quiet -of_objects $pin]] && [string is double -strict $slew] && $slew > 1.88} {
      lappend slow_drivers $pin
    }
  }
}
# An SRAM input allows 0.595 ns at slow and 0.476 ns at typical, and
# repair_design left a 0.62 ns address pin at slow in run signoff-straps
# (a nand3_1 on 23 fF). Drivers of SRAM inputs above 0.45 ns at slow get
# a buffer too.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > 0.45} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match sg13g2_* [get_property [get_cells -of_objects $driver] ref_name]]
        && [lsearch -exact [lmap known $slow_drivers {get_full_name $known}] [get_full_name $driver]] < 0} {
      lappend slow_drivers $driver
    }
  }
}
puts "eco: [llength $slow_drivers] drivers above 1.88 ns, or 0.45 ns into an SRAM, at slow: [lmap pin [lrange $slow_drivers 0 9] {get_full_name $pin}]"

# Note every cell's master and place, and every net's pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair slew, setup and hold
# Fill goes first, so that new cells find room. The margins of 25% cover the
# step from this extraction to the sign-off's corner rules, the typical
# corner's tighter SRAM pin limits and the wires that the last detailed route
# lengthens, none of which this session sees.
remove_fillers
global_route -start_incremental
foreach driver $slow_drivers {
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  set box [[sta::sta_to_db_pin $driver] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name slew_buffer \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
repair_design -slew_margin 25 -cap_margin 25 -verbose
if {$eco_mode eq "func"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
} elseif {$eco_mode eq "slew" && [sta::worst_slack_scene $slow max] < 0} {
  repair_timing -setup -repair_tns 100 -verbose
}
if {$eco_mode ne "slew" || [sta::worst_slack_scene $fast min] < 0} {
  repair_timing -hold -hold_margin 0.03 -verbose
}

# Legalize new and resized cells only
# Unchanged cells are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
# A net loses its wires when one of its cells was added, resized or moved,
# or when its pins changed, as when repair swaps a gate's inputs. Global and
# detailed routing then route just those nets.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK}
      && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $eco_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna repair
# Global routing's repair leaves some long nets over the ratio once the
# detailed routes are known. Diodes go in beside the gates and only their
# nets are routed again, for up to three rounds.
set antenna_round 0
while {[check_antennas -report_file $eco_dir/reports/antenna.rpt] > 0 && $antenna_round < 3} {
  incr antenna_round
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $eco_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $eco_dir/reports/antenna.rpt]

save_stage $eco_to
set report_stage $eco_to
file delete $eco_dir/reports/figures.txt
source [file join $flow_dir stage_report.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco_dir/eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $eco_dir/eco_fast.spef
read_spef -corner slow $eco_dir/eco_slow.spef
read_spef -corner fast $eco_dir/eco_fast.spef
figure changed_cells $changed
figure antenna_nets $antenna_nets
set drc_count 0
if {[file exists $eco_dir/reports/route_drc.rpt]} {
  set file_id [open $eco_dir/reports/route_drc.rpt]
  set drc_count [regexp -all {violation type} [read $file_id]]
  close $file_id
}
figure drc $drc_count
stage_report $eco_to
