# GVRX scan stage

# Pick the step and its databases
source flow/scripts/settings.tcl
set step $::env(SCAN_STEP)
set inputs {swap pdn stitch global_place}
set stage_input $flow_dir/[dict get $inputs $step].odb
source flow/scripts/open.tcl

# Run the scan script of this step
set script flow/scripts/scan_$step.tcl
if {[file exists $script]} {
  puts "Running $script"
  source $script
  global_connect
} else {
  puts "Note: $script is not written yet, so the design passes through without scan $step."
}

finish_stage scan_$step [expr {$step eq "stitch"}]
