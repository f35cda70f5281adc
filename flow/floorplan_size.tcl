# Core outline from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum cell and macro area, each flip-flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Report the area rule: 46% at 4:1, with no fewer rows than the capture
# macros need
set row_height 0.27
set site_width 0.054
set min_rows 312
set area_height [expr {sqrt(($cell_area + $macro_area) / 0.46 / 4.0)}]
set area_rows [expr {max($min_rows, int(ceil($area_height / $row_height)))}]
utl::report "Standard cells [format %.1f $cell_area] um2 with $flops flip-flops at scan size"
utl::report "Macros [format %.1f $macro_area] um2"
utl::report "Area rule height [format %.2f $area_height] um, rows $area_rows"

# Keep the outline frozen at RTL freeze (release 1.1's area rule: 315 rows,
# 340.20 um), so the LEF and pin placement stay those that the top holds
set rows 315
set core_height [expr {$rows * $row_height}]
set core_width [expr {6300 * $site_width}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report "Core [format %.2f $core_width] x [format %.2f $core_height] um, starting utilization [format %.1f $utilization]%"

# Leave a margin for the pins outside the power grid, on the row and M4 track grids
set margin 2.16
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
