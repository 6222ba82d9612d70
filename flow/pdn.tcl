# Power grid

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/scan/malambo_chip.odb
load_constraints

# Supply nets
# Core cells, SRAMs and the pads' core rails go to VDD and VSS, the pads' I/O
# rails, closed by abutment, to IOVDD and IOVSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# A ring on TopMetal1 and TopMetal2 between the pads and the core feeds a
# TopMetal1 and TopMetal2 mesh, which drops to the Metal1 rails of the rows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins are upright Metal4 stripes. Horizontal Metal5 straps,
# two of each net in the 38.8 um pin band at the macro's pin edge and one pair
# every 28 um over the array, cross them and join the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $srams -halo 1.0 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 12.0 -pitch 28.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Ring to supply pads
# Only the core supply pads feed the ring. Their core-side pins lie inside the
# pad: VDD on TopMetal2 from 23.5 to 38.5 um in, VSS on TopMetal1 from 2 to
# 20 um in. A 60 um strap runs from the pin to its own ring on the pin's
# layer. Where that would touch the other ring, the strap changes layer in the
# 8 um gap between pads and ring. Positions are taken per side: u inward from
# the die edge, v along the edge.
set die_size [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set pad_edge 320.0
set tech [[ord::get_db] getTech]
set top_via [$tech findVia TopVia2EWNS]

# Map a side's (u, v) box to die coordinates
proc side_box {side u0 u1 v0 v1} {
  set die $::die_size
  switch $side {
    S {return [list $v0 $u0 $v1 $u1]}
    N {return [list $v0 [expr {$die - $u1}] $v1 [expr {$die - $u0}]]}
    W {return [list $u0 $v0 $u1 $v1]}
    E {return [list [expr {$die - $u1}] $v0 [expr {$die - $u0}] $v1]}
  }
}

# Draw a box on a layer
proc draw_box {wire layer side u0 u1 v0 v1} {
  lassign [side_box $side $u0 $u1 $v0 $v1] x0 y0 x1 y1
  odb::dbSBox_create $wire [$::tech findLayer $layer] [ord::microns_to_dbu $x0] \
    [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] STRIPE
}

# Fill a box with TopVia2 cuts on their 1.96 um pitch
# A cut is left out where the grid already has a TopVia2 array within the
# cut spacing (1.06 um), because overlapping arrays break TV2.a and TV2.b.
proc draw_vias {wire side u0 u1 v0 v1} {
  lassign [side_box $side $u0 $u1 $v0 $v1] x0 y0 x1 y1
  set pitch 1.96
  set clear [ord::microns_to_dbu 1.51]
  set columns [expr {int(($x1 - $x0 - 1.9) / $pitch) + 1}]
  set rows [expr {int(($y1 - $y0 - 1.9) / $pitch) + 1}]
  set cx [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $pitch) / 2}]
  set cy [expr {$y0 + ($y1 - $y0 - ($rows - 1) * $pitch) / 2}]
  set count 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {round(($cx + $i * $pitch) / 0.005) * 5}]
      set y [expr {round(($cy + $j * $pitch) / 0.005) * 5}]
      set near 0
      foreach box $::grid_vias {
        lassign $box bx0 by0 bx1 by1
        if {$x + $clear > $bx0 && $x - $clear < $bx1 && $y + $clear > $by0 && $y - $clear < $by1} {
          set near 1
          break
        }
      }
      if {!$near} {
        odb::dbSBox_create $wire $::top_via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

# Map a die box to a side's (u, v) box
proc box_on_side {side x0 y0 x1 y1} {
  set die $::die_size
  switch $side {
    S {return [list $y0 $y1 $x0 $x1]}
    N {return [list [expr {$die - $y1}] [expr {$die - $y0}] $x0 $x1]}
    W {return [list $x0 $x1 $y0 $y1]}
    E {return [list [expr {$die - $x1}] [expr {$die - $x0}] $y0 $y1]}
  }
}

# Split a strap's span along the side around the core straps
# The pieces keep 3 um from the core straps, which run through the rings on
# the same TopMetal layers, and stay under the 30 um width above which those
# layers need slits (Slt.c). Touching a strap of the same net would widen the
# piece, touching one of the other net would short them.
proc strap_pieces {side u0 u1 v0 v1} {
  set free [list [list $v0 $v1]]
  set wires [concat [[$::block findNet VDD] getSWires] [[$::block findNet VSS] getSWires]]
  foreach wire $wires {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        continue
      }
      lassign [box_on_side $side {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {ord::dbu_to_microns $value}]] bu0 bu1 bv0 bv1
      if {$bu1 <= $u0 || $bu0 >= $u1} {
        continue
      }
      set next {}
      foreach span $free {
        lassign $span f0 f1
        if {$bv0 - 3.0 > $f0} {
          lappend next [list $f0 [expr {min($f1, $bv0 - 3.0)}]]
        }
        if {$bv1 + 3.0 < $f1} {
          lappend next [list [expr {max($f0, $bv1 + 3.0)}] $f1]
        }
      }
      set free $next
    }
  }
  set pieces {}
  foreach span $free {
    lassign $span f0 f1
    set count [expr {int(ceil(($f1 - $f0 + 4.0) / 32.0))}]
    set width [expr {floor(($f1 - $f0 - ($count - 1) * 4.0) / $count)}]
    if {$width < 10.0} {
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      set start [expr {$f0 + $i * ($width + 4.0)}]
      lappend pieces [list $start [expr {$start + $width}]]
    }
  }
  return $pieces
}

# Find a net's ring segment on each side, as {layer u0 u1}
proc ring_segments {net} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set segments {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {ord::dbu_to_microns $value}] x0 y0 x1 y1
      if {$layer eq "TopMetal2" && $y1 < $core_y0} {
        dict set segments S [list $layer $y0 $y1]
      } elseif {$layer eq "TopMetal2"} {
        dict set segments N [list $layer [expr {$::die_size - $y1}] [expr {$::die_size - $y0}]]
      } elseif {$x1 < $core_x0} {
        dict set segments W [list $layer $x0 $x1]
      } else {
        dict set segments E [list $layer [expr {$::die_size - $x1}] [expr {$::die_size - $x0}]]
      }
    }
  }
  return $segments
}

set block [ord::get_db_block]
set grid_vias {}
set die_dbu [[$block getDieArea] xMax]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
      }
      set edge [expr {min([$box xMin], [$box yMin], $die_dbu - [$box xMax], $die_dbu - [$box yMax])}]
      if {[[$via getTopLayer] getName] eq "TopMetal2" && $edge < [ord::microns_to_dbu 400]} {
        lappend grid_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pad_pins {sg13g2_IOPadVdd {VDD vdd TopMetal2} sg13g2_IOPadVss {VSS vss TopMetal1}}
set rings [dict create \
  VDD [ring_segments [$block findNet VDD]] \
  VSS [ring_segments [$block findNet VSS]]]
set fed_pads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_pins $master]} {
    continue
  }
  lassign [dict get $pad_pins $master] net_name pin_name pin_layer
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]

  # Find the pad's side and its start along it
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {ord::dbu_to_microns $value}] x0 y0 x1 y1
  if {$y1 <= $pad_edge} {
    set side S
    set v0 $x0
  } elseif {$y0 >= $die_size - $pad_edge} {
    set side N
    set v0 $x0
  } elseif {$x1 <= $pad_edge} {
    set side W
    set v0 $y0
  } else {
    set side E
    set v0 $y0
  }

  # Find the core-side pin band in the pad's own shapes
  set pin_u {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq $pin_layer && [$shape yMin] > [ord::microns_to_dbu 100]} {
        set pin_u [list [expr {140 + [ord::dbu_to_microns [$shape yMin]]}] \
          [expr {140 + [ord::dbu_to_microns [$shape yMax]]}]]
      }
    }
  }
  if {$pin_u eq ""} {
    error "$master has no core-side $pin_name pin on $pin_layer"
  }

  # Draw the strap in pieces
  lassign [dict get $rings $net_name $side] ring_layer ring_u0 ring_u1
  lassign [dict get $rings $other $side] other_layer other_u0 other_u1
  set cross_layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  set pieces [strap_pieces $side [lindex $pin_u 0] $ring_u1 \
    [expr {$v0 + 10}] [expr {$v0 + 70}]]
  set strap_width [tcl::mathop::+ {*}[lmap piece $pieces {expr {[lindex $piece 1] - [lindex $piece 0]}}]]
  if {$strap_width < 24.0} {
    error "[$inst getName] keeps only $strap_width um of strap clear of the core straps"
  }
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set vias 0
  foreach piece $pieces {
    lassign $piece strap_v0 strap_v1
    if {$ring_u0 < $other_u0 || $pin_layer eq $cross_layer} {
      draw_box $wire $pin_layer $side [lindex $pin_u 0] $ring_u1 $strap_v0 $strap_v1
      if {$pin_layer ne $ring_layer} {
        incr vias [draw_vias $wire $side $ring_u0 $ring_u1 $strap_v0 $strap_v1]
      }
    } else {
      set hop_u0 [expr {$pad_edge + 0.5}]
      set hop_u1 [expr {$other_u0 - 2.2}]
      draw_box $wire $pin_layer $side [lindex $pin_u 0] $hop_u1 $strap_v0 $strap_v1
      draw_box $wire $cross_layer $side $hop_u0 $ring_u1 $strap_v0 $strap_v1
      incr vias [draw_vias $wire $side $hop_u0 $hop_u1 $strap_v0 $strap_v1]
      incr vias [draw_vias $wire $side $ring_u0 $ring_u1 $strap_v0 $strap_v1]
    }
  }
  puts "pdn: [$inst getName] joins the $net_name ring on side $side with [llength $pieces] straps, $strap_width um wide, and $vias vias"
  incr fed_pads
}
if {$fed_pads != 12} {
  error "expected 12 core supply pads, joined $fed_pads"
}

save_stage pdn
