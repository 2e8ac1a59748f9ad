# Channels between neighbouring partitions at the top against the specification's limit
# Environment: CHECK_DESIGN (.odb, or .def read with the tech LEF of CHECK_PLATFORM and CHECK_LEFS), CHECK_BANK
# (the partition's master), CHECK_LIMIT_UM

foreach name {CHECK_DESIGN CHECK_BANK CHECK_LIMIT_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_channels: $name is not set"
    exit 2
  }
}
if {![file exists $::env(CHECK_DESIGN)]} {
  puts "check_channels: $::env(CHECK_DESIGN) does not exist"
  exit 2
}
if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
  read_lef $::env(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($::env(CHECK_LIMIT_UM) * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CHECK_BANK)} continue
  set box [$inst getBBox]
  lappend banks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $banks] < 2} {
  puts "check_channels: [llength $banks] instances of $::env(CHECK_BANK), so no channel to measure"
  exit 2
}

# Neighbours
# A channel lies between a bank and the nearest bank east of it that shares part of its height, or north of it
# that shares part of its width. The gaps between the banks and the core edge are the plan's strips, not channels.
set channels {}
foreach a $banks {
  lassign $a name x0 y0 x1 y1
  set east {}
  set north {}
  foreach b $banks {
    lassign $b other u0 v0 u1 v1
    if {$other eq $name} continue
    if {$v0 < $y1 && $y0 < $v1 && $u0 + $u1 > $x0 + $x1} {
      if {$east eq "" || $u0 < [lindex $east 1]} {
        set east [list $other $u0 [expr {$u0 - $x1}]]
      }
    }
    if {$u0 < $x1 && $x0 < $u1 && $v0 + $v1 > $y0 + $y1} {
      if {$north eq "" || $v0 < [lindex $north 1]} {
        set north [list $other $v0 [expr {$v0 - $y1}]]
      }
    }
  }
  foreach {direction neighbour} [list east $east north $north] {
    if {$neighbour ne ""} {
      lappend channels [list $name [lindex $neighbour 0] $direction [lindex $neighbour 2]]
    }
  }
}

set faults 0
set widest 0
foreach channel $channels {
  lassign $channel from to direction gap
  set words [format "%s to %s (%s) %.3f um" $from $to $direction [expr {double($gap) / $dbu}]]
  if {$gap < 0} {
    puts "FAIL $words, the banks overlap"
    incr faults
  } elseif {$gap > $limit} {
    puts "FAIL $words, over $::env(CHECK_LIMIT_UM) um"
    incr faults
  } else {
    puts "pass $words"
  }
  set widest [expr {max($widest, $gap)}]
}
set verdict [expr {$faults ? "FAIL" : "PASS"}]
puts [format "check_channels: %s, %d banks, %d channels, %d faults, widest %.3f um, limit %s um" \
  $verdict [llength $banks] [llength $channels] $faults [expr {double($widest) / $dbu}] $::env(CHECK_LIMIT_UM)]
exit [expr {$faults ? 1 : 0}]
