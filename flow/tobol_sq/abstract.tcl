# Views of the placed bank for the top: its LEF, and a Liberty model at one corner a session, because with
# several corners loaded every model gets the slow corner's clock-to-output

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
read_db $::env(BANK_ODB)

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

# The bank's constraints, less the port drivers: write_timing_model would count the driving cell into every arc
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set model $views/$::env(BANK_NAME)_$corner.lib
write_timing_model -library_name $::env(BANK_NAME)_$corner -cell_name $::env(BANK_NAME) $model

# Before the bank's tree is built, write_timing_model traces the unbuffered clock net and reports several ns of
# clock tree path, so a view of a placed bank keeps an ideal clock like the top's, and drops those arcs
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(BANK_NAME).lef
}
