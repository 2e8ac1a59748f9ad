# Pin placement table of the top, by edge and layer, written into the integration notes
# Environment: PIN_DESIGN (.odb), PIN_RUN (the run named in the table's title), PIN_DOC (the .rst whose marked
# section is replaced; without it the table goes to standard output)

foreach name {PIN_DESIGN PIN_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_table: $name is not set"
    exit 2
  }
}
read_db $::env(PIN_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Pins by edge, layer and interface
# A pin is on the edge that its shape is nearest to, and its place is measured along that edge from the die's
# lower left corner. Supply pins are straps across the whole die, so they are listed by strap.
set groups [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supplies [list $name $layer] [expr {($x0 + $x1) / 2}]
        continue
      }
      set edge [lindex [lsort -real -index 0 [list [list $y0 south] [list [expr {$height - $y1}] north] \
        [list $x0 west] [list [expr {$width - $x1}] east]]] 0 1]
      if {$edge in {north south}} {
        set place [expr {($x0 + $x1) / 2}]
      } else {
        set place [expr {($y0 + $y1) / 2}]
      }
      if {[string match h* $name] || $name eq "irq"} {
        set interface AHB-Lite
      } else {
        set interface [lindex [split $name _] 0]
      }
      dict lappend groups [list $edge $layer $interface] [list $place $name]
    }
  }
}

# Bit ranges of a bus, e.g. 31, 30, 29 and 5 give [31:29] and [5]
proc ranges {bits} {
  set bits [lsort -integer -decreasing -unique $bits]
  set pieces {}
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend pieces [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
    set high $bit
    set low $bit
  }
  lappend pieces [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
  return $pieces
}

proc signal_list {names} {
  set buses [dict create]
  set order {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus]} {
        lappend order $bus
      }
      dict lappend buses $bus $bit
    } else {
      lappend order $name
      dict set buses $name {}
    }
  }
  set text {}
  foreach bus [lsort -unique $order] {
    set bits [dict get $buses $bus]
    if {![llength $bits]} {
      lappend text "``$bus``"
      continue
    }
    foreach piece [ranges $bits] {
      lappend text "``$bus$piece``"
    }
  }
  return [join $text ", "]
}

# Rows
# An interface whose pins leave a gap of more than 20 um along the edge gets a row for each cluster.
set gap 20.0
set edge_order {north east south west}
set rows {}
dict for {key pins} $groups {
  lassign $key edge layer interface
  set pins [lsort -real -index 0 $pins]
  set cluster {}
  set last {}
  foreach pin $pins {
    set place [lindex $pin 0]
    if {$last ne "" && $place - $last > $gap} {
      lappend rows [list [lsearch $edge_order $edge] $edge $layer $cluster]
      set cluster {}
    }
    lappend cluster $pin
    set last $place
  }
  lappend rows [list [lsearch $edge_order $edge] $edge $layer $cluster]
}
set rows [lsort -real -command {apply {{a b} {
  set order [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$order != 0} { return $order }
  return [expr {[lindex $a 3 0 0] < [lindex $b 3 0 0] ? -1 : 1}]
}}} $rows]

set lines [list ".. list-table:: Pins of $::env(PIN_RUN) (die [format %.2f $width] x [format %.2f $height] um)" \
  "   :header-rows: 1" "   :widths: 10 8 52 8 11 11" "" \
  "   * - edge" "     - layer" "     - signals" "     - pins" "     - from (um)" "     - to (um)"]
foreach row $rows {
  lassign $row rank edge layer cluster
  set names [lmap pin $cluster {lindex $pin 1}]
  lappend lines "   * - $edge" "     - $layer" "     - [signal_list $names]" "     - [llength $cluster]" \
    "     - [format %.2f [lindex $cluster 0 0]]" "     - [format %.2f [lindex $cluster end 0]]"
}
dict for {key centers} $supplies {
  lassign $key name layer
  set centers [lsort -real $centers]
  set pitch [expr {([lindex $centers end] - [lindex $centers 0]) / max(1, [llength $centers] - 1)}]
  lappend lines "   * - die" "     - $layer" "     - ``$name`` straps across the die, [format %.2f $pitch] um apart (x of the first and last)" \
    "     - [llength $centers]" "     - [format %.2f [lindex $centers 0]]" "     - [format %.2f [lindex $centers end]]"
}

# Output
set begin ".. pin-table begin: generated by scripts/pin_table.tcl, do not edit"
set end ".. pin-table end"
if {![info exists ::env(PIN_DOC)] || $::env(PIN_DOC) eq ""} {
  puts [join $lines "\n"]
  exit 0
}
set stream [open $::env(PIN_DOC) r]
set text [split [read -nonewline $stream] "\n"]
close $stream
set first [lsearch -exact $text $begin]
set last [lsearch -exact $text $end]
if {$first < 0 || $last < $first} {
  puts "pin_table: no marked section in $::env(PIN_DOC)"
  exit 2
}
set text [concat [lrange $text 0 $first] [list ""] $lines [list ""] [lrange $text $last end]]
set stream [open $::env(PIN_DOC) w]
puts $stream [join $text "\n"]
close $stream
puts "pin_table: [llength $rows] rows written to $::env(PIN_DOC)"
