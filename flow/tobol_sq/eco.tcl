# ECO round on the routed tobol_sq, written as the flow variant eco

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

# Repair buffers that the legalizer moved off their nets
# Over the banks there are no rows, so a buffer that repair puts there is legalized up to LEGALIZER_REACH_UM away,
# into the north strip, a flank or a crossing, and its net then runs out to it and back. Such a buffer is taken out
# again once it is legal, and its loads go back to the net it split. The nets are joined by hand rather than by
# remove_buffers, because the global router would try to join their old routes at the buffer (see top_eco_round).
proc top_buffer_nets {inst} {
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  return [list $input $output]
}

proc top_undo_buffer {inst snapshot} {
  lassign [top_buffer_nets $inst] input output
  if {$input eq "" || $output eq "" || [$input isDoNotTouch] || [$output isDoNotTouch]} {
    return ""
  }
  set nets [dict get $snapshot nets]
  if {[dict exists $nets [$output getName]] && ![dict exists $nets [$input getName]]} {
    set keep $output
    set drop $input
  } else {
    set keep $input
    set drop $output
  }
  if {[llength [$drop getBTerms]]} {
    return ""
  }

  set name [$inst getName]
  set keep_name [$keep getName]
  set drop_name [$drop getName]
  foreach iterm [$drop getITerms] {
    if {[[$iterm getInst] getName] eq $name} continue
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    disconnect_pin $drop_name $pin
    connect_pin $keep_name $pin
  }
  delete_instance $name
  delete_net $drop_name
  return $keep_name
}

# Every buffer added since the snapshot that is now more than reach_um (Manhattan) from where repair placed it is
# undone. placed holds each added cell's location before legalization. Returns one record a buffer.
proc top_undo_far_buffers {snapshot placed reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set undone {}
  dict for {name location} $placed {
    set inst [$block findInst $name]
    # A clock net's second driver shares its input net with the first, so undoing it would join its sinks to the
    # tree's net above
    if {$inst eq "NULL" || [string match eco_clock_* $name] || ![get_property [get_cells $name] is_buffer]} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    if {$distance <= $reach_um} continue
    set cell [[$inst getMaster] getName]
    set net [top_undo_buffer $inst $snapshot]
    if {$net ne ""} {
      lappend undone [list $name $cell $distance [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $net]
    }
  }
  return $undone
}

proc top_undone_summary {undone reach_um} {
  if {![llength $undone]} {
    return "no repair buffer legalized more than $reach_um um from its place"
  }
  set worst [lindex [lsort -real -decreasing -index 2 $undone] 0]
  return [format "%d repair buffers legalized more than %s um from their place were undone, the farthest %s (%s) at %.1f um from %.1f %.1f" \
    [llength $undone] $reach_um {*}[lrange $worst 0 4]]
}

# Clock nets whose sinks see too much slew at one corner
# Sign-off's clock slew limit is 60 ps at the typical corner, where the slow corner's figures of the tree are not
# the ones that bind. The nets over it in runs top-18 and top-19 are leaf nets of the tree that a BUFx24 or BUFx12
# drives at 20 to 26 ps, while its far sinks see up to 66 ps behind 60 to 130 um of wire, half of it on M2 and M3:
# a larger driver does not help there. Such a net gets a second driver of the same cell beside its far sinks, on
# the same input net, so that their latency stays about the same.
proc top_pin_slew_ps {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list $scene] max 0 6]
      if {![string is double -strict $text]} {
        utl::error FLW 916 "no slew at [get_full_name $pin]: '$text'"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

# Clock nets with an input pin over threshold_ps at the corner, as a dict of net name and worst slew
proc top_clock_slew_nets {threshold_ps corner} {
  if {$corner ni $::env(CORNERS)} {
    utl::error FLW 917 "clock slew corner $corner is not among the corners $::env(CORNERS)"
  }
  set scene [sta::find_scene $corner]
  set nets {}
  set pins 0
  set worst_pin ""
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      # Sign-off counts the clock pins of registers and clock gates (CLK on this kit), not the inputs of the tree's
      # buffers, and the trunk's buffers drive the banks, whose latency the banks' timing rests on: the first trial
      # of this step split the bank trunk's nets too, and hold repair then found 2,603 endpoints
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        utl::error FLW 916 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [top_pin_slew_ps $pin $scene]
      incr pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $threshold_ps} {
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
          dict set nets $name $slew
        }
      }
    }
  }
  utl::info FLW 918 [format "%d clock pins at %s, worst %.1f ps at %s; %d nets over %s ps" $pins $corner $worst \
    $worst_pin [dict size $nets] $threshold_ps]
  return $nets
}

proc top_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A second driver for the far sinks of a clock net: the sinks fall into two groups around two centres (the driver
# and the farthest sink to begin with), and the group away from the driver moves to a copy of the driver placed at
# its centre. Returns a line for the log, or an empty string where the driver is no buffer.
proc top_split_clock_net {name index} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    utl::warn FLW 919 "clock net $name has no driving cell or fewer than two sinks, so it is not split"
    return ""
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![get_property [get_cells [$buffer getName]] is_buffer]} {
    utl::warn FLW 919 "clock net $name is driven by [$buffer getName] ([$master getName]), no buffer, so it is not split"
    return ""
  }
  set input {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }

  lassign [top_iterm_xy $driver] near_x near_y
  set far_x $near_x
  set far_y $near_y
  set far_distance -1
  foreach iterm $sinks {
    lassign [top_iterm_xy $iterm] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far_x $x
      set far_y $y
    }
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set far {}
    set sums {0 0 0 0}
    foreach iterm $sinks {
      lassign [top_iterm_xy $iterm] x y
      set to_far [expr {abs($x - $far_x) + abs($y - $far_y)}]
      set to_near [expr {abs($x - $near_x) + abs($y - $near_y)}]
      if {$to_far < $to_near} {
        lappend far $iterm
        lset sums 0 [expr {[lindex $sums 0] + $x}]
        lset sums 1 [expr {[lindex $sums 1] + $y}]
      } else {
        lset sums 2 [expr {[lindex $sums 2] + $x}]
        lset sums 3 [expr {[lindex $sums 3] + $y}]
      }
    }
    set near_count [expr {[llength $sinks] - [llength $far]}]
    if {![llength $far] || !$near_count} break
    set far_x [expr {[lindex $sums 0] / [llength $far]}]
    set far_y [expr {[lindex $sums 1] / [llength $far]}]
    set near_x [expr {[lindex $sums 2] / $near_count}]
    set near_y [expr {[lindex $sums 3] / $near_count}]
  }
  if {![llength $far] || [llength $far] == [llength $sinks]} {
    utl::warn FLW 919 "clock net $name has its sinks in one group, so it is not split"
    return ""
  }

  set clone [odb::dbInst_create $block $master eco_clock_$index]
  set clone_net [odb::dbNet_create $block eco_clock_net_$index]
  $clone_net setSigType CLOCK
  [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $clone_net
  }
  set dbu [$block getDbUnitsPerMicron]
  $clone setLocation [expr {int($far_x)}] [expr {int($far_y)}]
  $clone setPlacementStatus PLACED
  return [format "%s (%s, %d sinks): %d far sinks to eco_clock_%d at %.1f %.1f um" $name [$master getName] \
    [llength $sinks] [llength $far] $index [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]]
}

proc top_split_clock_nets {threshold_ps corner} {
  set lines {}
  set index 0
  dict for {name slew} [top_clock_slew_nets $threshold_ps $corner] {
    set line [top_split_clock_net $name [expr {$index + 1}]]
    if {$line ne ""} {
      incr index
      lappend lines [format "%s, worst %.1f ps before" $line $slew]
      utl::info FLW 914 [lindex $lines end]
    }
  }
  return $lines
}

# Useful skew for registers and clock gates that capture late paths but launch paths with slack to spare
# On each clock net, the CLK pins of the cells whose names match the pattern move to a chain of stages buffers
# that the net drives, placed at those sinks' centre. Sinks already behind such a chain are left alone, so a later
# round adds nothing. Returns one line a chain.
proc top_delay_clock_pins {pattern stages buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 899 "no master $buffer_cell for the clock delay"
  }
  set groups {}
  foreach inst [$block getInsts] {
    # The database escapes the brackets of bus bits
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[string match eco_skew_net_* [$net getName]]} continue
    dict lappend groups [$net getName] $clock_pin
  }

  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^eco_skew_([0-9]+)_} [$inst getName]  -> used]} {
      set index [expr {max($index, $used)}]
    }
  }
  set lines {}
  dict for {name sinks} $groups {
    incr index
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [top_iterm_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $sinks])}]
    set y [expr {int($sum_y / [llength $sinks])}]

    set net [$block findNet $name]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master eco_skew_${index}_$stage]
      set output [odb::dbNet_create $block eco_skew_net_${index}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    set dbu [$block getDbUnitsPerMicron]
    lappend lines [format "%s: %d sinks behind %d x %s at %.1f %.1f um" $name [llength $sinks] $stages $buffer_cell \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    utl::info FLW 972 [lindex $lines end]
  }
  return $lines
}

# Drivers of the nets still over the slew threshold once the far buffers are undone, and of the nets whose repair
# buffers were undone (undone_nets, by name)
# Those nets cross the bank array, where repair's buffers find no row; a buffer that drives one gets the larger
# size of its kind and flavour, in place, where the library has one. A net that an undone buffer split is timed on
# the placement estimate once it is joined again, which in the second round of record top-21 read under the
# threshold a net that its extraction put at 320.7 ps, so repair's own finding stands for those. Returns one record
# a resized driver.
proc top_upsize_slew_drivers {threshold_ps {undone_nets {}}} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set block [ord::get_db_block]
  set resized {}
  set nets [eco_slew_nets $threshold_ps]
  foreach name $undone_nets {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne "" && [lsearch -exact [lmap other $nets {get_full_name $other}] [get_full_name $net]] < 0} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} $master -> size flavour]} continue
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index >= [llength $sizes] - 1} continue
    set target [[ord::get_db] findMaster [lindex $sizes end-1]_ASAP7_75t_$flavour]
    if {$target eq "NULL" || [$target getName] eq $master} continue
    $inst swapMaster $target
    lappend resized [list [$inst getName] $master [$target getName] [get_full_name $net]]
  }
  return $resized
}

# Clock gates whose gated net has a pin over the slew threshold get a larger cell in place
# Where the tree stage's late-group pass hangs leaf buffers of a gate's own tree on the gate's output, the wrapper's
# ICGx1 drives them all. In run top-26 the overflow buffer's entry 3 gate drove six leaf buffers over 70 um (30 fF),
# with 374 ps of slew at SS at their inputs and its registers clocked at 632 ps; an ICGx4 gave 101 ps and 491 ps.
# The round's repair runs after the swap, so it sees the new clock. Returns one record a resized gate.
proc top_upsize_clock_gates {threshold_ps gate_cell} {
  set limit [expr {$threshold_ps * 1e-12}]
  set target [[ord::get_db] findMaster $gate_cell]
  if {$target eq "NULL"} {
    utl::error FLW 880 "no clock gate cell $gate_cell"
  }
  set resized {}
  foreach cell [get_cells -filter "ref_name =~ ICGx*"] {
    set master [get_property $cell ref_name]
    if {$master eq $gate_cell} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} continue
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]])}]
    }
    if {$worst <= $limit} continue
    [sta::sta_to_db_inst $cell] swapMaster $target
    lappend resized [list [get_full_name $cell] $master $gate_cell [expr {$worst * 1e12}]]
  }
  return $resized
}

# Nets from a bank's output over the slew threshold: a buffer beside the bank's pin
# The south row's read return (rr_data, rr_addr, rr_mask) leaves a bank at its north edge and runs across the north
# bank above it into the north strip, 137 to 214 um of wire that the bank's port buffer drives to up to 364 ps at
# SS (trial 5 of record top-20). Repair puts its buffer halfway, over the north bank, where there is no row, and
# the buffer is undone once the legalizer has taken it away (top_undo_far_buffers); the driver is the bank's, so
# there is nothing to upsize. The middle channel has rows above the pin, so the buffer goes there and drives the
# whole wire. Returns one record a split.
proc top_split_block_nets {threshold_ps buffer_cell} {
  set block [ord::get_db_block]
  set splits {}
  set index 0
  foreach net [eco_slew_nets $threshold_ps] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} continue
    set master [[sta::sta_to_db_inst [$driver instance]] getMaster]
    if {![$master isBlock]} continue
    while {[$block findInst eco_block_[incr index]] ne "NULL"} {}
    # Every load counts as far, so that the buffer takes them all
    set split [eco_split_net $net $buffer_cell $index 0 1e9 eco_block]
    if {[llength $split]} {
      lappend splits $split
      utl::info FLW 944 "[eco_split_summary $split]"
    }
  }
  return $splits
}

# Buffer sizes chosen on sign-off's extraction by eco_sizes.tcl, applied ahead of the rest of the round. The
# extraction is read again after the swaps, so that the resized buffers' nets carry it whatever the estimator did
# with them on the swap.
proc top_apply_sizes {file} {
  if {![file exists $file]} {
    utl::error FLW 952 "no list of buffer sizes $file"
  }
  set stream [open $file]
  set applied 0
  set block [ord::get_db_block]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3} {
      utl::error FLW 952 "unparsed line in $file: $line"
    }
    lassign $line name old new
    # The list holds timing names, and the database escapes the brackets of bus bits
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set master [[ord::get_db] findMaster $new]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
      utl::error FLW 952 "$file: $name is not a $old, or $new is no cell"
    }
    $inst swapMaster $master
    incr applied
  }
  close $stream
  dict for {corner spef} $::env(ECO_SPEF) {
    if {$corner in $::env(CORNERS)} {
      eco_read_spef $corner $spef
    }
  }
  est::set_parasitics_src placement
  utl::info FLW 953 [format "%d buffers upsized from %s; setup %.1f ps at the slow corner on sign-off's extraction" \
    $applied $file [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
  return $applied
}

# Setup by threshold voltage swaps and upsizing in place (ECO_SWAP_SEQUENCE), judged on sign-off's extraction
# A swap or a larger cell keeps every wire, so the extraction stays exact for the cells' nets; repair itself judges
# them on the placement estimate, which read trial 4 of record top-20 24 ps too good. Each pass repairs, reads the
# extraction again and stops once setup meets the margin at every corner. The passes run ahead of any other
# change, while every net still matches the extraction. Upsizing serves paths whose cells are already of the
# fastest flavour (run top-23: the banks' read return through SLVT buffers, and the drain's slots behind x1 gates).
proc top_swap_passes {setup_margin hold_margin passes} {
  set sequence vt_swap
  if {[env_var_exists_and_non_empty ECO_SWAP_SEQUENCE]} {
    set sequence $::env(ECO_SWAP_SEQUENCE)
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    log_cmd repair_timing -setup -sequence $sequence -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin \
      -hold_margin $hold_margin -repair_tns 100 -verbose
    dict for {corner file} $::env(ECO_SPEF) {
      if {$corner in $::env(CORNERS)} {
        eco_read_spef $corner $file
      }
    }
    # Nets that later repair creates or changes are estimated from the placement, as after the first reading;
    # without this, repair_design stopped with RSZ-0074 on a net's global route
    est::set_parasitics_src placement
    set worst [expr {1e9}]
    foreach corner $::env(CORNERS) {
      set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $corner max]])}]
    }
    utl::info FLW 938 [format "swap pass %d: setup %.1f ps on sign-off's extraction" $pass $worst]
    if {$worst >= $setup_margin || ($pass > 1 && $worst <= $previous)} break
    set previous $worst
  }
}

# One round as eco_round, with four changes for the top
# Setup repair does not remove buffers. With global_route -start_incremental active, a removal joins the two nets'
# global routes at the buffer, and on the routed top of run top-6 that stopped setup repair with GRT-0703 (no segment
# at the pin position) as it removed place16370, which drives u_bank5/scan_in[0] over 320 um of the channel.
# Buffers that legalization takes far from their nets are undone before the changed nets are routed. Clock nets
# over the clock slew limit get a second driver ahead of the repair (top_split_clock_nets).
proc top_eco_round {setup_margin hold_margin reach_um drc_report} {
  log_cmd remove_fillers
  set snapshot [eco_snapshot]
  set cells [dict get $snapshot cells]

  log_cmd global_route -start_incremental
  if {[env_var_exists_and_non_empty ECO_GATE_SLEW_PS]} {
    foreach record [top_upsize_clock_gates $::env(ECO_GATE_SLEW_PS) $::env(ECO_GATE_CELL)] {
      utl::info FLW 879 [format "clock gate %s from %s to %s, %.1f ps at its loads" {*}$record]
    }
  }
  set clock_splits {}
  if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW_PS]} {
    set clock_splits [top_split_clock_nets $::env(ECO_CLOCK_SLEW_PS) $::env(ECO_CLOCK_SLEW_CORNER)]
  }
  set skews {}
  if {[env_var_exists_and_non_empty ECO_SKEW_REGISTERS]} {
    set skews [top_delay_clock_pins $::env(ECO_SKEW_REGISTERS) $::env(ECO_SKEW_STAGES) $::env(ECO_SKEW_BUFFER)]
  }
  set block_splits {}
  if {[env_var_exists_and_non_empty ECO_SIZES]} {
    top_apply_sizes $::env(ECO_SIZES)
  }
  if {[env_var_exists_and_non_empty ECO_SETUP_PASSES]} {
    top_swap_passes $setup_margin $hold_margin $::env(ECO_SETUP_PASSES)
    # After the swaps, which read the extraction again and would give a split net its old wire
    if {[env_var_exists_and_non_empty ECO_BLOCK_SLEW_PS]} {
      set block_splits [top_split_block_nets $::env(ECO_BLOCK_SLEW_PS) $::env(ECO_BLOCK_BUFFER)]
    }
    repair_design_helper
  } else {
    repair_design_helper
    set sequence {}
    if {[env_var_exists_and_non_empty ECO_SETUP_SEQUENCE]} {
      set sequence [list -sequence $::env(ECO_SETUP_SEQUENCE) -skip_last_gasp]
    }
    log_cmd repair_timing -setup -skip_buffer_removal {*}$sequence -setup_margin $setup_margin \
      -hold_margin $hold_margin -repair_tns 100 -verbose
  }
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose

  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      dict set placed [$inst getName] [$inst getLocation]
    }
  }

  # The routed top of run top-6 was placed without the site of padding that the config now gives (14,922 cells fail
  # the padding check), so only the added cells are padded
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) 0
  set_placement_padding -instances [get_cells [dict keys $placed]] -left $padding -right $padding
  eco_legalize $snapshot
  set undone [top_undo_far_buffers $snapshot $placed $reach_um]
  utl::info FLW 993 [top_undone_summary $undone $reach_um]
  foreach record $undone {
    utl::info FLW 994 [format "undone %s (%s), %.1f um from %.1f %.1f, on %s" {*}$record]
  }
  set upsized {}
  if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
    set upsized [top_upsize_slew_drivers [expr {320.0 * (1 - $::env(SLEW_MARGIN) / 100.0)}] \
      [lmap record $undone {lindex $record 5}]]
    foreach record $upsized {
      utl::info FLW 913 [format "%s from %s to %s, driving %s" {*}$record]
    }
  }

  set changes [eco_route_changes $snapshot $drc_report]
  dict set changes undone $undone
  dict set changes upsized $upsized
  dict set changes clock_splits $clock_splits
  dict set changes skews $skews
  dict set changes block_splits $block_splits
  return $changes
}

# Slew step as eco_slew_round, with the far buffers undone as in a round
proc top_slew_round {threshold_ps buffer_cell reach_um drc_report} {
  set nets [eco_slew_nets $threshold_ps]
  utl::info FLW 988 "[llength $nets] nets with a pin over $threshold_ps ps"
  if {![llength $nets]} {
    return [dict create added 0 removed 0 resized 0 moved 0 nets {} splits {} undone {}]
  }

  log_cmd remove_fillers
  set snapshot [eco_snapshot]
  set cells [dict get $snapshot cells]
  log_cmd global_route -start_incremental
  set splits {}
  foreach net $nets {
    set split [eco_split_net $net $buffer_cell [expr {[llength $splits] + 1}]]
    if {[llength $split]} {
      lappend splits $split
    }
  }

  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      dict set placed [$inst getName] [$inst getLocation]
    }
  }
  eco_legalize $snapshot
  set undone [top_undo_far_buffers $snapshot $placed $reach_um]
  utl::info FLW 993 [top_undone_summary $undone $reach_um]
  # The few split nets are routed with every other wire in place, the complete reroute being the round's
  set ::env(ECO_REROUTE_ALL) 0
  set kept {}
  set index 0
  foreach split $splits {
    if {[[ord::get_db_block] findInst eco_slew_[incr index]] ne "NULL"} {
      lappend kept $split
    }
  }

  set changes [eco_route_changes $snapshot $drc_report]
  dict set changes splits $kept
  dict set changes undone $undone
  return $changes
}

eco_read_design $::env(ECO_SOURCE)
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

# A buffer that repair puts over a bank lies far from any row, since the rows over the bank array are cut away
# (channels.tcl), so the legalizer gets the flow's reach here too
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::env(LEGALIZER_REACH_UM)
    }
    return [uplevel 1 [list ::detailed_placement_stock {*}$args]]
  }
}

set parasitics [eco_read_parasitics $::env(ECO_SOURCE) $::env(ECO_SPEF)]
set before [eco_figures]
utl::info FLW 991 "before: [eco_summary $before]"
set notes [list "parasitics before: $parasitics"]

if {![eco_violated $before]} {
  utl::info FLW 990 "no violation, the eco variant is a copy of $::env(ECO_SOURCE)"
  lappend notes "no violation, database unchanged"
}
set figures $before
set routed 0
for {set round 1} {$round <= $::env(ECO_ROUNDS) && [eco_violated $figures]} {incr round} {
  set round_start [clock seconds]
  set drc_report $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
  set changes [top_eco_round $::env(ECO_SETUP_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_BUFFER_REACH_UM) \
    $drc_report]
  set note [format "round %d: %d cells added, %d removed, %d resized" $round \
    [dict get $changes added] [dict get $changes removed] [dict get $changes resized]]
  append note [format ", %d swapped in flavour" [dict get $changes swapped]]
  lappend notes [top_undone_summary [dict get $changes undone] $::env(ECO_BUFFER_REACH_UM)]
  foreach line [dict get $changes clock_splits] {
    lappend notes "  clock net $line"
  }
  foreach line [dict get $changes skews] {
    lappend notes "  clock delay on $line"
  }
  foreach record [dict get $changes upsized] {
    lappend notes [format "  slew: %s from %s to %s, driving %s" {*}$record]
  }
  if {![eco_changed $changes]} {
    lappend notes "$note, so nothing was routed"
    break
  }

  incr routed
  # OpenRCX drops the router's patches, so the routed database is written ahead of the extraction
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  # The slew step works on an extraction, as the round does: on the global routes' estimate, its first
  # insert_buffer stopped with EST-0104 (inconsistent parasitics state) in run top-17
  if {$round < $::env(ECO_ROUNDS)} {
    estimate_parasitics -global_routing
  } else {
    eco_extract $::env(OBJECTS_DIR)/6_eco.spef
    est::set_parasitics_src placement
  }
  set figures [eco_figures]
  utl::info FLW 992 "after round $round: [eco_summary $figures]"
  lappend notes [format "%s, %d nets rerouted, %d routing violations, %d s" $note \
    [llength [dict get $changes nets]] [eco_drc_count $drc_report] [expr {[clock seconds] - $round_start}]]
  # On the round's parasitics: the extraction after the last round
  foreach split [dict get $changes block_splits] {
    lappend notes "  bank output: [eco_split_summary $split]"
  }
}

# Slew step
# Nets that the router took longer than any estimate are split by a buffer where their routes show the need
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_PS]} {
  set step_start [clock seconds]
  set drc_report $::env(REPORTS_DIR)/6_eco_drc_slew.rpt
  set changes [top_slew_round $::env(ECO_SLEW_LIMIT_PS) $::env(ECO_SLEW_BUFFER) $::env(ECO_BUFFER_REACH_UM) \
    $drc_report]
  set note [format "slew step at %s ps: %d nets split by %s" $::env(ECO_SLEW_LIMIT_PS) \
    [llength [dict get $changes splits]] $::env(ECO_SLEW_BUFFER)]
  lappend notes [top_undone_summary [dict get $changes undone] $::env(ECO_BUFFER_REACH_UM)]
  if {[eco_changed $changes]} {
    incr routed
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    eco_extract $::env(OBJECTS_DIR)/6_eco.spef
    set figures [eco_figures]
    utl::info FLW 989 "after the slew step: [eco_summary $figures]"
    lappend notes [format "%s, %d nets rerouted, %d routing violations, %d s" $note \
      [llength [dict get $changes nets]] [eco_drc_count $drc_report] [expr {[clock seconds] - $step_start}]]
    foreach split [dict get $changes splits] {
      lappend notes "  [eco_split_summary $split]"
    }
  } else {
    lappend notes "$note, so nothing was routed"
  }
}

if {$routed} {
  lappend notes "parasitics after: OpenRCX extraction"
}
lappend notes "runtime: [expr {[clock seconds] - $start}] s on $::env(NUM_CORES) threads"
eco_report $::env(REPORTS_DIR)/6_eco.rpt $before $figures $notes

if {!$routed} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
