set block [ord::get_db_block]

# Port buffers
# The flow buffers the ports at the floorplan, while the RTL still leaves the chain inputs unread and ties the
# chain outputs low, and the stitch then hangs those ports straight on flop pins. Each such port gets its own
# buffer beside it. The clock ports have theirs from the tree.
proc is_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set core [$block getCoreArea]
set added 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {[$term getSigType] in {POWER GROUND} || $net eq "NULL" || $name in $::env(CLOCK_PORTS)} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [is_buffer [lindex $iterms 0]])} continue
  if {[$term getIoType] eq "OUTPUT" && ![llength [lsearch -all -inline -not [lmap iterm $iterms {$iterm isOutputSignal}] 0]]} continue

  # Constant outputs keep their tie cell, as sign-off's structure check lists them
  if {[$term getIoType] eq "OUTPUT" && [llength [lsearch -all -inline [lmap iterm $iterms {string match TIE* [[[$iterm getInst] getMaster] getName]}] 1]]} continue

  # A port keeps its own net, which the netlist names after the port, and the cells on it move to a new net on
  # the buffer's far side. With the port on a net of another name, write_verilog joined the two: an input's net
  # was left undriven (run top-7), and a tie cell drove an output's buffer output (run bank-8).
  set suffix [regsub -all {[][]} $name _]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$suffix]
  set inner [odb::dbNet_create $block port_net_$suffix]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$term getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
utl::info FLW 961 "$added ports given a buffer"
