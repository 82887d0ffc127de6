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
