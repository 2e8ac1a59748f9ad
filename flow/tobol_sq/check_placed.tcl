# Every endpoint has a clock and every port a delay. The asynchronous reset inputs take a bound
# (set_max_delay) in place of an input delay, so only these may be missing.

set asynchronous_inputs {core_rst_n hresetn}

proc check_setup_names {report options} {
  check_setup -verbose {*}$options > $report
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set names {}
  foreach line $lines {
    if {[string match Warning:* $line] || [string trim $line] eq ""} continue
    lappend names [string trim $line]
  }
  return [list [llength $lines] $names]
}

set report [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -no_clock -no_output_delay -multiple_clock -generated_clocks -loops > $report
set stream [open $report]
set faults [string trim [read $stream]]
close $stream
if {$faults ne ""} {
  puts $faults
  utl::error FLW 930 "check_setup reports faults, see $report"
}

lassign [check_setup_names [file join $::env(REPORTS_DIR) check_input_delay.rpt] -no_input_delay] count names
set unexpected {}
foreach name $names {
  if {$name ni $asynchronous_inputs} {
    lappend unexpected $name
  }
}
if {[llength $unexpected]} {
  utl::error FLW 931 "inputs without an input delay: $unexpected"
}

lassign [check_setup_names [file join $::env(REPORTS_DIR) check_endpoints.rpt] -unconstrained_endpoints] count names
if {[llength $names]} {
  utl::error FLW 932 "unconstrained endpoints: [lrange $names 0 20]"
}
puts "check_placed: check_setup is clean but for $asynchronous_inputs without input delay"
