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

write_timing_model -library_name $::env(BANK_NAME)_$corner -cell_name $::env(BANK_NAME) \
  $views/$::env(BANK_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(BANK_NAME).lef
}
