# Timing ECO on the routed database
# The first pass (ECO_MODE func) repairs the functional clocks from the routed
# database. The second (slew) repairs the slews and capacitances of nets that
# the first pass's detailed route lengthened, and setup or hold where they are
# short. The third (shift) repairs hold in scan shift, where the host and
# sample registers are clocked by core_clk through their test muxes. The base
# level's closing pass (flow/eco_close.tcl) follows it, and flow/eco_report.tcl
# times each pass's result in both modes.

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

# Capacitance limits of the slow corner's output pins
set max_capacitance [dict create]
set file_id [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell ""
set pin ""
while {[gets $file_id line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
    dict set max_capacitance $cell/$pin [expr {$limit * 1e-12}]
  }
}
close $file_id

# Drivers with slow edges or heavy loads on their extracted wires
# The detailed router can take a short net hundreds of um round a crowded
# region (a 150 um decoder net was routed over 900 um in run signoff-straps,
# 3.53 ns at slow against 2.507). repair_design judges such a net by its
# placement, so it leaves it. Every standard-cell output above 1.88 ns at
# slow on the extracted wires (75% of that limit), or above 90% of its
# capacitance limit, gets buffers. This extraction read the capacitance of
# run signoff-packed's worst net as sign-off did (340 fF), and 75% took 306
# drivers and stalled global routing in a trial.
set clock_nets [dict create]
foreach db_net [sta::find_all_clk_nets] {
  dict set clock_nets [$db_net getName] 1
}
set slow_drivers {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_* && ref_name !~ sg13g2_IOPad*" *] {
  set ref [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [dict exists $clock_nets [get_full_name $net]]} {
      continue
    }
    # A long wire's far end can be much slower than its driver's pin, as at
    # five buffer inputs of 2.57 to 3.14 ns behind drivers at 1 ns in a trial
    set slew [get_property $pin slew_max]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_slew [get_property $load slew_max]
      if {[string is double -strict $load_slew] && (![string is double -strict $slew] || $load_slew > $slew)} {
        set slew $load_slew
      }
    }
    set key $ref/[get_property $pin lib_pin_name]
    set heavy [expr {[dict exists $max_capacitance $key]
                     && [$net capacitance $slow max] > 0.9 * [dict get $max_capacitance $key]}]
    if {([string is double -strict $slew] && $slew > 1.88) || $heavy} {
      lappend slow_drivers $pin
    }
  }
}
# An SRAM input allows 0.595 ns at slow and 0.476 ns at typical, and
# repair_design left a 0.62 ns address pin at slow in run signoff-straps
# (a nand3_1 on 23 fF). Drivers of SRAM inputs above 0.45 ns at slow get
# buffers too.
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
# SRAM outputs allow 64 fF, and the survivor memory's read data pins carried
# 67.68 fF in run signoff-packed, so those above 90% get buffers too.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [$net capacitance $slow max] > 0.9 * 64e-15} {
    lappend slow_drivers $pin
  }
}
puts "eco: [llength $slow_drivers] drivers above 1.88 ns or 90% of their capacitance limit, or 0.45 ns into an SRAM, at slow: [lmap pin [lrange $slow_drivers 0 9] {get_full_name $pin}]"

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

# Buffer each slow driver, and its far loads near them
# Each slow driver gets a buffer beside it, which drives the long wires:
# sg13g2_buf_8 where some loads lie over 300 um away, else sg13g2_buf_4.
# Loads over 300 um from the driver are grouped within 250 um of the
# farthest one left, and each group gets a sg13g2_buf_4 at its centre, with
# a sg13g2_buf_4 repeater every 600 um on the way. In run signoff-packed a
# sg13g2_buf_4 beside the driver on 0.8 pF, with loads 840 to 1,340 um
# away, left 2.536 ns at a load. The drivers themselves keep only a short
# wire, since a weak driver facing the long wire missed setup by 2.8 ns in
# a trial.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set far_groups 0
set repeaters 0
foreach driver $slow_drivers {
  set origin [pin_location $driver]
  set far {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set place [pin_location $load]
    if {[manhattan $origin $place] > 300} {
      lappend far [list $load $place [manhattan $origin $place]]
    }
  }
  set far [lsort -real -decreasing -index 2 $far]
  set group_inputs {}
  while {[llength $far]} {
    set seed [lindex $far 0 1]
    set group {}
    set rest {}
    foreach entry $far {
      if {[manhattan $seed [lindex $entry 1]] <= 250} {
        lappend group [lindex $entry 0]
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    lassign [pins_centre $group] centre_x centre_y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $group -buffer_name slew_buffer \
      -location [list $centre_x $centre_y]]
    incr far_groups
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set steps [expr {int([manhattan $origin [list $centre_x $centre_y]] / 600)}]
    for {set step $steps} {$step > 0} {incr step -1} {
      set fraction [expr {double($step) / ($steps + 1)}]
      set x [expr {[lindex $origin 0] + $fraction * ($centre_x - [lindex $origin 0])}]
      set y [expr {[lindex $origin 1] + $fraction * ($centre_y - [lindex $origin 1])}]
      set repeater [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $input] \
        -buffer_name slew_repeater -location [list $x $y]]
      set input [get_pins -of_objects $repeater -filter "direction == input"]
      incr repeaters
    }
    lappend group_inputs $input
  }
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  insert_buffer -buffer_cell [expr {[llength $group_inputs] ? "sg13g2_buf_8" : "sg13g2_buf_4"}] \
    -load_pins $loads -buffer_name slew_buffer -location $origin
}
puts "eco: $far_groups load groups beyond 300 um buffered near their loads, with $repeaters repeaters"

# Repair slews and capacitances
# repair_design judges new nets by their placement, and its sg13g2_buf_1
# wire buffers from the last pass of run signoff-packed missed on their
# routed wires (survivor memory A_ADDR[2] 0.829 ns, 340 fF on one), so it
# may not use sg13g2_buf_1.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 25 -cap_margin 25 -verbose
unset_dont_use sg13g2_buf_1

# Repair setup and hold
# Sign-off's extraction read setup as this session's does in run
# signoff-packed, and hold at fast up to 0.039 ns worse (shift, out FIFO to
# hst_out_data[7], +0.035 here against -0.004), so hold is repaired to
# 0.06 ns.
set hold_margin 0.06
if {$eco_mode eq "func"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
} elseif {$eco_mode eq "slew" || [sta::worst_slack_scene $slow max] < 0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
}
if {$eco_mode ne "slew" || [sta::time_sta_ui [sta::worst_slack_scene $fast min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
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
