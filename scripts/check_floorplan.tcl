# Hold a placed bank and its flow settings to the floorplan and scan targets.
# Environment: CHECK_CONFIG (the block's config.mk), CHECK_LIMITS (its limits file), CHECK_DESIGN (.odb, or .def
# read with the release's LEFs from CHECK_PLATFORM).

# Utilization may differ from the target by this many points
set utilization_tolerance 3.0

set faults {}
proc fault {message} {
  global faults
  lappend faults $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

# Settings
proc read_settings {file} {
  set settings [dict create]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
  return $settings
}

foreach name {CHECK_CONFIG CHECK_LIMITS CHECK_DESIGN} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: $name names no file"
    exit 2
  }
}
set settings [read_settings $::env(CHECK_CONFIG)]
foreach name {TARGET_UTILIZATION BANK_HOLD_BUFFER BANK_HOLD_BUFFERS_PER_INPUT MACRO_NAME MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              BANK_SCAN_ENABLE KEPT_CELLS_PATTERN} {
  if {![dict exists $settings $name]} {
    puts "check_floorplan: $::env(CHECK_CONFIG) sets no $name"
    exit 2
  }
}

set stream [open $::env(CHECK_LIMITS)]
set limits [read $stream]
close $stream
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  puts "check_floorplan: $::env(CHECK_LIMITS) gives no routing layers"
  exit 2
}

# Design
if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
  set platform $::env(CHECK_PLATFORM)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  read_lef $platform/lef/[dict get $settings MACRO_NAME].lef
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization of cells, macros and the hold buffers still to come on the macro inputs
set area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![$iterm isClocked]} {
      incr macro_inputs
    }
  }
}
set buffer [[ord::get_db] findMaster [dict get $settings BANK_HOLD_BUFFER]]
set hold_area [expr {$macro_inputs * [dict get $settings BANK_HOLD_BUFFERS_PER_INPUT] * [um [$buffer getWidth]] * [um [$buffer getHeight]]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($area + $hold_area) / $core_area}]
set target [dict get $settings TARGET_UTILIZATION]
set message [format "utilization %.1f%% (%.0f um2 placed, %.0f um2 of hold buffers for %d macro inputs) of a %.2f x %.2f um core, target %s%% within %.1f points" \
  $utilization $area $hold_area $macro_inputs [um [$core dx]] [um [$core dy]] $target $utilization_tolerance]
if {abs($utilization - $target) > $utilization_tolerance} {
  fault $message
} else {
  pass $message
}
if {[$core dx] != [$core dy]} {
  fault "core is not square"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $settings MACRO_NAME]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  fault "[llength $macros] register files, not 6"
}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]

  # Pins face the core's middle
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set pins_x [expr {$sum / max($count, 1)}]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {abs($pins_x - $core_middle) >= abs($macro_x - $core_middle)} {
    fault "$name ([$macro getOrient]) has its pins facing away from the core's middle"
  } else {
    pass "$name ([$macro getOrient]) faces inward"
  }

  # Flush with the core's west or east edge
  if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
    fault "$name is not flush with the core's west or east edge"
  }

  # Keep-out: no standard cell within the halo
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      incr intruders
    }
  }
  if {$intruders} {
    fault "$intruders cells within the keep-out of $name"
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 2} {
  fault "$soft soft blockages for hold buffers beside the macro stacks, not 2"
} else {
  pass "keep-outs clear and $soft hold buffer strips"
}

# Pins: signals on the north edge, supplies on the top supply layer, none above the top routing layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set misplaced 0
set signals 0
foreach term [$block getBTerms] {
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $top_supply_layer} {
          fault "supply pin [$term getName] on [$layer getName], not $top_supply_layer"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fault "pin [$term getName] on [$layer getName], above $top_layer"
      }
      if {[$box yMax] != [$die yMax]} {
        incr misplaced
      }
    }
  }
  if {!$supply} {
    incr signals
  }
}
if {$misplaced || !$signals} {
  fault "$misplaced of $signals signal pins off the north edge"
} else {
  pass "$signals signal pins on the north edge"
}

# Routing layers of the flow and of the grid
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {[$tech findLayer $max_layer] eq "NULL" || [[$tech findLayer $max_layer] getRoutingLevel] != $top_level} {
  fault "MAX_ROUTING_LAYER is $max_layer, the specification's top layer is $top_layer"
} else {
  pass "signals route on [dict get $settings MIN_ROUTING_LAYER] to $max_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}

# Scan flops
# The scan enable may pass buffers that placement repair adds, but no inverter
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_ports {net} {
  set ports {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend ports [$port getName]
    }
  }
  return $ports
}

proc through_buffers {net} {
  while {$net ne "NULL" && ![llength [input_ports $net]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set scan 0
set plain {}
set enable [$block findNet [dict get $settings BANK_SCAN_ENABLE]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]]} continue
  if {[regexp [dict get $settings KEPT_CELLS_PATTERN] [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    set se [through_buffers [[$inst findITerm SE] getNet]]
    if {$enable eq "NULL" || $se ne $enable} {
      fault "[$inst getName] has SE off the scan enable"
    }
    incr scan
  } else {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] || !$scan} {
  fault "[llength $plain] flops without scan, $scan with: [lrange $plain 0 9]"
} else {
  pass "$scan scan flops"
}

# Chains
# Each scan_out[k] is traced back through QN and SI, across buffers, to scan_in[k]. Every scan flop lies on
# exactly one chain, and no chain ends on a synchronizer's first stage.
set on_chain 0
set chains 0
foreach term [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$term getName] -> index]} continue
  incr chains
  set net [through_buffers [$term getNet]]
  set length 0
  set last ""
  set broken ""
  while {1} {
    if {$net eq "NULL"} {
      set broken "an unconnected link"
      break
    }
    set names [input_ports $net]
    if {[llength $names]} {
      if {"scan_in\[$index\]" ni $names} {
        set broken "$names"
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      set broken "[expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]"
      break
    }
    set flop [$driver getInst]
    if {$last eq ""} {
      set last [$flop getName]
    }
    incr length
    if {$length > $scan} {
      set broken "a loop"
      break
    }
    set net [through_buffers [[$flop findITerm SI] getNet]]
  }
  if {$broken ne ""} {
    fault "chain $index from scan_out\[$index\] ends at $broken after $length flops"
  } elseif {[string match *sync_stage1* $last]} {
    fault "chain $index ends on the synchronizer stage $last"
  } else {
    pass "chain $index has $length flops"
  }
  incr on_chain $length
}
if {!$chains || $on_chain != $scan} {
  fault "$on_chain flops on $chains chains, $scan scan flops"
}

if {[llength $faults]} {
  puts "check_floorplan: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"
