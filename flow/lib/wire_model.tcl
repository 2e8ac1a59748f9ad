# The flow platform's setRC.tcl: each command of the release's setRC.tcl, with every capacitance times
# WIRE_CAPACITANCE_SCALE (Makefile, and Tobol-SQ design plan, section Wire model).
# The flow sources this file inside its procs and at the top level of views.tcl, so it works in a scope of its own
# and leaves the caller's variables alone. Each product is rounded to six significant digits (%.5E), as are the
# values with which the recorded runs were made.

apply {{} {
  foreach name {WIRE_CAPACITANCE_SCALE RELEASE_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 955 "wire model: $name is not set; the project Makefile exports it"
    }
  }
  set scale $::env(WIRE_CAPACITANCE_SCALE)
  if {![string is double -strict $scale] || $scale <= 0} {
    utl::error FLW 956 "wire model: WIRE_CAPACITANCE_SCALE $scale is no positive number"
  }
  set source $::env(RELEASE_DIR)/setRC.tcl
  if {[catch {open $source} stream]} {
    utl::error FLW 957 "wire model: cannot read $source: $stream"
  }
  set text [read $stream]
  close $stream

  set count 0
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} {
      continue
    }
    if {![string is list $words]} {
      utl::error FLW 958 "wire model: cannot read the command '$words' in $source"
    }
    foreach index [lsearch -all -exact $words -capacitance] {
      set value [lindex $words $index+1]
      if {![string is double -strict $value]} {
        utl::error FLW 958 "wire model: '$value' after -capacitance in $source is no number"
      }
      lset words $index+1 [format %.5E [expr {$value * $scale}]]
      incr count
    }
    uplevel #0 $words
  }
  if {$count == 0} {
    utl::error FLW 959 "wire model: $source sets no capacitance"
  }
  utl::info FLW 954 "wire model: $count capacitances of $source times $scale"
}}
