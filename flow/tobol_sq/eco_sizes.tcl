# Buffers on the setup paths of the routed tobol_sq upsized in place, judged on sign-off's extraction
# Repair judges a resized cell's nets on the placement estimate once it has touched them (in trial 4 of record
# top-20, 24 ps better than the extraction of the same wires). In this session no estimate is set up, so a buffer
# swapped for a larger one keeps its nets' extracted wires and only its pin capacitances change: the setup paths
# within the margin are timed as sign-off times them. The chosen sizes go to ECO_SIZES_FILE, one line a buffer
# (instance, old cell, new cell), which the ECO round applies before anything else (eco.tcl, top_apply_sizes).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

eco_read_design $::env(ECO_SOURCE)
set found 0
dict for {corner file} $::env(ECO_SPEF) {
  if {$corner ni $::env(CORNERS)} continue
  if {![file exists $file]} {
    utl::error FLW 945 "no extraction $file for the corner $corner"
  }
  eco_read_spef $corner $file
  incr found
}
if {$found != [llength $::env(CORNERS)]} {
  utl::error FLW 945 "sign-off's extraction covers $found of the corners $::env(CORNERS)"
}

set margin $::env(ECO_SETUP_MARGIN_PS)
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

proc sizes_worst {side} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $corner $side]])}]
  }
  return $worst
}

# Sum of the shortfalls under the margin over the endpoints within it, in ps (0 when every endpoint meets it)
proc sizes_shortfall {margin} {
  set total 0.0
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    set total [expr {$total + min(0.0, [sta::time_sta_ui [$end slack]] - $margin)}]
  }
  return $total
}

# Buffers on the data paths to the endpoints within the margin, in path order
# The clock tree's buffers are left out: a size there moves the latency of every register below it, which the
# shortfall sum does not see for paths that still meet the margin (run top-24: the root buffer went from BUFx24 to
# BUFx12).
proc sizes_candidates {margin} {
  # Every path is read out before any of its pins is queried. Reading a path after the pin queries of the one
  # before crashed OpenSTA in run top-26, where the worst paths start at a bank's clock-to-output arc.
  set paths {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    lappend paths [[$end path] pins]
  }
  set names {}
  foreach pins $paths {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      if {[llength [get_property $pin clocks]]} continue
      set cell [get_cells -of_objects $pin]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} continue
      set name [get_full_name $cell]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

set before_setup [sizes_worst max]
set before_hold [sizes_worst min]
set shortfall [sizes_shortfall $margin]
utl::info FLW 946 [format "before: setup %.2f ps, hold %.2f ps, %.2f ps short of the %s ps margin in all" \
  $before_setup $before_hold $shortfall $margin]

set chosen {}
set tried {}
set hold $before_hold
for {set pass 1} {$pass <= 3 && $shortfall < 0} {incr pass} {
  set progress 0
  foreach name [sizes_candidates $margin] {
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} $original -> size flavour
    # A size above the ladder (BUFx24) has no larger one
    if {[lsearch -exact $ladder $size] < 0} continue
    set best $original
    set best_shortfall $shortfall
    set best_hold $hold
    foreach larger [lrange $ladder [expr {[lsearch -exact $ladder $size] + 1}] end] {
      set master ${larger}_ASAP7_75t_$flavour
      set lib_cell [get_lib_cells -quiet */$master]
      if {$lib_cell eq ""} continue
      replace_cell $cell [lindex $lib_cell 0]
      set trial_shortfall [sizes_shortfall $margin]
      set trial_hold [sizes_worst min]
      # A size is kept for at least 0.5 ps less shortfall, and hold no worse than before or met
      if {$trial_shortfall > $best_shortfall + 0.5 && ($trial_hold >= min($hold, 0.0))} {
        set best $master
        set best_shortfall $trial_shortfall
        set best_hold $trial_hold
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} {
      dict set chosen $name [list $original $best]
      utl::info FLW 947 [format "%s from %s to %s: %.2f ps short of the margin in all (was %.2f)" $name $original \
        $best $best_shortfall $shortfall]
      set shortfall $best_shortfall
      set hold $best_hold
      set progress 1
    }
    if {$shortfall >= 0} break
  }
  if {!$progress} break
}

# The extraction read again: the judged figures must stand on it, or the session timed estimated wires
set judged [sizes_worst max]
dict for {corner file} $::env(ECO_SPEF) {
  if {$corner in $::env(CORNERS)} {
    eco_read_spef $corner $file
  }
}
set reread [sizes_worst max]
if {abs($reread - $judged) > 0.5} {
  utl::error FLW 948 [format "setup %.2f ps as judged but %.2f ps on the extraction read again" $judged $reread]
}

set stream [open $::env(ECO_SIZES_FILE) w]
puts $stream "# Generated by flow/tobol_sq/eco_sizes.tcl from [file tail $::env(ECO_SOURCE)] and sign-off's extraction: instance, old cell, new cell"
dict for {name pair} $chosen {
  puts $stream [list $name {*}$pair]
}
close $stream
utl::info FLW 949 [format "%d buffers upsized: setup %.2f ps (was %.2f), hold %.2f ps (was %.2f), %.2f ps short of the margin in all; %d s" \
  [dict size $chosen] $reread $before_setup [sizes_worst min] $before_hold $shortfall [expr {[clock seconds] - $start}]]
