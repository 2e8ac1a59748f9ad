# Every endpoint has a clock and every port a delay. The asynchronous reset inputs take a bound
# (set_max_delay) in place of an input delay, so they alone may lack one.

set asynchronous_inputs {core_rst_n hresetn}
set report [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -multiple_clock -generated_clocks -loops > $report
set stream [open $report]
set faults [string trim [read $stream]]
close $stream
if {$faults ne ""} {
  puts $faults
  utl::error FLW 930 "check_setup reports faults, see $report"
}

set report_inputs [file join $::env(REPORTS_DIR) check_input_delay.rpt]
check_setup -verbose -no_input_delay > $report_inputs
set stream [open $report_inputs]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set unexpected {}
foreach line [lrange $lines 1 end] {
  if {[string trim $line] ni $asynchronous_inputs} {
    lappend unexpected [string trim $line]
  }
}
if {[llength $unexpected]} {
  utl::error FLW 931 "inputs without an input delay: $unexpected"
}
puts "check_placed: check_setup is clean but for the asynchronous inputs $asynchronous_inputs"
