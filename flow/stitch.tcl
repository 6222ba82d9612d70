# Scan chains by placement

# Eight chains run from the hst_in_data pads to the hst_out_data output
# registers, so every scan output comes from a flop and no chain ends on a
# synchronizer's first stage. A chain starts at the pad register that its scan
# input already feeds and then takes the other flops domain by domain, sample,
# core and host, so it changes functional clock only a few times; in shift
# mode every flop is on core_clk. Inside a domain the flops are taken in bands
# of rows, in alternate directions.
set chain_count 8
set band_height 60.0
set block [ord::get_db_block]

# Find the core-side net of a pad
proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  return [[$inst findITerm $pin] getNet]
}

# Find the flop behind a net, through buffers
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order flops in serpentine bands of rows
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $::band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  return [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 3}]
}

# Find the flop that a net feeds on its D pin, through buffers
proc loaded_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[string match sg13g2_buf* $master] && [$iterm isInputSignal]} {
      set found [loaded_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Chain ends
set scan_enable [pad_net u_pad_tst_scan_en p2c]
set scan_ins {}
set heads {}
set tails {}
for {set n 0} {$n < $chain_count} {incr n} {
  set scan_in [pad_net u_pad_hst_in_data$n p2c]
  lappend scan_ins $scan_in
  set head [loaded_flop $scan_in]
  if {$head eq ""} {
    error "hst_in_data\[$n\] feeds no pad register"
  }
  lappend heads $head
  set tail [driving_flop [pad_net u_pad_hst_out_data$n c2p]]
  if {$tail eq ""} {
    error "hst_out_data\[$n\] is not driven by a scan flop"
  }
  lappend tails $tail
}

# Group the flops by functional clock
set clock_of {}
foreach clock {smp_clk hst_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [get_full_name $cell] $clock
  }
}
set groups [dict create smp_clk {} core_clk {} hst_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $tails || $inst in $heads} {
    continue
  }
  set clock core_clk
  if {[dict exists $clock_of [$inst getName]]} {
    set clock [dict get $clock_of [$inst getName]]
  }
  dict lappend groups $clock $inst
}

# Cut the ordered flops into chains of equal length
set ordered {}
foreach clock {smp_clk core_clk hst_clk} {
  set ordered [concat $ordered [serpentine [dict get $groups $clock]]]
}
set start 0
set lengths {}
for {set n 0} {$n < $chain_count} {incr n} {
  set end [expr {($n + 1) * [llength $ordered] / $chain_count}]
  set chain [concat [lindex $heads $n] [lrange $ordered $start [expr {$end - 1}]] [list [lindex $tails $n]]]
  set start $end

  # Connect scan data and enable along the chain
  set previous [lindex $scan_ins $n]
  set spare 0
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_chain${n}_q[incr spare]"]
    }
    set previous [$q getNet]
  }
  lappend lengths [llength $chain]
}
puts "stitch: [dict size $clock_of] flops on smp_clk and hst_clk, chains of [join $lengths {, }] flops"
