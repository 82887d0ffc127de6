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

finish_stage global_place
