# Views of a level: its LEF, and a Liberty model at one corner a session, because with several corners loaded
# every model gets the slow corner's clock-to-output

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set cell $::env(VIEW_CELL)
read_db $::env(VIEW_DESIGN)

# Libraries of the corner
set tag [dict get {slow SS typical TT fast FF} $corner]
set library $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set pattern asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$date.lib*
    set files [glob -nocomplain $library/$pattern]
    if {[llength $files] != 1} {
      utl::error FLW 920 "expected one Liberty file for $pattern, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library/fakeregfile_32x46.lib

# Views of the blocks inside, at the same corner
foreach pattern [expr {[info exists ::env(VIEW_BLOCK_LIBS)] ? $::env(VIEW_BLOCK_LIBS) : ""}] {
  read_liberty [string map [list CORNER $corner] $pattern]
}

# Clock tree
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set ::clock_tree_built [expr {$clock_buffers > 0}]

# The bank's constraints, less the port drivers: write_timing_model would count the driving cell into every arc
read_sdc $::env(VIEW_SDC)

# Parasitics extracted at this corner where they exist, else estimated from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_LIB)/clock_wires.tcl
# CORNER in VIEW_SPEF stands for sign-off's corner name (SS, TT or FF)
set spef [string map [list CORNER $tag] [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]]
if {$spef ne ""} {
  if {![file exists $spef]} {
    utl::error FLW 926 "no parasitics $spef"
  }
  read_spef $spef
  utl::info FLW 924 "parasitics from $spef"
} else {
  estimate_parasitics -placement
  utl::info FLW 925 "parasitics estimated from the placement"
}

set model $views/${cell}_$corner.lib
write_timing_model -library_name ${cell}_$corner -cell_name $cell $model

# Before the bank's tree is built, write_timing_model traces the unbuffered clock net and reports several ns of
# clock tree path, so a view of a placed bank keeps an ideal clock like the top's, and drops those arcs
if {!$clock_buffers} {
  set stream [open $model]
  set text [read $stream]
  close $stream
  set dropped 0
  while {[regexp -indices {timing_type\s*:\s*(min|max)_clock_tree_path} $text found]} {
    set start [string last "timing()" $text [lindex $found 0]]
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    set text [string replace $text $start $index]
    incr dropped
  }
  if {$dropped != 2} {
    utl::error FLW 921 "expected a min and a max clock tree path in $model, found $dropped"
  }
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
}

# Slew limit on the inputs
# write_timing_model gives the inputs no max_transition, so neither the top's repair nor sign-off checked the slew
# at a bank's pins: 985 of them were over 320 ps at SS in run top-17, up to 1.48 ns, and the worst flat setup path
# ran through one (u_bank7/dw_way[1]). Each input gets the cells' own limit (default_max_transition, 320 ps).
set pin_slew_limit 320
set stream [open $model]
set text [read $stream]
close $stream
set limited [regsub -all {\n([ \t]*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $pin_slew_limit;" text]
if {!$limited} {
  utl::error FLW 927 "no input pin found in $model"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
utl::info FLW 928 "max_transition $pin_slew_limit ps on $limited inputs of $model"

# LEF
# With the bank's M6 obstruction in its LEF, the global router also takes M7 above the bank as full, so the
# top could not cross a bank on M7 at all (1.56 M of M7 resource without it, 0.52 M with it). The bank's LEF
# leaves its top layer (VIEW_OPEN_LAYER) out, and the top puts a routing blockage over each bank instead
# (flow/tobol_sq/route.tcl).
set open_layer [expr {[info exists ::env(VIEW_OPEN_LAYER)] ? $::env(VIEW_OPEN_LAYER) : ""}]
if {$corner eq "slow"} {
  set lef $views/$cell.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Each obstruction covers the whole die. The bloated shapes end where the database's shapes end, at the core
  # after the tree and near the die edge once routed and filled, so a top laid out on the views after the tree
  # would not match the final LEF (sign-off's macros check, run top-7).
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_rect [format "RECT 0 0 %g %g ;" [expr {double([$die xMax] - [$die xMin]) / $dbu}] \
    [expr {double([$die yMax] - [$die yMin]) / $dbu}]]
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set in_obstruction 0
  set widened 0
  set kept {}
  foreach line $lines {
    set word [lindex [regexp -all -inline {\S+} $line] 0]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && $word eq "RECT"} {
      set line "      $die_rect"
      incr widened
    }
    lappend kept $line
  }
  if {!$widened} {
    utl::error FLW 924 "no obstruction found in $lef"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}
if {$corner eq "slow" && $open_layer ne ""} {
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set in_obstruction 0
  set on_open_layer 0
  set dropped 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
      set in_obstruction 0
      set on_open_layer 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      set on_open_layer [expr {[lindex $words 1] eq $open_layer}]
    }
    if {$in_obstruction && $on_open_layer} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped < 2} {
    utl::error FLW 922 "no $open_layer obstruction found in $lef"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  utl::info FLW 923 "dropped [expr {$dropped - 1}] $open_layer obstruction rectangles from $lef"
}
