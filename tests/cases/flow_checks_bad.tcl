# Each flow check must stop on the bad floorplan and SDC
source $::env(FLOW_LIB)/checks.tcl

set platform $::env(CHECK_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_def [file join [file dirname [info script]] floorplan_bad.def]

set failed 0
foreach check [list [list read_sdc_strict [file join [file dirname [info script]] flow_checks_bad.sdc]] \
                 check_constrained check_macros check_supplies] {
  if {[catch {{*}$check} message]} {
    puts "stopped as it should: $check"
    incr failed
  } else {
    puts "passed a bad input: $check"
  }
}
exit [expr {$failed == 4 ? 0 : 1}]
