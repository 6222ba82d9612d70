# Crossing rules on a planted crossing
# Reads the functional constraints twice on a database: as it is, where they
# must load, and with a register on hst_clk planted in front of one on
# core_clk, where they must stop with the crossing error.

source [file join [file dirname [info script]] .. .. flow common.tcl]
set ::clock_tree_built 1
set ::env(MALAMBO_MODE) func
set sdc $::project_dir/constraints/malambo.sdc

# Load the constraints on the database as it is
load_design $::env(SDC_CHECK_ODB)
if {[catch {read_sdc $sdc} message]} {
  puts "sdc-check: FAIL, the constraints stop on the database as it is: $message"
  exit 1
}
puts "sdc-check: the constraints load on the database as it is"

# Plant a register on hst_clk that feeds one on core_clk
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
proc clock_net_of {pattern} {
  set pin [get_pins -of_objects [lindex [get_cells $pattern] 0] -filter "lib_pin_name == CLK"]
  return [[sta::sta_to_db_pin $pin] getNet]
}
set host_net [clock_net_of {*u_host_link.hst_in_ready*}]
set core_net [clock_net_of {*u_packet.rx_type*}]
set launch [odb::dbInst_create $block $master planted_launch]
set capture [odb::dbInst_create $block $master planted_capture]
set data [odb::dbNet_create $block planted_data]
[$launch findITerm CLK] connect $host_net
[$capture findITerm CLK] connect $core_net
[$launch findITerm Q] connect $data
[$capture findITerm D] connect $data
puts "sdc-check: planted planted_launch on [$host_net getName] into planted_capture on [$core_net getName]"

# Read again, expecting the crossing error
if {[catch {read_sdc $sdc} message]} {
  if {[string match "*neither held nor synchronized*planted_capture*" $message]} {
    puts "sdc-check: the planted crossing stops the constraints: $message"
    puts "sdc-check: pass"
    exit 0
  }
  puts "sdc-check: FAIL, the constraints stop for another reason: $message"
  exit 1
}
puts "sdc-check: FAIL, the planted crossing was not found"
exit 1
