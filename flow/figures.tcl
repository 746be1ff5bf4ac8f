# Figures of a back-end stage, written to reports/STAGE_figures.txt: cells
# and utilisation without fill, setup and hold at both corners, and
# whatever the stage adds.
proc write_figures {stage {extra {}}} {
  global reports
  set block [ord::get_db_block]
  set cell_area 0
  set macro_area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [dict create \
    cells $cells \
    cell_area_um2 [format %.0f [expr {$cell_area / $micron2}]] \
    utilisation [format %.3f [expr {($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]] \
    setup_wns_slow_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
    setup_tns_slow_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
    hold_wns_fast_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
    hold_tns_fast_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
    setup_wns_fast_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $fast max]]] \
    hold_wns_slow_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]]
  set figures [dict merge $figures $extra]

  set file [open $reports/${stage}_figures.txt w]
  dict for {key value} $figures {
    puts $file "$key $value"
    puts "$stage: $key $value"
  }
  close $file

  report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
