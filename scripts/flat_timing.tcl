# Flat timing of the top with its hardened blocks linked in, one corner and one mode per session (sta)

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set top [setting FLAT_TOP]
set reports [setting FLAT_REPORTS]
set checks [setting FLAT_CHECKS "timing clock"]
foreach check $checks {
  if {$check ni {timing clock}} {
    fail "FLAT_CHECKS names timing and clock, not $check"
  }
}
set path_count [setting FLAT_PATHS 10]
set label "$corner $mode"
file mkdir $reports

# Inputs
set libraries [setting FLAT_LIBS]
set netlists [setting FLAT_NETLISTS]
set top_spef [setting FLAT_SPEF]
set block_spefs [expr {[info exists ::env(FLAT_BLOCK_SPEFS)] ? $::env(FLAT_BLOCK_SPEFS) : ""}]
set sdc [setting FLAT_SDC]
foreach path [concat $libraries $netlists [list $top_spef $sdc]] {
  require_file $path
}
foreach entry $block_spefs {
  lassign [split $entry =] module spef
  if {$module eq "" || $spef eq ""} {
    fail "FLAT_BLOCK_SPEFS holds MODULE=SPEF entries, not $entry"
  }
  require_file $spef
}

# Kit fault in the clock gates
# The ICG cells' falling CLK to GCLK arc carries the condition (ENA) + (!ENA * SE). Once scan_en is a constant,
# that condition disables the gate's default arc, so no rising edge reaches the registers behind it in shift.
# Each Liberty file that holds it is read from a copy without the condition.
set mended_folder [file join $reports liberty]
file mkdir $mended_folder
foreach library $libraries {
  if {[file extension $library] eq ".gz"} {
    read_liberty $library
    continue
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    read_liberty $library
    continue
  }
  set copy [file join $mended_folder [file tail $library]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  puts "flat_timing: $count clock gate arcs freed of their condition in [file tail $library]"
  read_liberty $copy
}

# Netlists
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "$netlist: $message"
  }
}
if {[catch {link_design $top} linked] || !$linked} {
  fail "$top does not link"
}

# Parasitics, the blocks' once for each instance
if {[catch {read_spef $top_spef} message]} {
  fail "$top_spef: $message"
}
foreach entry $block_spefs {
  lassign [split $entry =] module spef
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength $instances] == 0} {
    fail "$top has no instance of $module"
  }
  foreach instance $instances {
    if {[catch {read_spef -path [get_full_name $instance] $spef} message]} {
      fail "$spef on [get_full_name $instance]: $message"
    }
  }
  puts "flat_timing: $spef read for [llength $instances] instances of $module"
}

# A driver without parasitics, or with some of its pins missing from them, is a fault only where its net has a load
set annotation [file join $reports unannotated.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set unannotated {}
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne "" && ![string match "Found *" $line]} {
    lappend unannotated [string trim $line]
  }
}
close $stream
set loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is not found"
  }
  # An output left open has no net, which get_nets gives as NULL
  if {[llength $net] == 1 && $net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
    lappend loaded $name
  }
}
puts "flat_timing: [llength $unannotated] drivers without full parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
  fail "$label: drivers with loads and no parasitics, such as [lrange $loaded 0 4]"
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]

set failed 0

# Setup and hold
if {"timing" in $checks} {
  set setup_slack [worst_slack -max]
  set setup_total [total_negative_slack -max]
  set hold_slack [worst_slack -min]
  set hold_total [total_negative_slack -min]
  foreach figure [list $setup_slack $hold_slack] {
    if {![string is double -strict $figure] || abs($figure) > 1e9} {
      fail "$label times no path, so the constraints have no clock or no endpoint"
    }
  }
  foreach side {max min} name {setup hold} {
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > [file join $reports ${name}_paths.rpt]
    puts "worst $name endpoints, $label"
    report_checks -path_delay $side -group_path_count 3 -format end -digits 1
  }
  puts [format "flat_timing %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $label $setup_slack $setup_total $hold_slack $hold_total]
  if {$setup_slack < 0 || $hold_slack < 0} {
    puts "flat_timing: FAIL, $label has negative slack, see [file join $reports setup_paths.rpt] and hold_paths.rpt"
    set failed 1
  } else {
    puts "flat_timing: PASS, $label"
  }
}

# Clock insertion and skew
if {"clock" in $checks} {
  source [file join [file dirname [info script]] clock_tree.tcl]
}

exit $failed
