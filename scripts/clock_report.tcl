# Clock insertion delay, skew and slew

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set db_path build/flow/cts.odb
if {[info exists ::env(CLOCK_DB)]} {
  set db_path $::env(CLOCK_DB)
}
set spef_path ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef_path $::env(CLOCK_SPEF)
}
set out_dir build/clock_report
if {[info exists ::env(CLOCK_OUT)]} {
  set out_dir $::env(CLOCK_OUT)
}
set modes {func shift capture}
if {[info exists ::env(CLOCK_MODES)]} {
  set modes $::env(CLOCK_MODES)
}
set sdc_dir constraints
if {[info exists ::env(CLOCK_SDC_DIR)]} {
  set sdc_dir $::env(CLOCK_SDC_DIR)
}
set corners {slow fast}
set insertion_limit 350.0
set skew_limit 80.0
set tree_fanout 64

# Domains by the clock that reaches their sinks, with the limits that bind them in each mode
set domains {
  core_clk_root {core_clk {insertion skew}}
  rx_clk_root   {rx_clk {insertion skew}}
  scan_clk_core {scan_clk_core skew}
  scan_clk_rx   {scan_clk_rx skew}
}
set expected {
  func    {core_clk_root rx_clk_root}
  capture {core_clk_root rx_clk_root}
  shift   {scan_clk_core scan_clk_rx}
}

if {![info exists ::env(CLOCK_WORKER_MODE)]} {

  # Check the inputs
  set problems {}
  foreach path [concat $db_path $spef_path [lmap mode $modes { string cat $sdc_dir/gvrx_$mode.sdc }]] {
    if {$path ne "" && ![file isfile $path]} {
      lappend problems "missing $path"
    }
  }
  if {[llength $problems]} {
    puts "FAIL: clock_report [join $problems {, }]"
    exit 1
  }
  file mkdir $out_dir

  # Time each mode at each corner in its own session, as sign-off does. An SDC can't be taken back, and with
  # several corners in one session the timer takes a generated clock's source latency from one corner only.
  puts "clock_report: $db_path, parasitics [expr {$spef_path eq {} ? {estimated from placement} : $spef_path}]"
  set runs {}
  foreach mode $modes {
    foreach corner $corners {
      lappend runs [list $mode $corner]
    }
  }
  set jobs 3
  if {[info exists ::env(CLOCK_JOBS)]} {
    set jobs $::env(CLOCK_JOBS)
  }
  for {set first 0} {$first < [llength $runs]} {incr first $jobs} {
    set workers {}
    foreach run [lrange $runs $first [expr {$first + $jobs - 1}]] {
      lassign $run mode corner
      file delete -force $out_dir/$mode.$corner.result
      set ::env(CLOCK_WORKER_MODE) $mode
      set ::env(CLOCK_WORKER_CORNER) $corner
      lappend workers $run [open "|openroad -no_init -exit -threads 1 [info script] 2>@1" r]
      puts "clock_report: timing $mode at $corner"
    }
    unset ::env(CLOCK_WORKER_MODE) ::env(CLOCK_WORKER_CORNER)
    foreach {run channel} $workers {
      lassign $run mode corner
      set log [open $out_dir/$mode.$corner.log w]
      while {[gets $channel line] >= 0} {
        puts $log $line
        if {[string match "clock_report:*" $line]} {
          puts $line
        }
      }
      close $log
      if {[catch {close $channel}]} {
        puts "clock_report: $mode at $corner failed, see $out_dir/$mode.$corner.log"
      }
    }
  }

  # Read the results
  set misses {}
  set notes {}
  set stage_rows {}
  set tree 1
  puts ""
  puts [format "%-8s %-22s %-5s %6s %10s %10s %8s  %s" mode clock corner sinks insertion first skew verdict]
  foreach run $runs {
    lassign $run mode corner
    if {![file isfile $out_dir/$mode.$corner.result]} {
      lappend misses "$mode at $corner: no result, see $out_dir/$mode.$corner.log"
      continue
    }
    set result [open $out_dir/$mode.$corner.result]
    set seen {}
    while {[gets $result line] >= 0} {
      set fields [split $line]
      switch [lindex $fields 0] {
        tree {
          if {![lindex $fields 1]} {
            set tree 0
          }
        }
        sinks {
          lassign $fields - clock count latest first latest_pin first_pin ideal
          set skew [expr {$latest - $first}]
          set verdict "not judged"
          if {[dict exists $domains $clock] && !$tree} {
            lassign [dict get $domains $clock] name bounds
            dict set seen $clock 1
            set verdict "no tree"
          } elseif {[dict exists $domains $clock]} {
            lassign [dict get $domains $clock] name bounds
            dict set seen $clock 1
            set verdict ok
            if {"insertion" in $bounds && $latest > $insertion_limit} {
              set verdict "OVER"
              lappend misses [format "%s %s %s: insertion %.1f ps at %s, limit %.0f ps" $mode $name $corner $latest \
                $latest_pin $insertion_limit]
            }
            if {"skew" in $bounds && $skew > $skew_limit} {
              set verdict "OVER"
              lappend misses [format "%s %s %s: skew %.1f ps from %s to %s, limit %.0f ps" $mode $name $corner $skew \
                $first_pin $latest_pin $skew_limit]
            }
            if {$ideal && $tree} {
              set verdict ideal
              lappend misses "$mode $name $corner: clock not propagated"
            }
          } else {
            set name "$clock (controller)"
          }
          puts [format "%-8s %-22s %-5s %6d %10.1f %10.1f %8.1f  %s" $mode $name $corner $count $latest $first \
            $skew $verdict]
        }
        root {
          lassign $fields - clock latency
          lappend notes "$mode $corner: $clock leaves its controller at $latency ps"
        }
        slew {
          lassign $fields - pins worst worst_pin limit over over_pin
          if {$limit eq "none"} {
            lappend notes "$mode $corner: worst slew $worst ps over $pins clock pins at $worst_pin, and the SDC sets no clock-path limit"
          } else {
            lappend notes "$mode $corner: worst slew $worst ps over $pins clock pins at $worst_pin, limit $limit ps"
            if {$over > 0} {
              lappend misses "$mode $corner: $over clock pins over the SDC's clock-path slew limit, e.g. $over_pin"
            }
          }
        }
        latest {
          set clock [lindex $fields 1]
          set kind [lrange $fields 2 end-1]
          set time [lindex $fields end]
          lappend notes "$mode $corner: $clock reaches its last $kind clock pin at $time ps"
        }
        gates {
          lassign $fields - count pins
          lappend notes "$mode $corner: $count clock gates drive $pins of the clock pins"
        }
        stage {
          lassign $fields - clock which pin time length
          if {$corner eq "slow"} {
            lappend stage_rows [list $mode $clock $which $pin $time $length]
          }
        }
        unclocked {
          lassign $fields - count example
          if {$count > 0} {
            lappend notes "$mode $corner: $count register and macro clock pins reached by no clock, e.g. $example"
          }
        }
      }
    }
    close $result
    foreach clock [dict get $expected $mode] {
      if {![dict exists $seen $clock]} {
        lappend misses "$mode $corner: no sink reached by $clock"
      }
    }
  }
  if {"shift" in $modes} {
    lappend notes "shift: scan_clk_core and scan_clk_rx are defined at the controller outputs, so their figures count from there"
  }
  puts ""
  puts "Clock paths at slow to the latest and first sink, stage by stage (arrival and step in ps, net span in um)"
  set previous_key ""
  set previous_time 0.0
  foreach row $stage_rows {
    lassign $row mode clock which pin time length
    set key "$mode $clock $which"
    if {$key ne $previous_key} {
      puts [format "%-8s %-14s %-6s" $mode $clock $which]
      set previous_time 0.0
      set previous_key $key
    }
    puts [format "    %-60s %8.1f %7.1f %8.1f" $pin $time [expr {$time - $previous_time}] $length]
    set previous_time $time
  }
  puts ""
  foreach note $notes {
    puts "clock_report: note: $note"
  }
  foreach miss $misses {
    puts "clock_report: MISS $miss"
  }
  if {!$tree} {
    puts "FAIL: clock_report $db_path has no clock tree (a controller output drives more than $tree_fanout pins), so the clocks stay ideal and the figures above are not insertion delay or skew"
    exit 1
  }
  if {[llength $misses]} {
    puts "FAIL: clock_report [llength $misses] misses"
    exit 1
  }
  puts "PASS: clock_report insertion within $insertion_limit ps and skew within $skew_limit ps in [join $modes {, }]"
  exit 0
}

# One mode at one corner from here on
set mode $::env(CLOCK_WORKER_MODE)
set corner $::env(CLOCK_WORKER_CORNER)
set tag [dict get {slow SS fast FF} $corner]
source flow/scripts/settings.tcl
read_db $db_path

# Read the corner's cells, and the memories, which have a typical view only
source $kit_dir/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}

# Read or estimate the parasitics
if {$spef_path ne ""} {
  read_spef $spef_path
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
}

# Take the tree as built when no controller output drives the sinks directly
set block [ord::get_db_block]
set tree 1
foreach controller {u_core_occ.u_merge u_rx_occ.u_merge} {
  set net [[[$block findInst $controller] findITerm Y] getNet]
  if {[$net getITermCount] > $tree_fanout} {
    set tree 0
  }
}
if {$tree} {
  set clock_tree_built 1
}

# Record the SDC's clock-path slew limits as it sets them
set slew_limits {}
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args && [llength $values] >= 2} {
    foreach clock [lindex $values 1] {
      if {[catch {sta::get_name $clock} name]} {
        set name $clock
      }
      dict set slew_limits $name [lindex $values 0]
    }
  }
  uplevel 1 [list clock_report_set_max_transition {*}$args]
}

read_sdc $sdc_dir/gvrx_$mode.sdc

# Free the clock gates' SE pins from the shift mode's scan_en of 1
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every gated register without
# a clock in shift. The case analysis is moved from the port to every other pin that scan_en reaches through
# buffers, so the gates stay open in fact and are timed as clock cells.
set block [ord::get_db_block]
proc is_clock_gate {inst} {
  set name [$inst getName]
  return [expr {[string match ICG* [[$inst getMaster] getName]] && ![string match u_core_occ.* $name] \
    && ![string match u_rx_occ.* $name]}]
}
if {$mode eq "shift"} {
  set held {}
  set freed 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "SE"} {
        incr freed
      } else {
        lappend held [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $held
  puts "clock_report: $mode at $corner: scan_en held at 1 on [llength $held] pins, $freed clock gate SE pins left free"
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
sta::worst_slack_cmd max
puts "clock_report: $mode at $corner: constraints read, [expr {$tree ? {tree built} : {no tree, clocks ideal}}]"

# Find the active clock edge of a sink from its clock-to-output arc, rising where it has none
proc active_edge {pin} {
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Collect the latest arrival of a clock edge at a pin, by clock, in picoseconds
proc arrivals {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
      continue
    }
    set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
    if {![dict exists $found $clock] || $time > [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $time [expr {$kind eq "ideal"}]]
    }
  }
  $paths finish
  return $found
}

# Gather the pins of the clock network, ports included
set clock_pins {}
foreach pin [get_pins *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}

# Gather the register clock pins and the macros' clock inputs
set sinks [sta::all_registers -clock_pins]
foreach pin $clock_pins {
  if {[[[$pin instance] cell] name] in $macro_masters && [get_property $pin direction] eq "input"} {
    lappend sinks $pin
  }
}
set sinks [lsort -unique $sinks]
puts "clock_report: $mode at $corner: [llength $sinks] register and macro clock pins, [llength $clock_pins] clock network pins"

# Keep the latest and first arrival over the sinks of each clock
set table {}
set unclocked 0
set unclocked_example -
foreach pin $sinks {
  set found [arrivals $pin [active_edge $pin]]
  if {![dict size $found]} {
    incr unclocked
    set unclocked_example [get_full_name $pin]
    continue
  }
  dict for {clock value} $found {
    lassign $value time ideal
    if {![dict exists $table $clock]} {
      dict set table $clock [list 0 $time - $time - 0]
    }
    lassign [dict get $table $clock] count latest latest_pin first first_pin any_ideal
    incr count
    if {$time >= $latest} {
      set latest $time
      set latest_pin [get_full_name $pin]
    }
    if {$time <= $first} {
      set first $time
      set first_pin [get_full_name $pin]
    }
    dict set table $clock [list $count $latest $latest_pin $first $first_pin [expr {$any_ideal || $ideal}]]
  }
}

# Write the sinks of each clock
set result [open $out_dir/$mode.$corner.result w]
puts $result "tree $tree"
dict for {clock value} $table {
  lassign $value count latest latest_pin first first_pin ideal
  puts $result [format "sinks %s %d %.1f %.1f %s %s %d" $clock $count $latest $first $latest_pin $first_pin $ideal]
}
puts $result "unclocked $unclocked $unclocked_example"

# Find the sinks behind clock gates
set gated_sinks {}
set gate_count 0
foreach gate [$block getInsts] {
  if {[is_clock_gate $gate]} {
    incr gate_count
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set gated_sinks [get_full_name [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] 1
      }
    }
  }
}
puts $result "gates $gate_count [dict size $gated_sinks]"

# Split the latest arrival of each clock between registers, gated registers and macros
set split {}
foreach pin $sinks {
  set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macro" : "register"}]
  if {[dict exists $gated_sinks [get_full_name $pin]]} {
    set kind "gated register"
  }
  dict for {clock value} [arrivals $pin [active_edge $pin]] {
    set time [lindex $value 0]
    if {![dict exists $split $clock $kind] || $time > [dict get $split $clock $kind]} {
      dict set split $clock $kind $time
    }
  }
}
dict for {clock kinds} $split {
  dict for {kind time} $kinds {
    puts $result [format "latest %s %s %.1f" $clock $kind $time]
  }
}

# Trace a sink's clock path back to its port, stage by stage, with each net's half-perimeter span
proc stage_path {pin clock} {
  set block [ord::get_db_block]
  set stages {}
  while 1 {
    set name [get_full_name $pin]
    set time [lindex [dict get [arrivals $pin rise] $clock] 0]
    set net [get_nets -of_objects $pin]
    set length 0.0
    if {$net ne ""} {
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net ne "NULL"} {
        set xs {}
        set ys {}
        foreach iterm [$db_net getITerms] {
          lassign [$iterm getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$db_net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xCenter]
          lappend ys [$box yCenter]
        }
        if {[llength $xs] > 1} {
          set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1e3}]
        }
      }
    }
    lappend stages [list $name $time $length]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      break
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    set next ""
    foreach input $inputs {
      if {[dict exists [arrivals $input rise] $clock]} {
        set next $input
        break
      }
    }
    # Follow the master clock back through the controller, where the generated clock starts
    if {$next eq ""} {
      foreach input $inputs {
        set found [arrivals $input rise]
        if {[dict size $found]} {
          set next $input
          set clock [lindex [dict keys $found] 0]
          break
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set driver_arrivals [arrivals $driver rise]
    set driver_clock $clock
    if {![dict exists $driver_arrivals $driver_clock]} {
      set driver_clock [lindex [dict keys $driver_arrivals] 0]
    }
    lappend stages [list [get_full_name $driver] [lindex [dict get $driver_arrivals $driver_clock] 0] 0.0]
    set pin $next
  }
  return [lreverse $stages]
}
dict for {clock value} $table {
  lassign $value count latest latest_pin first first_pin ideal
  foreach {which sink} [list latest $latest_pin first $first_pin] {
    foreach stage [stage_path [get_pins $sink] $clock] {
      lassign $stage name time length
      puts $result [format "stage %s %s %s %.1f %.1f" $clock $which $name $time $length]
    }
  }
}

# Measure the controller outputs
foreach controller {u_core_occ.u_merge/Y u_rx_occ.u_merge/Y} {
  dict for {clock value} [arrivals [get_pins $controller] rise] {
    puts $result [format "root %s %.1f" $clock [lindex $value 0]]
  }
}

# Read the slew at every pin of the clock network against the SDC's limit for its clocks
set worst 0.0
set worst_pin -
set over 0
set over_pin -
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise [sta::scenes] max 0 4], \
    [$vertex slew_scenes_string fall [sta::scenes] max 0 4])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  set limit ""
  if {[dict size $slew_limits]} {
    foreach clock [dict keys [arrivals $pin rise]] {
      if {[dict exists $slew_limits $clock] && ($limit eq "" || [dict get $slew_limits $clock] < $limit)} {
        set limit [dict get $slew_limits $clock]
      }
    }
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    set over_pin "[get_full_name $pin]:$slew/$limit"
  }
}
set limit [expr {[dict size $slew_limits] ? [tcl::mathfunc::min {*}[dict values $slew_limits]] : "none"}]
puts $result [format "slew %d %.1f %s %s %d %s" [llength $clock_pins] $worst $worst_pin $limit $over $over_pin]
close $result
puts "clock_report: $mode at $corner: done"
