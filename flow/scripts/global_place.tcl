# GVRX global placement

source flow/scripts/settings.tcl
set stage_input $flow_dir/scan_swap.odb
source flow/scripts/open.tcl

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

# Move the rx_clk controller beside its clock pin
# Left free, the placer pulls it toward scan_clk and the FIFO, 90 um from rx_clk, so the clock would cross the rx
# side before its tree starts. The core_clk controller is left where the placer puts it, on the south edge about
# 40 um in from the core_clk pin: moved to the corner, its trunk put the core insertion at 348 ps before routing,
# against 332 ps from there. Region fences stop the placer here (GPL-0304), so the controller is moved after it,
# and detailed placement legalizes it. Its only loads are the clock tree, which is built later.
set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set controller_span [ord::microns_to_dbu $controller_size]
set x [$core xMin]
set y [expr {min(max([$pin_box yMin] - $controller_span / 2, [$core yMin]), [$core yMax] - $controller_span)}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_rx_occ.* [$inst getName]]} {
    $inst setLocation [expr {$x + $moved % 4 * $controller_span / 4}] [expr {$y + $moved / 4 * $controller_span / 4}]
    incr moved
  }
}
puts [format "global_place: %d cells of u_rx_occ moved to %.2f %.2f" $moved [expr {$x / 1e3}] [expr {$y / 1e3}]]

finish_stage global_place
