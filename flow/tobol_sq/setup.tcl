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
# each (2 * (south + north) + 2 * channel - 3 * channel) / 2 = south + north - channel / 2, whatever the bank's
# size.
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
# Every flop but the reset synchronizers' becomes its scan twin; the chains are stitched after global placement
source $::env(FLOW_LIB)/scan.tcl
swap_to_scan_flops scan_en
