# GVRX global placement

source flow/scripts/settings.tcl
set stage_input $flow_dir/scan_swap.odb
source flow/scripts/open.tcl

set controller_span [ord::microns_to_dbu $controller_size]

# Raise the target density above the cells' share of the free rows
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set density [expr {max($place_density, $cell_area / $row_area + $place_density_margin)}]
puts [format "Cells fill %.1f%% of the rows, placing at a target density of %.2f" [expr {100 * $cell_area / $row_area}] $density]

# Place timing- and routability-driven
global_placement -timing_driven -routability_driven -density $density

# Move each clock controller beside its clock pin
# Left free, the placer pulls both controllers toward scan_clk and the FIFO, so each fast clock would cross the core
# before its tree starts. Region fences stop the placer here (GPL-0304), so the controllers are moved after it, and
# detailed placement legalizes them. Their only loads are the clock trees, which are built later.
foreach {controller pin} {u_core_occ core_clk u_rx_occ rx_clk} {
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $controller_span)}]
  set y [expr {min(max([$box yMin] - $controller_span / 2, [$core yMin]), [$core yMax] - $controller_span)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $controller.* [$inst getName]]} {
      $inst setLocation [expr {$x + $moved % 4 * $controller_span / 4}] [expr {$y + $moved / 4 * $controller_span / 4}]
      incr moved
    }
  }
  puts [format "global_place: %d cells of %s moved to %.2f %.2f" $moved $controller [expr {$x / 1e3}] [expr {$y / 1e3}]]
}

finish_stage global_place
