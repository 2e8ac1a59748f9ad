# Outline from the bank's size, and scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline
# Two rows of square banks stand between the north strip (the buses to and from the banks, steering, overflow
# and merge) and the south strip (drain output), with one channel between the rows:
#   height = south + 2 * bank + channel + north, rounded up to whole rows
#   width  = 2 * height
# Four banks and three channels take 4 * bank + 3 * channel of the width, so the west and east strips are
# each (2 * (south + north) + 2 * channel - 3 * channel) / 2 = (54 - 12) / 2 = 21 um, whatever the bank's size.
set bank_master [$db findMaster $::env(BANK_NAME)]
if {$bank_master eq "NULL"} {
  utl::error FLW 901 "no master $::env(BANK_NAME) among the libraries"
}
set bank [expr {max([$bank_master getWidth], [$bank_master getHeight]) / double($dbu)}]
set height [expr {$::env(SOUTH_STRIP) + 2 * $bank + $::env(BANK_CHANNEL) + $::env(NORTH_STRIP)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {2 * $height}]

# The core keeps two rows and ten sites clear of the die edge for the pins
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
utl::info FLW 902 [format "bank %.3f um, die %.3f x %.3f um, west and east strips %.3f um" $bank $width $height \
  [expr {($width - 4 * $bank - 3 * $::env(BANK_CHANNEL)) / 2}]]

# Scan flops
# Every flop but a synchronizer's first stage becomes its scan twin. SE and SI go to scan_en until the chains
# are stitched, which holds SI low in functional mode and gives shift no path yet.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  if {[string match *sync_stage1* [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "no scan twin SDFH${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}
utl::info FLW 904 "$swapped flops swapped to scan flops"
