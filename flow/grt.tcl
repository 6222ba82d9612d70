# Global routing and antenna repair

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/cts/malambo_chip.odb
set ::clock_tree_built 1
load_constraints

# Antenna diodes at the SRAMs
# The SRAMs' abstracts carry no antenna figures, so the router cannot judge a
# net that crosses a macro's edge. Each SRAM input gets a diode beside its pin,
# and each gate that an SRAM output drives gets one beside the gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master sram_antenna_$::diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "grt: $diode_count antenna diodes at the SRAMs"
global_connect
detailed_placement
check_placement -verbose

# Routing resources
# Signals and the clock use Metal2 to Metal5; Metal1 carries the rails and
# pin access only. Metal2 loses most capacity to the cells' pins and the
# rails' vias, so it is derated hardest.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Global route
# The route is kept even with overflow, so that its congestion can be read,
# but the stage then fails and detailed routing does not start.
set report_dir $::env(BUILD)/grt/reports
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/congestion*.rpt]
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt \
  -allow_congestion -verbose

# Total overflow from a congestion report
proc overflow_in {report} {
  set overflow 0
  if {[file exists $report]} {
    set file_id [open $report]
    foreach {-> count} [regexp -all -inline {overflow:(\d+)} [read $file_id]] {
      incr overflow $count
    }
    close $file_id
  }
  return $overflow
}
set overflow [overflow_in $report_dir/congestion.rpt]

# Repair on the global route
# Wires now have their routed lengths, so slews and setup are repaired again,
# then hold at the fast corner. Each round routes the changed nets again.
if {$overflow == 0} {
  estimate_parasitics -global_routing
  repair_design -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.04 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt
  set overflow [overflow_in $report_dir/congestion_repair_timing.rpt]
}

# Antenna repair
# Diodes go in as cells, so the placement is checked and the supplies joined
# again.
if {$overflow == 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  global_connect
}

# Timing on the global route
estimate_parasitics -global_routing

save_stage grt
set report_stage grt
file delete $report_dir/figures.txt
source [file join $flow_dir stage_report.tcl]
figure overflow $overflow
stage_report grt
if {$overflow > 0} {
  file copy -force $::env(BUILD)/grt/malambo_chip.odb $::env(BUILD)/grt/failed.odb
  error "global route overflow $overflow: detailed routing not started"
}
