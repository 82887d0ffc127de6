# GVRX detailed placement

source flow/scripts/settings.tcl
set stage_input $flow_dir/repair.odb
source flow/scripts/open.tcl

# Release the channel blockages, which only steer global placement, because the legalizer takes every blockage as hard
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supply connections of every cell and macro
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

finish_stage placed

# List the worst paths of each fast clock at the slow corner, with their logic depth
estimate_parasitics -placement
set report [open $flow_dir/placed_paths.rpt w]
foreach clock {core_clk_root rx_clk_root} {
  puts $report "$clock"
  puts $report [format "%9s %6s  %s -> %s" slack_ps depth startpoint endpoint]
  foreach path [find_timing_paths -path_group $clock -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts $report [format "%9.1f %6d  %s -> %s" [get_property $path slack] [expr {$depth - 1}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts "Wrote $flow_dir/placed_paths.rpt"

# Report the enable slack of every clock gate with its clock pin a leaf stage early
# The registers behind a gate keep their ideal edge, so the slack at ENA is what the gate keeps once the tree puts
# it one leaf stage ahead of them. An enable under the margin needs an RTL change before the tree is built.
set_gate_latency -$gate_leaf_stage
set rows {}
set low 0
foreach gate [clock_gates] {
  set enable [sta::find_pin [$gate getName]/ENA]
  set paths [find_timing_paths -to $enable -path_delay max -corner slow]
  if {![llength $paths]} {
    error "gating: no timed path to [$gate getName]/ENA"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set flag ""
  if {$slack < $gate_enable_margin} {
    set flag "under margin"
    incr low
  }
  lappend rows [list [$gate getName] [llength [gate_loads $gate]] [[$gate getMaster] getName] $slack \
    [get_full_name [get_property $path startpoint]] $flag]
}
set report [open $flow_dir/gating_placed.rpt w]
puts $report "Clock gate enable slack at the slow corner, placed, clock pin $gate_leaf_stage ps early, margin $gate_enable_margin ps"
puts $report [format "%-48s %5s %-20s %9s  %-12s  %s" gate loads cell slack_ps flag startpoint]
foreach row [lsort -real -index 3 $rows] {
  lassign $row name loads cell slack start flag
  puts $report [format "%-48s %5d %-20s %9.1f  %-12s  %s" $name $loads $cell $slack [expr {$flag eq "" ? "ok" : $flag}] $start]
}
close $report
if {[llength $rows]} {
  set worst [lindex [lsort -real -index 3 $rows] 0]
  puts [format "gating: %d gates, worst enable slack %.1f ps at %s, %d under %d ps" [llength $rows] [lindex $worst 3] \
    [lindex $worst 0] $low $gate_enable_margin]
} else {
  puts "gating: no clock gates outside the controllers"
}
puts "Wrote $flow_dir/gating_placed.rpt"
