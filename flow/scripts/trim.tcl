# GVRX clock trim on the routed design
# After the fourth timing ECO: the worst setup paths' launching registers are clocked one leaf stage early where
# their own inputs have the slack for it, each leaf buffer is sized to its load, hold is repaired, and only the
# changed nets are routed again.

source flow/scripts/settings.tcl

set eco_input eco4
set eco_stage trim

# Targets
# A launching register moves to its leaf buffer's input net when a path from it has less than trim_setup_target of
# setup slack at SS, and every path into it keeps trim_input_slack. A leaf buffer steps down to the smallest size
# whose clock pins see at most leaf_slew at SS, unless a path from or to one of its registers would then end under
# trim_setup_target at SS or trim_hold_target at FF; then it keeps its size. The hold target is the ECO rounds'.
set trim_setup_target 5.0
set trim_input_slack 100.0
set trim_hold_target 9.0
set leaf_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Route the changes in detail and fill the rows, as in flow/scripts/eco.tcl
# When the router stops on a pin without an access point (DRT-1231), the stage ends with exit code 3 and the cell's
# name added to trim_blocked.txt; flow/scripts/trim_round.sh then routes again in a new session.
proc route_and_finish {} {
  global flow_dir eco_stage threshold_flavors
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $flow_dir/trim_drc.rpt -verbose 1 -droute_end_iter 20} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {[[ord::get_db_block] findInst $inst_name] eq "NULL"} {
      error "No cell for $pin_name: $message"
    }
    set blocked [open $flow_dir/${eco_stage}_blocked.txt a]
    puts $blocked $inst_name
    close $blocked
    puts "Detailed routing stopped on DRT-1231 at $pin_name"
    exit 3
  }
  set fill_masters {}
  foreach flavor $threshold_flavors {
    foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${size}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fill_masters
  check_placement
  global_connect
  finish_stage $eco_stage 0
}

# Route again in a new session after DRT-1231, from the database written before detailed routing
if {[info exists ::env(ECO_RETRY)]} {
  set stage_input $flow_dir/${eco_stage}_unrouted.odb
  source flow/scripts/open.tcl
  set block [ord::get_db_block]
  set blocked [open $flow_dir/${eco_stage}_blocked.txt]
  set names [split [string trim [read $blocked]] "\n"]
  close $blocked
  set dropped 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "No cell $name in $stage_input"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
  }
  puts "Routing again after DRT-1231, without the wiring of $dropped nets on [llength $names] cells: [join $names {, }]"
  route_and_finish
  exit
}

# Extract the routed parasitics in a session of its own
if {[info exists ::env(ECO_EXTRACT)]} {
  source flow/scripts/open.tcl
  read_db $flow_dir/$eco_input.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $flow_dir/$eco_input.spef
  puts "Wrote $flow_dir/$eco_input.spef"
  exit
}

set stage_input $flow_dir/$eco_input.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]
read_spef -corner slow $flow_dir/$eco_input.spef
read_spef -corner fast $flow_dir/$eco_input.spef
set ::clock_tree_built 1
read_sdc constraints/gvrx_flow.sdc

proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}
proc report_slack {step} {
  puts [format "%s slack slow max %.1f fast min %.1f tns_slow %.1f" $step [worst max slow] [worst min fast] \
    [total_negative_slack -corner slow -max]]
}
report_slack routed

# The clock pin of a register or memory, and the cell that drives its clock net
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}
proc clock_driver {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}
proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return "NULL"
  }
  return [sta::sta_to_db_inst [$pin instance]]
}
proc path_cells {path} {
  list [pin_cell [get_property $path startpoint]] [pin_cell [get_property $path endpoint]]
}
# The data inputs of a register, for sta
proc data_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [$pin liberty_port]
    if {[get_property $pin direction] eq "input" && $port ne "NULL" && ![get_property $port is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc is_leaf {inst} {
  expr {$inst ne "NULL" && ([string match clkbuf_leaf_* [$inst getName]] || [string match clkbuf_memory_* [$inst getName]])}
}

# Record every cell and its master, to tell the changes apart afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set nets [dict create]

# Clock the worst setup paths' launching registers one leaf stage early
# In r22 every setup miss at SS (-8.8 ps) came from u_payload_fifo.high_selected, on a leaf at 357.8 ps, into
# registers whose gate's clock came at 263.3 ps; the paths into that register had 754 ps of slack.
set launches [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $trim_setup_target] {
  set register [lindex [path_cells $path] 0]
  if {$register ne "NULL" && ![dict exists $launches [$register getName]]} {
    dict set launches [$register getName] [list $register [get_property $path slack]]
  }
}
set moved {}
dict for {name entry} $launches {
  lassign $entry register slack
  set leaf [clock_driver $register]
  if {![is_leaf $leaf]} {
    continue
  }
  set inputs [find_timing_paths -path_delay max -corner slow -sort_by_slack -to [data_pins $register]]
  set input_slack [expr {[llength $inputs] ? [get_property [lindex $inputs 0] slack] : 1e6}]
  if {$input_slack < $trim_input_slack} {
    puts [format "Register %s kept on %s: %.1f ps of slack at its inputs" $name [$leaf getName] $input_slack]
    continue
  }
  set iterm [clock_iterm $register]
  set leaf_net [$iterm getNet]
  set parent [[$leaf findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  lappend moved $register
  dict set nets [$leaf_net getName] $leaf_net
  dict set nets [$parent getName] $parent
  puts [format "Register %s moved from %s to %s: %.1f ps at SS from it, %.1f ps into it" $name \
    [$leaf_net getName] [$parent getName] $slack $input_slack]
}
puts "Registers clocked one leaf stage early: [llength $moved]"
report_slack early

# Size each leaf buffer to its load
# The tree stage steps the leaf buffers down to BUFx12 at the smallest, and the gates take registers off the leaves,
# so that in r22 63 core leaf buffers drove six registers or fewer. A BUFx12 draws about three times the internal
# power of a BUFx4f on every clock edge.
proc sink_slew {leaf} {
  set slew 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max($slew, [$vertex slew_scenes_string rise [sta::scenes] max 0 4], \
        [$vertex slew_scenes_string fall [sta::scenes] max 0 4])}]
    }
  }
  return $slew
}
set db [ord::get_db]
set sized [dict create]
foreach inst [$block getInsts] {
  set step [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
  if {[is_leaf $inst] && $step > 0} {
    dict set sized [$inst getName] [list $inst $step 0]
    $inst swapMaster [$db findMaster [lindex $leaf_sizes 0]]
  }
}
# Step up each leaf whose clock pins see more than leaf_slew, until none does
for {set pass 1} {$pass <= [llength $leaf_sizes]} {incr pass} {
  set stepped 0
  dict for {name entry} $sized {
    lassign $entry inst original step
    if {$step < $original && [sink_slew $inst] > $leaf_slew} {
      incr step
      $inst swapMaster [$db findMaster [lindex $leaf_sizes $step]]
      dict set sized $name [list $inst $original $step]
      incr stepped
    }
  }
  puts "Slew pass $pass: $stepped leaf buffers stepped up"
  if {$stepped == 0} {
    break
  }
}
report_slack sized
# Give a leaf buffer its size back when a path from or to one of its registers misses a target
proc restore_leaves {side corner target} {
  global sized leaf_sizes db
  set leaves {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $target] {
    foreach cell [path_cells $path] {
      if {$cell ne "NULL"} {
        set leaf [clock_driver $cell]
        if {$leaf ne "NULL" && [dict exists $sized [$leaf getName]]} {
          lappend leaves [$leaf getName]
        }
      }
    }
  }
  set restored 0
  foreach name [lsort -unique $leaves] {
    lassign [dict get $sized $name] inst original step
    if {$step != $original} {
      $inst swapMaster [$db findMaster [lindex $leaf_sizes $original]]
      dict set sized $name [list $inst $original $original]
      incr restored
    }
  }
  return $restored
}
for {set pass 1} {$pass <= 8} {incr pass} {
  set restored [expr {[restore_leaves max slow $trim_setup_target] + [restore_leaves min fast $trim_hold_target]}]
  puts "Timing pass $pass: $restored leaf buffers given their size back"
  if {$restored == 0} {
    break
  }
}
set counts [dict create]
dict for {name entry} $sized {
  lassign $entry inst original step
  if {$step != $original} {
    dict incr counts "[lindex $leaf_sizes $original] to [lindex $leaf_sizes $step]"
  }
}
dict for {change count} $counts {
  puts "Leaf buffers $change: $count"
}
report_slack trimmed

# Repair hold, as the ECO rounds do, for the registers clocked early
foreach net [$block getNets] {
  if {[string match u_core_occ.* [$net getName]] || [string match u_rx_occ.* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 1
    }
  }
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[worst min fast] < $trim_hold_target} {
  if {[catch {repair_timing -hold -hold_margin $trim_hold_target -max_buffer_percent 2} message]} {
    puts "Hold repair stopped: $message"
  }
}
report_slack repaired

# Legalize with every unchanged cell locked, so only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "Changed cells: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wiring of every net on a changed cell and of the moved registers' clock nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to reroute: [dict size $nets]"
global_route -end_incremental -congestion_report_file $flow_dir/trim_congestion.rpt
write_db $flow_dir/${eco_stage}_unrouted.odb
puts "Wrote $flow_dir/${eco_stage}_unrouted.odb"
route_and_finish
