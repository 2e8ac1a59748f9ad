# Figures written to the logs and reports of a stage

# Share of cells by threshold voltage; the specification caps SLVT at 28% of cells
proc report_vt_share {} {
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  dict for {flavor count} $counts {
    utl::info FLW 940 [format "%s cells %d of %d (%.1f%%)" $flavor $count $total [expr {100.0 * $count / max($total, 1)}]]
  }
}

# One line a path: slack, start, end and the cells between them
proc report_path_summary {file count} {
  set stream [open $file w]
  puts $stream "slack_ps levels startpoint endpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set slash [string last / $name]
      if {$slash < 0} continue
      lappend cells [string range $name 0 [expr {$slash - 1}]]
    }
    set cells [lsort -unique $cells]
    foreach register [list $start $end] {
      set cells [lsearch -all -inline -not -exact $cells [string range $register 0 [expr {[string last / $register] - 1}]]]
    }
    puts $stream [format "%.1f %d %s %s" [get_property $path slack] [llength $cells] $start $end]
  }
  close $stream
}

# Setup and hold at every corner, and the worst paths at the slow one
proc report_placed_timing {name} {
  set file [file join $::env(REPORTS_DIR) $name.rpt]
  estimate_parasitics -placement
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_path_summary [file join $::env(REPORTS_DIR) ${name}_paths.txt] 200
  utl::info FLW 941 [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, see %s" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $file]
}
