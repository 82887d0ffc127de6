# Scan enable timing

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set db_path build/flow/final.odb
if {[info exists ::env(SCAN_ENABLE_DB)]} {
  set db_path $::env(SCAN_ENABLE_DB)
}
set spef_path build/flow/final.spef
if {[info exists ::env(SCAN_ENABLE_SPEF)]} {
  set spef_path $::env(SCAN_ENABLE_SPEF)
}
set sdc_path constraints/gvrx_flow.sdc
if {[info exists ::env(SCAN_ENABLE_SDC)]} {
  set sdc_path $::env(SCAN_ENABLE_SDC)
}

# Check the inputs
foreach path [list $db_path $spef_path $sdc_path] {
  if {![file isfile $path]} {
    puts "FAIL: scan_enable_timing missing $path"
    exit 1
  }
}

# Read the layout at the slow corner
# Sign-off holds scan_en constant in every mode, so its bound of two core_clk periods from the flow constraints is
# timed here, with the tree built and the routed parasitics, on every scan enable pin.
source flow/scripts/settings.tcl
puts "scan_enable_timing: reading $db_path and $spef_path at the slow corner"
read_db $db_path
source $kit_dir/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_SS_nldm_$date.lib.gz
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_spef $spef_path
set clock_tree_built 1
read_sdc $sdc_path

# Collect the scan enable pins of the scan flops and of the clock gates outside the controllers
set enable_pins {}
set gate_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master]} {
    lappend enable_pins [sta::find_pin $name/SE]
  } elseif {[string match ICG* $master] && ![string match u_core_occ.* $name] && ![string match u_rx_occ.* $name]} {
    lappend enable_pins [sta::find_pin $name/SE]
    incr gate_pins
  }
}
puts "scan_enable_timing: [llength $enable_pins] scan enable pins, $gate_pins of them on clock gates"
if {![llength $enable_pins]} {
  puts "FAIL: scan_enable_timing found no scan flop"
  exit 1
}

# Time scan_en to each of them
set paths [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay max \
  -group_path_count [expr {[llength $enable_pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst ""
set worst_pin ""
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < 0} {
    incr failing
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name [get_property $path endpoint]]
  }
}
puts [format "scan_enable_timing: %d of %d pins timed, worst slack %.1f ps at %s" [llength $paths] \
  [llength $enable_pins] $worst $worst_pin]

# Judge the result
if {[llength $paths] != [llength $enable_pins]} {
  puts "FAIL: scan_enable_timing [expr {[llength $enable_pins] - [llength $paths]}] scan enable pins have no timed path from scan_en"
  exit 1
}
if {$failing} {
  puts "FAIL: scan_enable_timing $failing scan enable pins miss the bound, worst slack [format %.1f $worst] ps"
  exit 1
}
puts "PASS: scan_enable_timing every scan enable pin meets the bound, worst slack [format %.1f $worst] ps"
