# Scan flops in place of the plain ones

# ASAP7's SDFHx<n> is DFFHQNx<n> with a scan mux in front and QN = !(SE ? SI : D), so each twin keeps the function.
# odb cannot swap masters with different pins, so each flop is rebuilt under its own name. SE goes to the scan enable
# port. Until the chains are stitched, SI takes the flop's own QN, which holds a short loop in place of each chain link.
proc swap_to_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    utl::error FLW 901 "no scan enable port $enable_port"
  }
  set enable [$enable_term getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      utl::error FLW 902 "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 903 "$name/$pin is unconnected"
      }
      dict set nets $pin $net
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  utl::info FLW 904 "swapped $swapped flops to scan flops"
  return $swapped
}

# Clock port that drives a flop, traced back through buffers, inverters and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 905 "clock net [$net getName] has no driver"
    }
    switch -regexp -- [[$driver getMaster] getName] {
      {^ICG} { set net [[$driver findITerm CLK] getNet] }
      {^(BUF|INV|CKINV|HB)} { set net [[$driver findITerm A] getNet] }
      default { utl::error FLW 906 "[$driver getName] on a clock path is neither buffer nor clock gate" }
    }
  }
}

# Order of a chain's flops: serpentine through vertical strips, which starts and ends on the north side
proc serpentine {flops strip_width} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set strips [expr {2 * max(1, round(($x_max - $x_min) / (2.0 * $strip_width)))}]
  set pitch [expr {($x_max - $x_min + 1.0) / $strips}]
  set by_strip [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend by_strip [expr {int(($x - $x_min) / $pitch)}] [list $y $flop]
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $by_strip $strip]} continue
    set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer -index 0 $direction [dict get $by_strip $strip]] {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

# A synchronizer's first stage goes straight ahead of its second, so that no chain ends on it and its output
# feeds nothing new
proc keep_synchronizers_together {order} {
  set block [ord::get_db_block]
  foreach flop $order {
    if {![string match *sync_stage1* [$flop getName]]} continue
    set partner NULL
    foreach second {data_out sync_stage2} {
      set partner [$block findInst [string map [list sync_stage1 $second] [$flop getName]]]
      if {$partner ne "NULL" && [lsearch -exact $order $partner] >= 0} break
      set partner NULL
    }
    set order [lsearch -all -inline -not -exact $order $flop]
    if {$partner eq "NULL"} {
      set order [linsert $order 0 $flop]
    } else {
      set order [linsert $order [lsearch -exact $order $partner] $flop]
    }
  }
  return $order
}

# Scan chains by location
# Each entry of chains is {clock_port chain_index}; chain k runs from scan_in[k] to scan_out[k]. The flops of one
# clock are split by x into equal shares, one for each of its chains, and each share is threaded as a serpentine.
# SDFH has only QN, so every link inverts. The RTL ties scan_out low, and that tie is cut off the port here.
proc stitch_scan_chains {chains in_port out_port strip_width} {
  set block [ord::get_db_block]

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_port_of $inst] $inst
  }

  set by_clock [dict create]
  foreach chain $chains {
    lassign $chain clock index
    if {![dict exists $flops $clock]} {
      utl::error FLW 907 "chain $index is on $clock, which clocks no scan flop"
    }
    dict lappend by_clock $clock $index
  }
  dict for {clock insts} $flops {
    if {![dict exists $by_clock $clock]} {
      utl::error FLW 908 "[llength $insts] scan flops on $clock and no chain for them"
    }
  }

  dict for {clock indices} $by_clock {
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $flops $clock]]
    set count [llength $sorted]
    set shares [llength $indices]
    for {set share 0} {$share < $shares} {incr share} {
      set first [expr {$share * $count / $shares}]
      set last [expr {($share + 1) * $count / $shares - 1}]
      set order [keep_synchronizers_together [serpentine [lrange $sorted $first $last] $strip_width]]
      stitch_chain $order [lindex $indices $share] $in_port $out_port
      utl::info FLW 909 "chain [lindex $indices $share] on $clock: [llength $order] flops"
    }
  }
}

proc stitch_chain {order index in_port out_port} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "${in_port}\[$index\]"]
  set scan_out [$block findBTerm "${out_port}\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 910 "no port ${in_port}\[$index\] or ${out_port}\[$index\]"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${in_port}\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Cut the tie off the output port and delete it once it drives nothing
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
  }
  $scan_out connect $previous
}
