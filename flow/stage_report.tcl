# Stage figures and picture

# Summary figures, one line each, for the run table
proc figure {name value} {
  puts "figure: $name $value"
  set file [open $::env(BUILD)/$::report_stage/reports/figures.txt a]
  puts $file "$name $value"
  close $file
}

proc stage_report {stage} {
  set folder $::env(BUILD)/$stage/reports
  file mkdir $folder

  # Setup at slow, hold at fast
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  figure wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  figure tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
  figure hold_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  figure hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
  report_checks -scenes slow -path_delay max -group_path_count 10 -format end > $folder/setup_endpoints.txt
  report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 > $folder/setup_paths.txt
  report_checks -scenes fast -path_delay min -group_path_count 10 -format end > $folder/hold_endpoints.txt
  report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3 > $folder/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt

  # Cells and area, fill left out
  set cell_area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]]} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr cells
    }
  }
  figure cells $cells
  figure cell_area_um2 [format %.0f $cell_area]

  save_image -width 600 $::env(BUILD)/$stage/malambo_chip.png
}
