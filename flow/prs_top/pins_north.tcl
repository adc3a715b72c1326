# NORTH PINS
# The SRAMs stand at the north edge, so the control ports go either side of them, beside the logic
# they serve: reset, APB and scan inputs to the west, telemetry, JTAG and scan outputs to the east.
# Beam 0, where the partition chains start, is at the west and beam 3, where they end, at the east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set sram_west [$die xMax]
set sram_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set sram_west [expr {min($sram_west, [[$inst getBBox] xMin])}]
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
set clearance [expr {round(20 * $dbu)}]
set west_region [format "top:%.2f-%.2f" [expr {double([[$block getCoreArea] xMin]) / $dbu}] \
  [expr {double($sram_west - $clearance) / $dbu}]]
set east_region [format "top:%.2f-%.2f" [expr {double($sram_east + $clearance) / $dbu}] \
  [expr {double([[$block getCoreArea] xMax]) / $dbu}]]

set_io_pin_constraint -region $west_region \
  -pin_names {rst_n pclk preset_n apb_* scan_in* scan_en test_mode}
set_io_pin_constraint -region $east_region \
  -pin_names {tlm_* tck trst_n tms tdi tdo scan_out*}
