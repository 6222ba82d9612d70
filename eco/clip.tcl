# Clip ECO on the signed-off database
# Brings the patched netlist's new registers and lane clips into the
# database, as eco/netlist_patch.py lists them, places only the new cells and
# routes only the touched nets.

source [file join [file dirname [info script]] .. flow common.tcl]
load_design $::env(ECO_START)
source $::env(PATCH_TCL)
set block [ord::get_db_block]
set eco_to $::env(ECO_TO)
set eco_dir $::env(BUILD)/$eco_to
file mkdir $eco_dir/reports

# Database names escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ {\[} ] {\]}} $name]
}

# Scan twins of the synthesized flops
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "clip: no master $name"
  }
  return $cell
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centre {iterm} {
  return [inst_centre [$iterm getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc input_iterms {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}
  }] {}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Nets that carry one signal, below a net through buffers
proc signal_tree {net} {
  set nets [list $net]
  foreach iterm [input_iterms $net] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets {*}[signal_tree [$output getNet]]
      }
    }
  }
  return $nets
}

# Net at the top of a signal's buffers
proc signal_root {net} {
  set driver [driver_iterm $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [lindex [input_iterms_of_inst [$driver getInst]] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set driver [driver_iterm $net]
  }
  return $net
}

proc input_iterms_of_inst {inst} {
  return [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} ? $iterm : ""}
  }] {}]
}

# Net of a signal's tree that a new load at a place should join
# A net with fewer than 8 loads is taken, the nearest first, so that no net
# goes over the fanout limit.
set added_loads [dict create]
proc tap {net place} {
  set best ""
  foreach candidate [signal_tree [signal_root $net]] {
    set loads [expr {[llength [input_iterms $candidate]] + [expr {[dict exists $::added_loads [$candidate getName]] ? [dict get $::added_loads [$candidate getName]] : 0}]}]
    if {$loads >= 8} {
      continue
    }
    set driver [driver_iterm $candidate]
    set origin [expr {$driver eq "NULL" ? $place : [iterm_centre $driver]}]
    set cost [distance $origin $place]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  if {$best eq ""} {
    error "clip: no net below [$net getName] has room for another load"
  }
  set chosen [lindex $best 1]
  dict incr ::added_loads [$chosen getName]
  return $chosen
}

# New nets, one per name
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    regsub {\$_[A-Z0-9_]+_/Q$} $name "" plain
    set net [odb::dbNet_create $::block [db_name $plain]]
    if {$net eq "NULL"} {
      error "clip: can't create net $plain"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# Database net of a reference, for a load at a place
proc reference_net {reference place} {
  lassign $reference kind name pin
  switch $kind {
    new {
      return [new_net $name]
    }
    cell {
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "clip: the database has no cell $name"
      }
      return [tap [[$inst findITerm $pin] getNet] $place]
    }
    default {
      error "clip: can't connect $reference"
    }
  }
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Free the rows, with the routing resources that flow/grt.tcl gives
# Without the layer adjustments the incremental global route counts more
# room on Metal2 and Metal3 than the detailed router finds.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

# Cut each lane input register's output
# The register keeps its scan link, and its functional loads move to the
# clip's output. The link may pass through buffers and hold delay cells: a
# load whose cells below drive scan inputs only moves whole to the register;
# a scan input behind a buffer that also drives functional loads is joined
# to the register directly. (The first layout of this ECO missed both kinds:
# 5 scan inputs took a clip's output, and the scan shift simulation found
# chain 4 broken.)
proc repeater {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $cell] || [string match {sg13g2_dlygate*} $cell]}]
}
proc scan_only {load} {
  if {[[$load getMTerm] getName] eq "SCD"} {
    return 1
  }
  if {![repeater [$load getInst]]} {
    return 0
  }
  set below [input_iterms [[[$load getInst] getFirstOutput] getNet]]
  if {![llength $below]} {
    return 0
  }
  foreach next $below {
    if {![scan_only $next]} {
      return 0
    }
  }
  return 1
}
proc scan_inputs {load} {
  if {[[$load getMTerm] getName] eq "SCD"} {
    return [list $load]
  }
  if {![repeater [$load getInst]]} {
    return {}
  }
  set found {}
  foreach next [input_iterms [[[$load getInst] getFirstOutput] getNet]] {
    lappend found {*}[scan_inputs $next]
  }
  return $found
}
set cut_inputs [dict create]
set scan_moves 0
foreach cut $patch_cuts {
  lassign $cut register pin clipped
  set inst [$block findInst [db_name $register]]
  set iterm [$inst findITerm $pin]
  set loads_net [$iterm getNet]
  set raw_net [odb::dbNet_create $block [db_name "[regsub {\$_[A-Z0-9_]+_$} $register ""]_raw"]]
  $iterm disconnect
  $iterm connect $raw_net
  foreach load [input_iterms $loads_net] {
    if {[scan_only $load]} {
      $load disconnect
      $load connect $raw_net
      incr scan_moves
      continue
    }
    foreach scan_input [scan_inputs $load] {
      touch [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $raw_net
      incr scan_moves
    }
  }
  dict set new_nets $clipped $loads_net
  dict set cut_inputs $register $raw_net
  touch $loads_net
  touch $raw_net
}
puts "clip: $scan_moves scan links kept on the lane input registers"
puts "clip: [llength $patch_cuts] lane input registers cut"

# Place a new cell
proc place_at {inst place} {
  lassign $place x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Net of a clip's port or local wire
proc local_net {name port_nets item} {
  lassign $item kind bit
  if {$kind eq "port"} {
    return [dict get $port_nets $bit]
  }
  return [new_net "$name.$bit"]
}

set clip_centres [dict create]
set level_feeds [dict create]

# Lane clips
# Each clip's gates start at the centre of its input registers and their
# loads, beside the lane's Booth rows.
set new_cells {}
foreach instance $patch_instances {
  lassign $instance name inputs body aliases
  set places {}
  foreach {port reference} $inputs {
    if {[lindex $reference 0] eq "cell" && [dict exists $cut_inputs [lindex $reference 1]]} {
      set register [$block findInst [db_name [lindex $reference 1]]]
      lappend places [inst_centre $register]
      foreach load [input_iterms [dict get $new_nets "$name.[string map {sample clipped} $port]"]] {
        lappend places [iterm_centre $load]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set centre [list $x $y]

  # Ports of the clip, as nets of the database
  set port_nets [dict create]
  foreach {port reference} $inputs {
    if {[lindex $reference 0] eq "cell" && [dict exists $cut_inputs [lindex $reference 1]]} {
      dict set port_nets $port [dict get $cut_inputs [lindex $reference 1]]
    } else {
      dict set port_nets $port [reference_net $reference $centre]
    }
  }
  foreach {port net} [dict get $new_nets] {
    if {[string first "$name.clipped\[" $port] == 0} {
      dict set port_nets [string range $port [string length "$name."] end] $net
    }
  }
  foreach alias $aliases {
    lassign $alias lhs rhs
    error "clip: $name assigns $lhs = $rhs, which the script does not join"
  }
  foreach gate $body {
    lassign $gate gate_name cell connections
    set inst [odb::dbInst_create $block [master $cell] [db_name "$name.$gate_name"]]
    foreach {pin item} $connections {
      set net [local_net $name $port_nets $item]
      [$inst findITerm $pin] connect $net
      touch $net
    }
    place_at $inst $centre
    lappend new_cells $inst
  }
  dict set clip_centres $name $centre
  foreach {port reference} $inputs {
    if {[lindex $reference 0] eq "new"} {
      dict lappend level_feeds [lindex $reference 1] $name
    }
  }
  puts [format "clip: %s, %d gates at (%.0f, %.0f)" $name [llength $body] $x $y]
}

# New registers, as scan flops
set new_registers {}
foreach register $patch_registers {
  lassign $register name cell pins
  set inst [odb::dbInst_create $block [master [dict get $scan_twin $cell]] [db_name $name]]
  lappend new_registers $inst
  lappend new_cells $inst
}

# Place each register
# A register that feeds the clips sits at the centre of the lanes, since it
# drives about 30 clip inputs: beside the packet engine it gave setup -3.6 ns
# in the first build. Others sit beside their data source.
set register_places {}
foreach register $patch_registers inst $new_registers {
  lassign $register name cell pins
  set source [dict get $pins D]
  if {[dict exists $level_feeds "$name/Q"]} {
    set places [lmap lane [dict get $level_feeds "$name/Q"] {dict get $clip_centres $lane}]
    set place [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
                    [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]]
  } elseif {[lindex $source 0] eq "cell"} {
    set place [inst_centre [$block findInst [db_name [lindex $source 1]]]]
  } else {
    set place [inst_centre [$block findInst [db_name [regsub {/Q$} [lindex $source 1] ""]]]]
  }
  place_at $inst $place
  lappend register_places $place
}

# Clock of the new registers
# The tree's leaves hold 6 to 8 loads, and tapped into the nearest net with
# room, the packet engine's level registers hung on the clock gate's own
# output with 465 ps of clock slew at typical, and the sequencer's on a leaf
# 800 um away with 163 ps. Each unit's new registers therefore share a new
# leaf buffer at their centre, a copy of the tree's own, driven by the
# nearest net one level above the leaves that has room. Where no such net
# has room, each register joins the leaf with room whose loads lie nearest.
proc buffer_load {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}
proc above_leaves {net} {
  set loads [input_iterms $net]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {![buffer_load $load]} {
      return 0
    }
    foreach below [input_iterms [[[$load getInst] getFirstOutput] getNet]] {
      if {[buffer_load $below]} {
        return 0
      }
    }
  }
  return 1
}
proc clock_leaf {clock_net group_name places} {
  set centre [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
                   [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]]
  set best ""
  foreach candidate [signal_tree [signal_root $clock_net]] {
    set driver [driver_iterm $candidate]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || ![above_leaves $candidate] || [llength [input_iterms $candidate]] >= 8} {
      continue
    }
    set cost [distance [iterm_centre $driver] $centre]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  if {$best eq ""} {
    return ""
  }
  set parent [lindex $best 1]
  set leaf_master [[[lindex [input_iterms $parent] 0] getInst] getMaster]
  set buffer [odb::dbInst_create $::block $leaf_master [db_name "${group_name}clip_clock_buffer"]]
  set leaf [odb::dbNet_create $::block [db_name "${group_name}clip_clock"]]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  place_at $buffer $centre
  lappend ::new_cells $buffer
  lappend ::clock_buffers $buffer
  touch $parent
  touch $leaf
  puts [format "clip: clock leaf %s (%s) at (%.0f, %.0f) from %s" [$buffer getName] [$leaf_master getName] {*}$centre [$parent getName]]
  return $leaf
}
proc clock_tap {clock_net place} {
  set best ""
  foreach candidate [signal_tree [signal_root $clock_net]] {
    set driver [driver_iterm $candidate]
    set loads [input_iterms $candidate]
    set count [expr {[llength $loads] + ([dict exists $::added_loads [$candidate getName]] ? [dict get $::added_loads [$candidate getName]] : 0)}]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || ![llength $loads] || [above_leaves $candidate] || [buffer_load [lindex $loads 0]] || $count >= 8} {
      continue
    }
    set places [lmap load $loads {iterm_centre $load}]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
                     [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]]
    set cost [distance $centre $place]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  if {$best eq ""} {
    error "clip: the clock tree of [$clock_net getName] has no leaf with room"
  }
  set leaf [lindex $best 1]
  dict incr ::added_loads [$leaf getName]
  puts [format "clip: clock leaf %s, %.0f um from its loads' centre" [$leaf getName] [lindex $best 0]]
  return $leaf
}
set clock_buffers {}
set clock_groups [dict create]
foreach register $patch_registers place $register_places {
  lassign $register name cell pins
  set group_name [expr {[string match u_core.u_packet.* $name] ? "u_core.u_packet." : "u_core.u_search.u_sequencer."}]
  dict lappend clock_groups $group_name [list $pins $place]
}
set clock_leaves [dict create]
dict for {group_name members} $clock_groups {
  lassign [lindex $members 0] pins place
  set reference [dict get $pins CLK]
  set clock_net [[[$block findInst [db_name [lindex $reference 1]]] findITerm [lindex $reference 2]] getNet]
  dict set clock_leaves $group_name [clock_leaf $clock_net $group_name [lmap member $members {lindex $member 1}]]
}

# Connect each register
foreach register $patch_registers inst $new_registers place $register_places {
  lassign $register name cell pins
  foreach {pin reference} $pins {
    set group_name [expr {[string match u_core.u_packet.* $name] ? "u_core.u_packet." : "u_core.u_search.u_sequencer."}]
    if {$pin eq "CLK" && [dict get $clock_leaves $group_name] ne ""} {
      set net [dict get $clock_leaves $group_name]
    } elseif {$pin eq "CLK"} {
      set clock_net [[[$block findInst [db_name [lindex $reference 1]]] findITerm [lindex $reference 2]] getNet]
      set net [clock_tap $clock_net $place]
    } else {
      set net [reference_net $reference $place]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Buffer each level bit in each lane
# The clip's level inputs take a sg13g2_buf_4 of their own in each lane, at
# the lane's clip, so that the register drives four buffers and no more.
set level_buffers 0
set lane_level_nets {}
foreach {key lanes} $level_feeds {
  set level_net [new_net $key]
  foreach lane [lsort -unique $lanes] {
    set prefix [db_name "$lane."]
    set loads [lsearch -all -inline -not [lmap iterm [input_iterms $level_net] {
      expr {[string first $prefix [[$iterm getInst] getName]] == 0 ? $iterm : ""}
    }] {}]
    if {![llength $loads]} {
      continue
    }
    incr level_buffers
    set buffer [odb::dbInst_create $block [master sg13g2_buf_4] [db_name "$lane.level_buffer$level_buffers"]]
    set lane_net [odb::dbNet_create $block [db_name "$lane.level$level_buffers"]]
    lappend lane_level_nets $lane_net
    foreach load $loads {
      $load disconnect
      $load connect $lane_net
    }
    [$buffer findITerm A] connect $level_net
    [$buffer findITerm X] connect $lane_net
    place_at $buffer [dict get $clip_centres $lane]
    lappend new_cells $buffer
    touch $lane_net
    touch $level_net
  }
}
puts "clip: $level_buffers level buffers"

# Fanout of 8 at most
# A net of the clips with more loads keeps the 8 - n nearest on its driver
# and hands the rest, by place, to n sg13g2_buf_2 of 8 loads at most.
proc split_fanout {net} {
  set loads [input_iterms $net]
  set count [llength $loads]
  if {$count <= 8} {
    return 0
  }
  set buffers [expr {($count - 8 + 6) / 7}]
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    error "clip: [$net getName] has $count loads and no driver"
  }
  set origin [iterm_centre $driver]
  set by_distance [lsort -real -index 0 [lmap load $loads {list [distance [iterm_centre $load] $origin] $load}]]
  set far [lmap item [lrange $by_distance [expr {8 - $buffers}] end] {lindex $item 1}]
  set far [lsort -real -index 0 [lmap load $far {list [lindex [iterm_centre $load] 0] $load}]]
  set size [expr {([llength $far] + $buffers - 1) / $buffers}]
  for {set index 0} {$index < $buffers} {incr index} {
    set group [lmap item [lrange $far [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $item 1}]
    set name "[$net getName]_fanout$index"
    set buffer [odb::dbInst_create $::block [master sg13g2_buf_2] $name]
    set group_net [odb::dbNet_create $::block "${name}_net"]
    set places {}
    foreach load $group {
      lappend places [iterm_centre $load]
      $load disconnect
      $load connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    place_at $buffer [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
                           [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]]
    lappend ::new_cells $buffer
    touch $group_net
  }
  touch $net
  return $buffers
}
set fanout_buffers 0
foreach net [concat [dict values $cut_inputs] [dict values $new_nets] $lane_level_nets] {
  incr fanout_buffers [split_fanout $net]
}
puts "clip: $fanout_buffers fanout buffers"

# Stitch each group of new registers into the nearest chain
# The group goes in ahead of the nearest flop of its unit whose scan input
# comes from another flop, so that one link is broken.
proc stitch {group prefix} {
  set places [lmap inst $group {inst_centre $inst}]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
                   [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]]
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match "${prefix}*" [$inst getName]] || $inst in $group} {
      continue
    }
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set driver [driver_iterm [$scan_in getNet]]
    if {$driver eq "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set cost [distance [inst_centre $inst] $centre]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  set next [lindex $best 1]
  set scan_in [$next findITerm SCD]
  set link [$scan_in getNet]
  touch $link
  foreach inst $group {
    [$inst findITerm SCD] connect $link
    [$inst findITerm SCE] connect [tap [[$next findITerm SCE] getNet] [inst_centre $inst]]
    touch [[$inst findITerm SCE] getNet]
    set link [[$inst findITerm Q] getNet]
  }
  $scan_in disconnect
  $scan_in connect $link
  touch $link
  puts "clip: [llength $group] registers stitched ahead of [$next getName]"
}
set packet_group {}
set search_group {}
foreach inst $new_registers {
  if {[string match u_core.u_packet.* [$inst getName]]} {
    lappend packet_group $inst
  } else {
    lappend search_group $inst
  }
}
stitch $packet_group u_core.u_packet.
stitch $search_group u_core.u_search.u_sequencer.

# Place and legalize the new cells only
# Every other cell is locked. The new cells start where the steps above put
# them and are spread by global placement to a density of 0.6 along their
# nets, then legalized with two free sites on each side, so that their pins
# stay reachable on Metal2. A keep-out covers the crossing between the lanes
# and the pattern memory's corner (x 1380 to 1530 um, y 1380 to 1620 um),
# where the memory's read data turns toward the lanes and the routing probes
# found most violations (runs/eco_clip.rst).
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set keep_out [odb::dbBlockage_create $block {*}[lmap um {1380 1380 1530 1620} {ord::microns_to_dbu $um}]]
# The new registers stay at their first places through global placement:
# those that feed the clips at the lanes' centre (pulled toward their data
# source in the packet engine, one drove its level buffers over 0.255 pF and
# missed setup by 0.313 ns at slow after the slew pass in a build of this
# stage), the others beside their data source, next to the clock net that
# each joined there (moved away, one had a clock slew of 311.54 ps at
# typical in run release-1.0-eco)
foreach inst [concat $new_registers $clock_buffers] {
  $inst setPlacementStatus LOCKED
}
global_placement -skip_initial_place -density 0.6
foreach inst [concat $new_registers $clock_buffers] {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  dpl::set_padding_inst $inst 2 2
}
detailed_placement
odb::dbBlockage_destroy $keep_out
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      touch [$iterm getNet]
    }
  }
}
puts "clip: [llength $new_cells] cells added, [dict size $touched] nets to route"

# Route the touched nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $eco_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna repair, as in the timing ECO
set antenna_round 0
while {[check_antennas -report_file $eco_dir/reports/antenna.rpt] > 0 && $antenna_round < 3} {
  incr antenna_round
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $eco_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill and supplies
# The free sites beside the new cells served pin access while routing.
# Legalization left one clip gate short of them (DPL-0011 in check_placement
# once the clock leaves were added), so the padding is cleared first.
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
save_stage $eco_to
