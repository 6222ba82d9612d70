# Placed design checks for CI

set problems {}

# Legal placement of every cell
if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}

# Constrained endpoints
set report $::env(BUILD)/place/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set text [read [set file_id [open $report]]]
close $file_id
if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
  lappend problems "$count unconstrained endpoints"
}
if {[regexp {(\d+) register/latch pins? with no clock} $text -> count]} {
  lappend problems "$count registers without a clock"
}

# Supply pins and grid
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  lappend problems "[llength $floating] supply pins on no net, such as [lindex $floating 0]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    lappend problems "$net grid: $message"
  }
}

foreach problem $problems {
  puts "check: $problem"
}
if {[llength $problems]} {
  error "[llength $problems] placement checks failed"
}
puts "check: placement, constraints and supplies clean"
