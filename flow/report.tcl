# Placement reports

set report_dir $::env(BUILD)/place/reports
file mkdir $report_dir

# Summary figures, one line each, for the run table
proc figure {name value} {
  puts "figure: $name $value"
  set file [open $::report_dir/figures.txt a]
  puts $file "$name $value"
  close $file
}
file delete $report_dir/figures.txt

# Setup at the slow corner, hold at the fast one
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
figure wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
figure tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
figure hold_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
report_design_area

# Worst paths
report_checks -scenes slow -path_delay max -group_path_count 10 -format end \
  > $report_dir/setup_endpoints.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 \
  > $report_dir/hold_paths.txt

# Named paths
# Each is reported where the netlist holds its registers yet.
proc registers_like {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
proc named_path {title file from to} {
  if {![llength $from] || ![llength $to]} {
    puts "report: $title not in the netlist yet"
    return
  }
  report_checks -scenes slow -path_delay max -from $from -to $to -digits 3 \
    -fields {slew cap fanout} > $::report_dir/$file
  set text [read [set file_id [open $::report_dir/$file]]]
  close $file_id
  if {[regexp {Startpoint: (\S+).*?Endpoint: (\S+).*?(-?[0-9.]+)\s+slack} $text -> start end slack]} {
    figure [file rootname $file]_slack_ns $slack
    puts "report: $title from $start to $end"
  }
}
set banks [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]
set bank_outputs [registers_like u_core.u_ring.g_bank*bank_output*]
set metrics [registers_like u_core.u_viterbi.g_bank*]
named_path "bank read" bank_read.txt $banks $bank_outputs
named_path "bank select" bank_select.txt $bank_outputs [registers_like u_core.u_search.*]
named_path "Viterbi ACS" viterbi_acs.txt $metrics $metrics

# Cells and area
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    incr cells
  }
}
figure cells $cells
figure cell_area_um2 [format %.0f $cell_area]

# Picture of the placed layout
save_image -width 600 $::env(BUILD)/place/malambo_chip.png
