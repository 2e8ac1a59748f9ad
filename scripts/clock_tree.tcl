# Insertion delay and skew of one clock across the hierarchy; flat_timing.tcl sources it with the mode loaded

set tree_clock [setting FLAT_CLOCK core_clk]
set insertion_limit [setting FLAT_INSERTION_PS 595]
set skew_limit [setting FLAT_SKEW_PS 100]
set macro_patterns [setting FLAT_MACROS "fakeregfile_*"]
if {[llength [get_clocks -quiet $tree_clock]] == 0} {
  fail "$label: no clock $tree_clock"
}

# Sinks: register clock pins, and every clock pin of a macro
set macro_cells {}
foreach pattern $macro_patterns {
  set macro_cells [concat $macro_cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]]
}
set macro_names [lmap cell $macro_cells { get_full_name $cell }]
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
    lappend register_pins $pin
  }
}
set macro_pins [get_pins -quiet -of_objects $macro_cells -filter "is_clock == 1"]

# Latency of the rising edge at each sink that the clock reaches, late and early
# Every register and macro here takes the rising edge, so a sink without a rising arrival has lost its clock.
set latencies {}
set lost {}
foreach kind {register macro} pins [list $register_pins $macro_pins] {
  foreach pin $pins {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$tree_clock ni $names} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
      lappend lost [get_full_name $pin]
      continue
    }
    lappend latencies [list $kind [get_full_name $pin] $late $early]
  }
}
set report [file join $reports clock_tree_$tree_clock.rpt]
set stream [open $report w]
puts $stream "# kind pin late_ps early_ps"
foreach entry [lsort -real -decreasing -index 2 $latencies] {
  puts $stream [format "%s %s %.1f %.1f" {*}$entry]
}
close $stream

set registers [lsearch -all -inline -index 0 $latencies register]
set macros [lsearch -all -inline -index 0 $latencies macro]
if {[llength $registers] == 0} {
  fail "$label: $tree_clock reaches no register"
}
if {[llength $lost] > 0} {
  puts "clock_tree: FAIL, $label: [llength $lost] sinks of $tree_clock without a rising arrival, such as [lrange $lost 0 4]"
  set failed 1
}

# Insertion is the latest arrival at any sink, and skew the spread of late arrivals over the registers
set latest [lindex [lsort -real -decreasing -index 2 $latencies] 0]
set register_order [lsort -real -index 2 $registers]
set first [lindex $register_order 0]
set last [lindex $register_order end]
set insertion [lindex $latest 2]
set skew [expr {[lindex $last 2] - [lindex $first 2]}]
puts [format "clock_tree %s: %s reaches %d registers and %d macro clock pins" \
  $label $tree_clock [llength $registers] [llength $macros]]
puts [format "clock_tree %s: insertion %.1f ps at %s (limit %s ps)" $label $insertion [lindex $latest 1] $insertion_limit]
puts [format "clock_tree %s: skew %.1f ps, registers from %.1f ps at %s to %.1f ps at %s (limit %s ps)" \
  $label $skew [lindex $first 2] [lindex $first 1] [lindex $last 2] [lindex $last 1] $skew_limit]
if {[llength $macros] > 0} {
  set macro_order [lsort -real -index 2 $macros]
  puts [format "clock_tree %s: macro clock pins from %.1f to %.1f ps" \
    $label [lindex $macro_order 0 2] [lindex $macro_order end 2]]
}
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  puts "clock_tree: FAIL, $label: over the limits, see $report"
  set failed 1
} elseif {[llength $lost] == 0} {
  puts "clock_tree: PASS, $label"
}
