# Malambo-UNB clip level: functional-mode constraints read after malambo.sdc
#
# The clip ECO's search level (search_clip_level in the search sequencer)
# feeds every lane's clip, and through it the lane registers. The sequencer
# loads the level only on the core_clk edge that ends a cycle with
# search_start, and on the next edge no lane register loads: their clocks are
# gated by sample_valid and sample_last, which are low in the cycle after a
# start. A search starts only while the sequencer is idle (a column trigger
# needs busy low, and the packet engine refuses a one-shot search while the
# receiver is on or the engine busy), busy falls only with the window select
# empty or on a receiver reset that clears it on the same edge, and the first
# sample of a search follows its start by the pattern word's read (at least
# four cycles). So the level has two core_clk cycles to reach the lane
# registers. The assertion level_two_cycles in the clip's search engine
# checks this in every run of the clip level's bench.
#
# The ECO's timing passes read malambo.sdc alone, so the layout was repaired
# against single-cycle paths here.

set clip_mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set clip_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MALAMBO_MODE)]} {
  set clip_mode $::env(MALAMBO_MODE)
}
if {$clip_mode ne "func"} {
  error "clip.sdc: read in functional mode only, not '$clip_mode'"
}

# Registers by name, counted against the clip's RTL
proc clip_registers {patterns expected what} {
  set registers {}
  foreach cell [get_cells -quiet $patterns] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == Q"]]} {
      lappend registers [get_full_name $cell]
    }
  }
  if {[llength $registers] != $expected} {
    error "clip.sdc: [llength $registers] $what, the clip's RTL has $expected"
  }
  return $registers
}

set clip_level_registers [clip_registers u_core.u_search.u_sequencer.search_clip_level* 4 \
                            "search level registers"]
set clip_lane_registers [clip_registers [lmap name {previous pair_i pair_q burst_sum_i burst_sum_q} {
  string cat u_core.u_search.g_lane*.u_lane. $name *
}] 248 "lane registers (4 lanes of 10 + 4 x 13)"]
puts "clip.sdc: [llength $clip_level_registers] search level and [llength $clip_lane_registers] lane registers"

# Two core_clk cycles from the search level to the lane registers (see above)
set_multicycle_path -setup 2 -from [get_cells $clip_level_registers] -to [get_cells $clip_lane_registers]
# The hold check of these paths stays on the launching edge
set_multicycle_path -hold 1 -from [get_cells $clip_level_registers] -to [get_cells $clip_lane_registers]
