# GVRX routing

source flow/scripts/settings.tcl
set stage_input $flow_dir/cts.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]

# Read the constraints of the built tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/gvrx_flow.sdc

# Free the hold cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Report slack per clock at both corners
proc report_slack {step} {
  foreach clock {core_clk_root rx_clk_root} {
    foreach {corner side} {slow max fast min} {
      set paths [find_timing_paths -path_group $clock -path_delay $side -corner $corner -sort_by_slack]
      if {[llength $paths]} {
        puts [format "%s slack %s %s %s %.1f" $step $clock $corner $side [get_property [lindex $paths 0] slack]]
      }
    }
  }
  puts [format "%s tns_slow %.1f" $step [total_negative_slack -corner slow -max]]
}

# Route globally
# The platform's 25% reduction on every layer is kept; M1 carries only pins.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
pin_access
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack global_route

# Repair slew, setup and hold on global-route parasitics
# The slew margin covers the rise from global-route to extracted parasitics, which left 18 pins up to 13 ps over.
# Setup is repaired to the placement's margin, because r10 came out of detailed routing with only 1.3 ps and the ECO
# then had nothing to spend. Hold is repaired to 5 ps here. A larger one here undoes the tree stage's smaller margin, and the ECO
# repairs hold again on extracted parasitics.
set hold_margin 5
set cells_before [llength [$block getInsts]]
# With margins, repair_design can stop on a net that it fails to split (RSZ-3006), so it runs again without them.
if {[catch {repair_design -slew_margin 10} message]} {
  puts "Slew repair with a margin stopped: $message"
  repair_design
}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
puts "Repair cells at global route: [expr {[llength [$block getInsts]] - $cells_before}]"

# Legalize the repairs and reroute the nets they touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack global_route_repaired

# Repair antennas
# The kit's LEF states no antenna rules and no diode, so only layer jumpers are possible.
if {[check_antennas]} {
  repair_antennas -jumper_only -iterations 3
  check_placement
}

# Keep the globally routed database, so a failed detailed route can restart from it
write_db $flow_dir/route_global.odb

# Route in detail
detailed_route -output_drc $flow_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log -verbose 1 \
  -droute_end_iter 20
check_antennas

# Fill the rows and connect the supplies of the fill
# Each row takes fill of its own threshold flavor, so every flavor's fill is offered.
set fill_masters {}
foreach flavor $threshold_flavors {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${size}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
check_placement
global_connect

finish_stage route 0
