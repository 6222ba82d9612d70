# Clock tree, timing repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/place/malambo_chip.odb
load_constraints

# Trunk and taps of core_clk
source [file join $flow_dir clock_trunk.tcl]

# Nets that get a tree
# The tree builder starts only from the nets it is given, so every net behind
# a clock gate or a test clock mux is listed beside the taps.
set tree_nets $register_tap_nets
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2" *] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [get_property $output clocks]]} {
    lappend tree_nets [[sta::sta_to_db_net [get_nets -of_objects $output]] getName]
  }
}
puts "cts: [llength $tree_nets] tree nets"

# Trees below the taps
# Liberty limits every net to a fanout of 8, the leaves included, so sinks
# are clustered by 8. The builder's insertion delay balancing stays off,
# since the branches are balanced below by delay cells.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -no_insertion_delay -repair_clock_nets -apply_ndr none

# Split tree nets above the fanout limit
# The builder can leave a tree's root net with 16 leaf buffers. Each group
# of 8 loads gets a buffer of its own, so all loads stay at one depth.
foreach net [get_nets clknet_*] {
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 8} {
    puts "cts: [get_full_name $net] split into [split_by_eight $net sg13g2_buf_8 clock_fanout] groups"
  }
}

# Legalize the tree's buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Constraints with propagated clocks
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# Registers far from their leaf buffer
# The builder can place a leaf buffer far from some of its registers: in run
# signoff-straps five host-link registers lay 825 um from theirs, with 194 ps
# of clock slew at the typical corner (150 allowed), which the flow does not
# load. That net had 241 ps at slow, so a register clock pin over 0.16 ns at
# slow and over 100 um from its driver gets a buffer at the centre of such
# pins on its net.
set reach_buffers 0
foreach net [get_nets clknet_*] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $load] ref_name]]} {
      continue
    }
    lassign [pin_location $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 100 && [get_property $load slew_max] > 0.16} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    continue
  }
  lassign [pins_centre $far] centre_x centre_y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -buffer_name clock_reach \
    -location [list $centre_x $centre_y]
  puts [format "cts: %d clock pins of %s get a buffer at (%.0f, %.0f)" [llength $far] \
    [get_full_name $net] $centre_x $centre_y]
  incr reach_buffers
}
puts "cts: $reach_buffers buffers near registers far from their leaf"
estimate_parasitics -placement

# Registers below a clock pin, through the tree's buffers
proc registers_below {pin} {
  set registers {}
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    return {}
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $ref] || [string match sg13g2_dlygate* $ref]} {
      lappend registers {*}[registers_below [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend registers $load
    }
  }
  return $registers
}

# Latest clock arrival among pins
proc latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Trunk buffer that feeds a clock pin
proc tap_of {pin} {
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[string match clock_* $name] && ![regexp {_group|^clock_delay|^clock_fanout} $name]} {
      return $name
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Branches of at most 64 registers below a clock cell, each with its root pin
proc branches_below {cell} {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    set root [get_pins -of_objects $cell -filter "name == CLK"]
  } else {
    set root [get_pins -of_objects $cell -filter "direction == input"]
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set registers [registers_below $output]
  if {[llength $registers] <= 64} {
    return [list $root $registers]
  }
  set branches {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set child [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $child ref_name]]} {
      lappend branches {*}[branches_below $child]
    } else {
      lappend branches $load [list $load]
    }
  }
  return $branches
}

# Gates of core_clk fed from a gate tap
# The gates of the bank branches are left out, since each follows its bank.
set gate_taps [dict create]
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set tap [tap_of $clock_pin]
  if {[string match clock_*_gates $tap]} {
    dict set gate_taps $clock_pin $tap
  }
}

# Move the latest gates up to their tap
# A gate whose registers end after the register taps' latest register is
# connected straight to its gate tap while the tap has room, so that it
# skips the group buffer.
set register_latest 0.0
foreach tap [get_cells clock_*_registers] {
  set register_latest [expr {max($register_latest, [latest [registers_below [get_pins -of_objects $tap -filter "direction == output"]]])}]
}
set order {}
dict for {clock_pin gate_tap} $gate_taps {
  set gate [get_cells -of_objects $clock_pin]
  lappend order [list $clock_pin [latest [registers_below [get_pins -of_objects $gate -filter "name == GCLK"]]]]
}
foreach entry [lsort -real -decreasing -index 1 $order] {
  lassign $entry clock_pin gate_latest
  if {$gate_latest <= $register_latest} {
    break
  }
  set tap_net [get_nets -of_objects [get_pins [dict get $gate_taps $clock_pin]/X]]
  if {[llength [get_pins -of_objects $tap_net -filter "direction == input"]] >= 8} {
    continue
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $tap_net]
  puts [format "cts: gate %s moved to %s (latest register %.3f ns)" \
    [get_full_name [get_cells -of_objects $clock_pin]] [dict get $gate_taps $clock_pin] $gate_latest]
}
estimate_parasitics -placement

# Branches of core_clk
# The bank branches join with their output registers, so the bank's A_CLK
# moves with them.
set branches {}
foreach tap [get_cells clock_*_registers] {
  lappend branches {*}[branches_below $tap]
}
foreach clock_pin [dict keys $gate_taps] {
  lappend branches {*}[branches_below [get_cells -of_objects $clock_pin]]
}
set bank_leads {}
foreach bank_buffer [get_cells clock_bank_*] {
  set bank_net [get_nets -of_objects [get_pins -of_objects $bank_buffer -filter "direction == output"]]
  set gate [get_cells -of_objects [get_pins -of_objects $bank_net -filter "name == CLK"]]
  set outputs [registers_below [get_pins -of_objects $gate -filter "name == GCLK"]]
  lappend branches [get_pins -of_objects $bank_buffer -filter "direction == input"] $outputs
  set bank_clock [get_pins -of_objects $bank_net -filter "name == A_CLK"]
  lappend bank_leads [expr {[latest $outputs] - [get_property $bank_clock arrival_max_rise]}]
}

# Delay cells ahead of a root pin until its latest register reaches a time
# The cell delays are those measured at the slow corner in front of a clock
# gate. Returns the number of cells.
set delay_cells {sg13g2_dlygate4sd3_1 0.63 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.12}
proc delay_branch {root registers target} {
  set load $root
  set inserted 0
  for {set step 0} {$step < 8} {incr step} {
    set shortfall [expr {$target - [latest $registers]}]
    if {$shortfall < 0.06} {
      break
    }
    foreach {cell delay} $::delay_cells {
      if {$delay <= $shortfall + 0.06} {
        break
      }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $load] -buffer_name clock_delay \
      -location [pin_location $load]]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    incr inserted
  }
  return $inserted
}

# Delay the early branches
# Each branch is delayed until its latest register is within 0.06 ns of the
# latest branch's. The bank branches follow but do not lead, since their
# registers already trail the banks.
set ends {}
foreach {root registers} $branches {
  if {![string match clock_bank_* [get_full_name [get_cells -of_objects $root]]]} {
    lappend ends [list [get_full_name $root] [latest $registers] [llength $registers]]
  }
}
set ends [lsort -real -decreasing -index 1 $ends]
foreach entry [lrange $ends 0 4] {
  puts [format "cts: branch %s ends at %.3f ns (%d registers)" {*}$entry]
}
set target [lindex $ends 0 1]
set inserted 0
foreach {root registers} $branches {
  incr inserted [delay_branch $root $registers $target]
}
puts [format "cts: %d branches balanced to %.3f ns with %d delay cells" \
  [expr {[llength $branches] / 2}] $target $inserted]

# Clock the other memories with the banks
# Each memory's A_CLK gets the banks' mean lead on the registers, which
# leaves its read data that much more of the cycle.
set lead [expr {[tcl::mathop::+ {*}$bank_leads] / [llength $bank_leads]}]
set inserted 0
foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_1P_* && ref_name != RM_IHPSG13_1P_2048x64_c2_bm_bist" *] {
  set memory_clock [get_pins -of_objects $memory -filter "name == A_CLK"]
  incr inserted [delay_branch $memory_clock [list $memory_clock] [expr {$target - $lead}]]
}
puts [format "cts: memories clocked %.3f ns ahead of the registers with %d delay cells" $lead $inserted]

# Legalize the delay cells
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# Setup at slow
# The margin of 0.3 ns holds the paths that the balanced tree no longer
# helps, such as the Viterbi metric updates, to the slack that they had.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose

# Clock the status output registers early
# The status pads' 2 ns board budget counts from the clock edge at the pin,
# so once setup is repaired, a register that drives one is moved to its
# register tap and delayed only until its output path keeps 0.45 ns of slack,
# of which hold repair and legalization take about 0.2 ns.
# It is clocked at most 0.3 ns ahead of the mean of core_clk's registers,
# since the specification allows a port register 0.5 ns from that mean, and
# the sign-off's extraction put it 0.13 ns earlier than the flow in run
# signoff-straps. The later repairs keep the rest of the output path short
# (slack +1.27 ns at 0.67 ns ahead in that run).
set core_arrivals {}
# Registers that a test mux also puts on core_clk (the sample capture, at
# 3,284 ns on smp_clk) are left out.
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_full_name [get_property $pin clocks]] eq "core_clk" && [string is double -strict $arrival]} {
    lappend core_arrivals $arrival
  }
}
set earliest [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals] - 0.3}]
puts [format "cts: %d core_clk registers, status registers clocked no earlier than %.3f ns" \
  [llength $core_arrivals] $earliest]
foreach port [get_ports {sts_busy sts_irq}] {
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  set slack [get_property $path slack]
  set register [get_cells -of_objects [get_property $path startpoint]]
  set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
  if {$slack < 0.45 && [llength $clock_pin]} {
    set wanted [expr {max([get_property $clock_pin arrival_max_rise] - (0.45 - $slack), $earliest)}]
    set tap [tap_of $clock_pin]
    set iterm [sta::sta_to_db_pin $clock_pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets -of_objects [get_pins $tap/X]]]
    estimate_parasitics -placement
    delay_branch $clock_pin [list $clock_pin] $wanted
    puts [format "cts: %s clocked at %.3f ns from %s, output slack was %.3f ns" [get_full_name $clock_pin] \
      [get_property $clock_pin arrival_max_rise] $tap $slack]
  }
}

# Hold at fast
# The hold margin of 0.05 ns covers the step from placement estimates to
# extracted wires at the fast corner, and the final legalization.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -verbose

# Setup again
# Hold buffers on shared paths cost a few setup endpoints their slack.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

save_stage cts
set report_stage cts
file delete $::env(BUILD)/cts/reports/figures.txt
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir clocks.tcl]
stage_report cts
