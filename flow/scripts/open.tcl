# GVRX session setup

source flow/scripts/settings.tcl

# Read the technology, cells and macros
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}

# Read the slow and fast corners
# The memories have a typical view only, which both corners take with its own derate in the constraints.
source $kit_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
  }
}

# Read the constraints and set wire models, layers and cell choices
proc setup_design {} {
  global kit_dir signal_layers clock_layers dont_use
  read_sdc constraints/gvrx_flow.sdc
  source $kit_dir/setRC.tcl
  set_dont_use $dont_use
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

# Find the clock gates in front of register groups, leaving out the controllers' own gates
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_core_occ.* $name] \
      && ![string match u_rx_occ.* $name]} {
      lappend gates $inst
    }
  }
  return $gates
}

# List the clock pins that a gate drives
proc gate_loads {gate} {
  set loads {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Time each gate's clock pin early against its registers, whose own latency is held at zero
proc set_gate_latency {latency} {
  foreach gate [clock_gates] {
    set_clock_latency $latency [sta::find_pin [$gate getName]/CLK]
    foreach iterm [gate_loads $gate] {
      set_clock_latency 0 [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# Open the previous stage's database
if {[info exists stage_input]} {
  puts "Reading $stage_input"
  read_db $stage_input
  setup_design
}

# Write a stage's database and its short report
proc finish_stage {stage {timing 1}} {
  global flow_dir
  write_db $flow_dir/$stage.odb
  set report [open $flow_dir/$stage.rpt w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  puts $report "stage $stage"
  puts $report [format "core_um %.2f x %.2f" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
  puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report "cells $cells"
  puts $report [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  if {$timing} {
    estimate_parasitics -placement
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set path [find_timing_paths -path_group $name -sort_by_slack -corner slow]
      if {[llength $path]} {
        puts $report [format "setup_slack_ps %s %.1f" $name [get_property [lindex $path 0] slack]]
      }
    }
    puts $report [format "setup_tns_ps %.1f" [total_negative_slack -corner slow -max]]
  }
  close $report
  puts "Wrote $flow_dir/$stage.odb and $flow_dir/$stage.rpt"
  exec cat $flow_dir/$stage.rpt >@ stdout
}
