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
