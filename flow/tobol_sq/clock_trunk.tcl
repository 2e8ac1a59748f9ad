# Banks on a trunk of their own, delayed against the main tree so that their registers meet the top's
# Left on core_clk, the banks share the tree builder's macro tree with the top's clock gates, and every register of
# the top is then delayed to the banks' insertion (about 840 ps in run top-3). Trials are in the record of top-3.

source /opt/signoff/sdc.tcl

# Parasitics that the passes below read: the placement's estimate after the tree, the global routes' after global
# routing (route_clock.tcl)
if {![info exists ::clock_parasitics]} {
  set ::clock_parasitics -placement
}
# Tag in the names of delay buffers, so that a later pass does not reuse the tree stage's names
if {![info exists ::clock_name_tag]} {
  set ::clock_name_tag ""
}

# Bank registers after the bank's clock pin, slow corner: the mean of the clock tree path arcs in its view
proc bank_insertion {view} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set values {}
  foreach {whole kind table} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([^"]+)"} $text] {
    foreach value [split $table ", "] {
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    utl::error FLW 967 "no clock tree path in $view"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set ::bank_internal_mean [bank_insertion $::env(BANK_VIEWS)/$::env(BANK_NAME)_slow.lib]
set ::bank_net_name bank_clk_free_net
set ::clock_delays 0
set ::clock_splits 0

proc trunk_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nets take a suffix, because the trunk's buffers take the same stems, and a Verilog module may not give a net and
# a cell one name (Yosys stops on the written netlist)
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [trunk_um $x] [trunk_um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Repeaters along a straight line
proc trunk_line {prefix net x0 y0 x1 y1 {step 60} {master BUFx12_ASAP7_75t_L}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double($step))))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set output [trunk_net ${prefix}_$index]
    trunk_buffer ${prefix}_$index $master $x $y $net $output
    set net $output
  }
  return $net
}

proc trunk_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_NAME)} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 8} {
    utl::error FLW 960 "expected 8 banks, found [llength $banks]"
  }
  return $banks
}

# Ahead of the tree builder
# Left on core_clk, the banks share a macro tree with the clock gates, and the registers are delayed to the banks'
# insertion
proc detach_banks {} {
  set net [trunk_net bank_clk_free]
  foreach inst [trunk_banks] {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $net
  }
  utl::info FLW 961 "bank clock pins moved to $::bank_net_name"
}

# After the tree builder
# Port buffer, root in the north strip above the channel between the middle columns, and for each row a row buffer
# on that channel, a side buffer between the two banks of each half and a leaf buffer beside each bank's clock pin.
# The upper row's lines run in the north strip just above its pins, the lower row's in the channel between the
# rows. The channels between the columns have no rows, so the lower row buffer stands at the crossing and its line
# from the root has no repeater. Lines get the strong buffer, and each bank pin a wire of a few um of its own: in
# run top-6 one buffer drove two bank pins 50 um apart, and the pins saw 100 to 134 ps of slew at TT.
set ::bank_line_master BUFx16f_ASAP7_75t_L
set ::bank_leaf_master BUFx12_ASAP7_75t_L

proc build_bank_trunk {} {
  set block [ord::get_db_block]
  set free [$block findNet $::bank_net_name]
  if {$free eq "NULL"} {
    utl::error FLW 962 "no net $::bank_net_name: detach_banks did not run ahead of the tree"
  }
  set rows {}
  set lefts {}
  set rights {}
  set bottoms {}
  set tops {}
  foreach inst [trunk_banks] {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    dict lappend rows $y [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $inst]
    set box [$inst getBBox]
    lappend lefts [expr {[$box xMin] / 1000.0}]
    lappend rights [expr {[$box xMax] / 1000.0}]
    lappend bottoms [expr {[$box yMin] / 1000.0}]
    lappend tops [expr {[$box yMax] / 1000.0}]
  }
  if {[dict size $rows] != 2} {
    utl::error FLW 963 "expected the bank clock pins in two rows, found [dict size $rows]"
  }
  set lefts [lsort -real $lefts]
  set rights [lsort -real $rights]
  set channel [expr {([lindex $rights 3] + [lindex $lefts 4]) / 2}]
  # Middle of the channel between the rows, and the north strip just above the upper row's pins
  set crossing_y [expr {([lindex [lsort -real $tops] 0] + [lindex [lsort -real $bottoms] end]) / 2}]
  lassign [lsort -real [dict keys $rows]] lower upper
  set upper_y [expr {$upper / 1000.0 + 6}]

  set port [[$block findBTerm core_clk] getNet]
  set port_box [lindex [[$block findBTerm core_clk] getBPins] 0]
  set port_y [expr {[[lindex [$port_box getBoxes] 0] yMin] / 1000.0 - 6}]
  set input [trunk_net bank_clk_input]
  trunk_buffer bank_clk_port $::bank_line_master $channel $port_y $port $input
  set ::bank_trunk_input $input
  set ::bank_trunk_x $channel
  set ::bank_trunk_y $upper_y
  set ::bank_trunk_port_y $port_y
  set root [trunk_net bank_clk_root]
  trunk_buffer bank_clk_root $::bank_line_master $channel $upper_y $input $root
  set ::bank_leaves {}
  set line_step 1000
  foreach row {lower upper} y [list $crossing_y $upper_y] key [list $lower $upper] {
    set row_net [trunk_line bank_clk_$row $root $channel $upper_y $channel $y $line_step $::bank_line_master]
    set sinks [lsort -real -index 0 [dict get $rows $key]]
    foreach side {left right} pair [list [lrange $sinks 0 1] [lrange $sinks 2 3]] {
      set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
      set side_net [trunk_line bank_clk_${row}_$side $row_net $channel $y $x $y $line_step $::bank_line_master]
      foreach sink $pair {
        set inst [lindex $sink 2]
        set name bank_clk_leaf_[$inst getName]
        set leaf [trunk_net $name]
        trunk_buffer $name $::bank_leaf_master [lindex $sink 0] $y $side_net $leaf
        set pin [$inst findITerm clk]
        $pin disconnect
        $pin connect $leaf
        lappend ::bank_leaves [list $name $inst]
      }
    }
  }
  odb::dbNet_destroy $free
}

# Mean arrivals at the slow corner, ps
proc trunk_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics $::clock_parasitics
  set scale [expr {1e12}]
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[skew_register [get_full_name [$pin instance]]]} continue
    lappend registers [expr {[dict get $corners slow] * $scale}]
  }
  set banks {}
  foreach inst [trunk_banks] {
    set pin [get_pins [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend banks [expr {[dict get $arrival core_clk slow] * $scale + $::bank_internal_mean}]
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}$banks] / [llength $banks]}]]
}

# Delay chains
# One buffer at a time, ahead of the trunk's root or of the main tree, until the means lie within 12 ps
proc balance_bank_trunk {{master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set port [[$block findBTerm core_clk] getNet]
  set root [$block findInst bank_clk_root]
  lassign [trunk_arrivals] top banks
  set count 0
  while {abs($banks - $top) > 12 && $count < 30} {
    incr count
    incr ::clock_delays
    set name clock_delay_$::clock_delays
    set net [trunk_net $name]
    if {$banks < $top} {
      set pin [$root findITerm A]
      $pin disconnect
      $pin connect $net
      trunk_buffer $name $master $::bank_trunk_x $::bank_trunk_y $::bank_trunk_input $net
      set ::bank_trunk_input $net
    } else {
      foreach pin [$port getITerms] {
        if {[$pin getIoType] ne "INPUT" || [[$pin getInst] getName] eq "bank_clk_port"} continue
        $pin disconnect
        $pin connect $net
      }
      trunk_buffer $name $master $::bank_trunk_x $::bank_trunk_port_y $port $net
    }
    lassign [trunk_arrivals] top banks
  }
  utl::info FLW 964 [format "%d delay buffers; mean arrival at the top's registers %.0f ps, at the banks' %.0f ps" \
    $count $top $banks]
}

# Bank pins at the slow corner, ps
proc bank_pin_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics $::clock_parasitics
  sta::worst_slack_cmd max
  set found {}
  foreach entry $::bank_leaves {
    lassign $entry name inst
    set pin [get_pins [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set found $name [expr {[dict get $arrival core_clk slow] * 1e12}]
  }
  return $found
}

# Delay ahead of the leaf buffers of early banks, until every bank pin lies within the tolerance of the latest
# The two rows differ by the lower row's line down the channel, and the halves by their routes
proc balance_bank_leaves {{tolerance 8} {step 25.0} {master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set added 0
  foreach pass {1 2} {
    set arrivals [bank_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {name arrival} $arrivals {
      set count [expr {int(floor(($latest - $arrival) / $step + 0.5))}]
      if {$latest - $arrival <= $tolerance || $count <= 0} continue
      set inst [$block findInst $name]
      set pin [$inst findITerm A]
      set net [$pin getNet]
      lassign [$inst getLocation] x y
      for {set index 1} {$index <= $count} {incr index} {
        set output [trunk_net ${name}_delay_${::clock_name_tag}${pass}_$index]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_delay_${::clock_name_tag}${pass}_$index]
        $buffer setLocation [expr {$x - 1350 * $index}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
      }
      $pin disconnect
      $pin connect $net
      incr added $count
    }
  }
  set arrivals [bank_pin_arrivals]
  utl::info FLW 968 [format "%d delay buffers ahead of bank leaves; bank pins from %.0f to %.0f ps" $added \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

# A net too long for the largest buffer is split: the loads on its far half get a copy of the buffer
proc split_clock_net {inst} {
  set block [ord::get_db_block]
  set loads {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend loads [list $load $x $y]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set near [lrange $loads 0 [expr {$half - 1}]]
  set far [lrange $loads $half end]
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set own [expr {$axis == 1 ? $x : $y}]
  if {abs([lindex $near end $axis] - $own) > abs([lindex $far 0 $axis] - $own)} {
    lassign [list $far $near] near far
  }
  incr ::clock_splits
  set name [$inst getName]_split_${::clock_name_tag}$::clock_splits
  set net [trunk_net $name]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set count [llength $far]
  $copy setLocation [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double($count))}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach load $far {
    set pin [lindex $load 0]
    $pin disconnect
    $pin connect $net
  }
  return 1
}

# Clock buffers whose loads see a slow edge at the slow corner, one size up a pass, and split at the largest
# In run top-6, leaf buffers (BUFx8) of the overflow's gated trees drove 8 to 10 registers over 85 to 120 um, and
# 93 register clock pins saw up to 119 ps at TT. The placement estimate reads lower than the routed net, so the
# limit stands well below the specification's.
proc upsize_clock_buffers {limit {splitting 1}} {
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set db [ord::get_db]
  set total 0
  set split 0
  foreach pass {1 2 3 4 5 6} {
    set_propagated_clock [all_clocks]
    estimate_parasitics $::clock_parasitics
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size < 0 || [string match bank_clk_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set worst 0
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        set pin [get_pins -quiet "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max_rise]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $limit} continue
      if {$size < [llength $sizes] - 1} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        incr swapped
      } elseif {$splitting} {
        incr split [split_clock_net $inst]
      }
    }
    incr total $swapped
    if {!$swapped && !$split} break
  }
  utl::info FLW 969 "$total clock buffer sizes raised and $split nets split for a slew of $limit ps at the slow corner"
}

# Nets of a gate's own tree with their driver's arrival and place: a leaf below the gate may move only there
proc gated_drivers {gate} {
  set block [ord::get_db_block]
  set drivers {}
  set inst [$block findInst $gate]
  set net [[$inst findITerm GCLK] getNet]
  set sources [list [list $inst GCLK]]
  foreach name [tree_buffers $net] {
    lappend sources [list [$block findInst $name] Y]
  }
  foreach source $sources {
    lassign $source driver pin_name
    set output [[$driver findITerm $pin_name] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 13} continue
    set pin [get_pins -quiet "[string map {\\ {}} [$driver getName]]/$pin_name"]
    if {![llength $pin]} continue
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival core_clk slow]} continue
    lassign [[$driver findITerm $pin_name] getAvgXY] found x y
    lappend drivers [list $driver $output [expr {[dict get $arrival core_clk slow] * 1e12}] $x $y]
  }
  return $drivers
}

# Late groups, moved onto an earlier net of the free tree nearby, once the trunk is balanced
# Leaf buffers: CTS left some far from their H-tree tap (run top-6: leaf_147 in the east strip, 180 um from its
# tap at the middle, behind a long-wire repeater), and their registers came 60 to 100 ps after the rest. The east
# and west strips have no early net of the free tree nearby but the bank trunk's lines.
# Clock gates: the gated tree of a unit spread along the north strip is deep and its wires detour round the banks
# (run top-7: the overflow search's query registers at 584 ps against the free tree's 445, setup -159.6 ps and hold
# misses into the branch), so the gate's clock input moves to an earlier net of the free tree, and a late leaf below
# a gate to an earlier net of the gate's own tree. Buffers left without a load are removed.
# A net takes moved groups only up to seven loads in all, within 60 um. Run top-11's tree stage hung 29 late
# leaves on one early net over 110 um (70.5 fF), whose farthest leaf then took 371 ps, and the hold repair that
# followed added about 12,800 buffers against 6,557 in run top-8. With 12 loads a net and 120 um of reach, leaves
# 110 um from their new driver still took 190 ps, where the estimate of 0.25 ps/um had promised 28.
# Bank leaves without the tree stage's delays
# The tree stage balances the bank pins on the placement's estimate. On run top-8's detailed routes the lower row's
# banks came about 50 ps after the upper row's, though the tree stage had put a delay buffer ahead of each of them
# as the earlier row, so those delays go. Balancing again on the global routes delayed every other bank to the
# latest one instead (21 buffers, bank pins at 359 to 391 ps against 241 to 244 ps after the tree, run top-10's
# first global route), which puts the banks late against the top's registers, so nothing is added here.
proc remove_bank_leaf_delays {} {
  set block [ord::get_db_block]
  set ::bank_leaves {}
  set removed 0
  foreach bank [trunk_banks] {
    set name bank_clk_leaf_[$bank getName]
    set leaf [$block findInst $name]
    if {$leaf eq "NULL"} {
      utl::error FLW 973 "no leaf buffer $name ahead of [$bank getName]"
    }
    lappend ::bank_leaves [list $name $bank]
    set pin [$leaf findITerm A]
    set net [$pin getNet]
    while {[set output [$net getFirstOutput]] ne "NULL" && [string match ${name}_delay_* [[$output getInst] getName]]} {
      set driver [$output getInst]
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
      incr removed
    }
    $pin connect $net
  }
  set arrivals [bank_pin_arrivals]
  utl::info FLW 974 [format "%d delay buffers removed ahead of bank leaves; bank pins from %.0f to %.0f ps" $removed \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

proc advance_late_groups {{kinds leaf} {margin 25} {reach 60} {rate 0.25}} {
  set block [ord::get_db_block]
  set groups [balance_groups]
  lassign [trunk_arrivals] top banks
  sta::worst_slack_cmd max
  # Nets of the free tree with their driver's arrival and place, the bank trunk's lines among them. A net behind a
  # clock gate would gate the moved registers, and a bank's own leaf keeps its bank's balance.
  set drivers {}
  set loads {}
  foreach name [tree_buffers [[$block findBTerm core_clk] getNet]] {
    if {[string match bank_clk_leaf_* $name]} continue
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 13} continue
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/Y"]
    if {![llength $pin]} continue
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival core_clk slow]} continue
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend drivers [list $inst $output [expr {[dict get $arrival core_clk slow] * 1e12}] $x $y]
    dict set loads $output [llength [$output getITerms]]
  }
  set moved 0
  set removed 0
  set destroyed {}
  set late {}
  dict for {name entry} $groups {
    lassign $entry group input pins gate
    if {$group ni $kinds} continue
    set values {}
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
      if {[dict exists $arrival core_clk slow]} {
        lappend values [expr {[dict get $arrival core_clk slow] * 1e12}]
      }
    }
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean < $top + $margin} continue
    lappend late [format "%s %.0f" $name $mean]
    set inst [$block findInst $name]
    set pin [$inst findITerm $input]
    set current [$pin getNet]
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins "[string map {\\ {}} $name]/$input"] vertices] 0] rise]
    set wanted [expr {[dict get $arrival core_clk slow] * 1e12 - ($mean - $top)}]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_error 1e9
    set candidates $drivers
    if {$group eq "gated_leaf"} {
      set candidates [gated_drivers $gate]
    }
    foreach driver $candidates {
      lassign $driver candidate net time dx dy
      if {$net eq $current || $candidate eq $inst || $net in $destroyed} continue
      if {[dict exists $loads $net] && [dict get $loads $net] >= 8} continue
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
      if {$distance > $reach} continue
      set error [expr {abs($time + $rate * $distance - $wanted)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best eq "" || $best_error > $margin} continue
    $pin disconnect
    $pin connect $best
    if {[dict exists $loads $best]} {
      dict incr loads $best
    }
    incr moved
    # Delay chain or tree buffer left without a load
    while {$current ne "NULL" && [llength [$current getITerms]] == 1} {
      set driver [[lindex [$current getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      lappend destroyed $current
      odb::dbNet_destroy $current
      incr removed
      set current $upstream
    }
  }
  estimate_parasitics $::clock_parasitics
  utl::info FLW 970 "$moved of [llength $late] late groups ($kinds) moved onto earlier tree nets, $removed delay buffers removed"
  foreach entry $late {
    utl::info FLW 971 "late group [lindex $entry 0] at [lindex $entry 1] ps against $top"
  }
}

proc advance_late_leaves {} {
  advance_late_groups leaf
}

# Clock pins of registers below a net, through the tree's buffers
proc tree_sinks {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_sinks $output]
      }
    } elseif {![string match ICG* $master]} {
      lappend found "[string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]"
    }
  }
  return $found
}

# Groups that move together: each clock gate with its subtree, each leaf buffer of the free tree, and each leaf
# buffer below a gate (gated_leaf, with its gate)
proc balance_groups {} {
  set groups {}
  set below_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    dict set groups [$inst getName] [list gate CLK [tree_sinks $net]]
    foreach name [tree_buffers $net] {
      dict set below_gates $name [$inst getName]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name]} continue
    set kind leaf
    set gate ""
    if {[dict exists $below_gates $name]} {
      set kind gated_leaf
      set gate [dict get $below_gates $name]
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    # Only buffers that drive registers alone: a chain above a branch would move the whole branch
    set pins {}
    set branch 0
    foreach pin [$output getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      set master [[[$pin getInst] getMaster] getName]
      if {[string match ICG* $master] || ([string match BUF* $master] && [[[$pin getInst] findITerm Y] getNet] ne "NULL")} {
        set branch 1
      } elseif {![string match BUF* $master]} {
        lappend pins "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
      }
    }
    if {[llength $pins] && !$branch} {
      dict set groups $name [list $kind A $pins $gate]
    }
  }
  return $groups
}

proc tree_buffers {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_buffers $output]
      }
    }
  }
  return $found
}

# Early groups get delay buffers ahead of their driver, until their mean lies near the top's mean plus offset
# Clock gates only by default: leaf buffers too (kinds "leaf gate leaf gate") took 208 buffers for no less skew
proc balance_early_groups {{kinds {gate gate}} {offset 20} {step 27.0} {master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set groups [balance_groups]
  lassign [trunk_arrivals] top banks
  set target [expr {$top + $offset}]
  set added 0
  set pass 0
  foreach kind $kinds {
    incr pass
    # Arrivals are searched again only on demand
    sta::worst_slack_cmd max
    dict for {name entry} $groups {
      lassign $entry group input pins
      if {$group ne $kind} continue
      set values {}
      foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        if {[dict exists $arrival core_clk slow]} {
          lappend values [expr {[dict get $arrival core_clk slow] * 1e12}]
        }
      }
      # hclk's groups
      if {![llength $values]} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set count [expr {int(floor(($target - $mean) / $step + 0.3))}]
      if {$count <= 0} continue
      set inst [$block findInst $name]
      set pin [$inst findITerm $input]
      set net [$pin getNet]
      lassign [$inst getLocation] x y
      for {set index 1} {$index <= $count} {incr index} {
        set output [trunk_net ${name}_delay_${::clock_name_tag}${pass}_$index]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_delay_${::clock_name_tag}${pass}_$index]
        $buffer setLocation $x [expr {$y + 270 * $index}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
      }
      $pin disconnect
      $pin connect $net
      incr added $count
    }
    estimate_parasitics $::clock_parasitics
  }
  utl::info FLW 966 "$added delay buffers ahead of [dict size $groups] clock gates and leaf buffers"
}

# Useful skew
# The drain's read return and skid registers capture paths from the banks' rr_valid through the return select
# tree, which missed setup by 68 ps after the route repair of run top-23, while every path that they launch has
# over 450 ps to spare. On each tree net that clocks them they get a delay chain of their own: BUFx2 stages ahead of
# a BUFx4 that drives them, which upsize_clock_buffers raises where their slew needs it (a last BUFx2 gave 152 ps
# of clock slew in run top-24). Stages are added until each group comes CLOCK_SKEW_PS later than before, and the
# mean arrivals that balance the trees leave these registers out.
proc skew_register {name} {
  if {![info exists ::env(CLOCK_SKEW_REGISTERS)] || $::env(CLOCK_SKEW_REGISTERS) eq ""} {
    return 0
  }
  return [regexp $::env(CLOCK_SKEW_REGISTERS) [string map {\\ {}} $name]]
}

proc mean_pin_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {[dict exists $arrival core_clk slow]} {
      lappend values [expr {[dict get $arrival core_clk slow] * 1e12}]
    }
  }
  if {![llength $values]} {
    utl::error FLW 881 "no core_clk arrival at [lindex $pins 0]"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_skew_registers {target {stage_master BUFx2_ASAP7_75t_L} {leaf_master BUFx4_ASAP7_75t_L} {limit 8}} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![skew_register [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
  }
  if {![dict size $groups]} {
    utl::error FLW 882 "no register clock pin matches CLOCK_SKEW_REGISTERS"
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics $::clock_parasitics
  sta::worst_slack_cmd max
  set chains {}
  set index 0
  dict for {name sinks} $groups {
    incr index
    set pins [lmap iterm $sinks {string cat [string map {\\ {}} [[$iterm getInst] getName]]/CLK}]
    set before [mean_pin_arrival $pins]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $sinks] / 1000.0}]
    set y [expr {$sum_y / [llength $sinks] / 1000.0}]
    set output [trunk_net clock_skew_${index}_leaf]
    set leaf [trunk_buffer clock_skew_${index}_leaf $leaf_master $x $y [$block findNet $name] $output]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    dict set chains $index [list $leaf $pins $before $x $y 1 [llength $sinks] $name]
  }

  # Every chain gains a stage a pass until it is late enough
  foreach pass [lrange {1 2 3 4 5 6 7 8 9 10 11 12} 0 $limit-2] {
    estimate_parasitics $::clock_parasitics
    sta::worst_slack_cmd max
    set added 0
    dict for {index chain} $chains {
      lassign $chain leaf pins before x y stages
      set mean [mean_pin_arrival $pins]
      if {$mean - $before >= $target} continue
      set head [$leaf findITerm A]
      for {set stage 1} {$stage < $stages} {incr stage} {
        set head [[[[$head getNet] getFirstOutput] getInst] findITerm A]
      }
      set input [$head getNet]
      set output [trunk_net clock_skew_${index}_$stages]
      $head disconnect
      $head connect $output
      trunk_buffer clock_skew_${index}_$stages $stage_master $x $y $input $output
      dict set chains $index [lreplace [dict get $chains $index] 5 5 [expr {$stages + 1}]]
      incr added
    }
    if {!$added} break
  }
  estimate_parasitics $::clock_parasitics
  sta::worst_slack_cmd max
  dict for {index chain} $chains {
    lassign $chain leaf pins before x y stages count name
    utl::info FLW 883 [format "%s: %d registers behind %d stages at %.1f %.1f um, %.0f ps later (%.0f to %.0f ps)" \
      $name $count $stages $x $y [expr {[mean_pin_arrival $pins] - $before}] $before [mean_pin_arrival $pins]]
  }
}
