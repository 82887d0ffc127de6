# Stand-alone constraints of one mode and corner

source scripts/handoff/session.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
set name gvrx_${mode}_$corner
puts "constraints: $mode mode at the $corner corner"

# Open the final database with its parasitics at this corner
read_corner_liberty $corner
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

# Record each constraint command that the mode's files call, with the file and line of the call
# Calls from inside other procedures, such as the arrival helper's own set_propagated_clock, are passed on unrecorded.
namespace eval handoff {
  variable calls {}
  variable latencies {}
}

proc handoff::record {command real arguments} {
  variable calls
  set caller [info frame -2]
  set sourced [expr {[dict get $caller type] eq "source" && [string match *.sdc [dict get $caller file]]
    && [regexp {^\s*(\S+)} [dict get $caller cmd] -> first] && $first eq $command}]
  if {$sourced} {
    lappend calls [list $command [dict get $caller file] [dict get $caller line] $arguments]
  }
  # Keep this frame's command a proper list, because the timer reads its callers' frames as lists.
  set result [uplevel 1 [linsert $arguments 0 $real]]

  # Open the clock gates as soon as the mode holds scan_en at 1
  # The port delays of the mode's files count from the register nearest the mean clock arrival. With the gates'
  # SE pins held, the gated registers have no clock, drop out of that mean and move it to another register.
  if {$sourced && $command eq "set_case_analysis"} {
    open_clock_gates
  }
  return $result
}

proc handoff::wrap {command} {
  set origin [namespace origin ::$command]
  set real [namespace qualifiers $origin]::handoff_real_$command
  rename $origin $real
  if {[info commands ::$command] ne ""} {
    rename ::$command {}
  }
  proc ::$command args "[list ::handoff::record $command $real] \$args"
  if {$origin ne "::$command"} {
    interp alias {} $origin {} ::$command
  }
}

set recorded {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_case_analysis set_timing_derate set_driving_cell set_input_transition
  set_load set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_sense set_clock_sense}
foreach command $recorded {
  handoff::wrap $command
}

# Evaluate the committed constraints from the project root, as sign-off does
set ::clock_tree_built 1
source constraints/gvrx_$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# Put scan_en back on its port, so that the timer's reading below matches the read-back's
close_clock_gates
puts "constraints: recorded [llength $handoff::calls] commands from constraints/gvrx_$mode.sdc"

# Keep the timer's reading of them and their slacks for the readback
write_sdc -no_timestamp -digits 4 $work_dir/$name.committed.sdc
set slacks [open $work_dir/$name.committed.slack w]
dict for {key value} [worst_slacks] {
  puts $slacks "$key $value"
}
close $slacks

# Name the design's ports, buses and port sets
set bus_width [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[(\d+)\]$} [get_full_name $port] -> base index]} {
    dict incr bus_width $base
  }
}
set input_names [lsort [lmap port [all_inputs] {get_full_name $port}]]
set output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]

proc handoff::ports_text {ports} {
  global bus_width input_names output_names
  set names [lsort [lmap port $ports {get_full_name $port}]]
  if {$names eq $input_names} {
    return {[all_inputs]}
  }
  if {$names eq $output_names} {
    return {[all_outputs]}
  }
  set bits [dict create]
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base $index
    } else {
      lappend words $name
    }
  }
  dict for {base indices} $bits {
    if {[llength $indices] == [dict get $bus_width $base]} {
      lappend words "$base\[*\]"
    } else {
      foreach index [lsort -integer $indices] {
        lappend words "$base\[$index\]"
      }
    }
  }
  set words [lsort $words]
  if {[llength $words] == 1 && ![string match {*\[*} $words]} {
    return "\[get_ports $words\]"
  }
  return "\[get_ports {[join $words]}\]"
}

# Write one argument as SDC text, with its objects found again by name
# The model view maps each controller output clock to its port clock, because a timing model can only relate its
# arcs to the cell's own pins.
set clock_map {}
proc handoff::text {value} {
  global clock_map
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $value 0] -> type]} {
    if {[dict exists $clock_map $value]} {
      return [dict get $clock_map $value]
    }
    return [expr {[regexp {^[-\w.*]+$} $value] ? $value : "{$value}"}]
  }
  switch $type {
    Port {
      return [ports_text $value]
    }
    Pin {
      return "\[get_pins {[join [lmap pin $value {get_full_name $pin}]]}\]"
    }
    Clock {
      set names [lsort -unique [lmap clock $value {
        set clock [get_name $clock]
        expr {[dict exists $clock_map $clock] ? [dict get $clock_map $clock] : $clock}
      }]]
      return [expr {[llength $names] == 1 ? "\[get_clocks $names\]" : "\[get_clocks {[join $names]}\]"}]
    }
    LibertyCell {
      return "\[get_lib_cells {[join [lmap cell $value {string cat */ [get_name $cell]}]]}\]"
    }
    Instance {
      return "\[get_cells {[join [lmap inst $value {get_full_name $inst}]]}\]"
    }
    Net {
      return "\[get_nets {[join [lmap net $value {get_full_name $net}]]}\]"
    }
  }
  error "constraints: cannot name a $type object"
}

# Find a clock's rising-edge arrival at a pin, late for max and early for min, in ps
proc handoff::arrival {pin clock side} {
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key found corner edge
    if {$found eq $clock && $edge eq "rise"} {
      return [sta::time_sta_ui $seconds]
    }
  }
  error "constraints: no $side arrival of $clock at [get_full_name $pin]"
}

# Fold the reference register's clock arrival into a port delay
# An input delay counts from the clock at its source, so the arrival from there to the reference register is added.
# An output delay is met against that arrival, so it is taken away. Each side of the delay gets its own arrival.
proc handoff::port_delay {command arguments} {
  variable latencies
  set flags {}
  set options {}
  set positional {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [lindex $arguments [incr at]]
    } elseif {[string match -* $word] && ![string is double $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  lassign $positional delay ports
  if {![dict exists $options -reference_pin]} {
    return [list [list $command $arguments]]
  }
  set clock [dict get $options -clock]
  set reference [dict get $options -reference_pin]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $flags} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  set lines {}
  foreach side $sides {
    set latency [expr {[arrival $reference $clock $side] - [arrival $source $clock $side]}]
    dict set latencies $clock [get_full_name $reference] $side $latency
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format %.2f [expr {$delay + $sign * $latency}]]
    lappend lines [list $command [concat -clock $clock -$side $flags $value [list $ports]]]
  }
  return $lines
}

# Comment lines directly above a line of a constraints file
# Lines about the implementation flow's own mode are left out, because no hand-off mode takes its settings.
set comment_cache {}
proc handoff::comments {file line} {
  global comment_cache
  if {![dict exists $comment_cache $file]} {
    set handle [open $file]
    dict set comment_cache $file [split [read $handle] \n]
    close $handle
  }
  set lines [dict get $comment_cache $file]
  set block {}
  for {set at [expr {$line - 2}]} {$at >= 0 && [regexp {^\s*(#.*)$} [lindex $lines $at] -> text]} {incr at -1} {
    if {![string match -nocase "*the flow*" $text]} {
      set block [linsert $block 0 $text]
    }
  }
  return $block
}

# Settle the arrivals that the helper left, then resolve every call
sta::worst_slack_cmd max
set resolved {}
foreach call $handoff::calls {
  lassign $call command file line arguments
  set pieces [expr {$command in {set_input_delay set_output_delay} ? [handoff::port_delay $command $arguments]
    : [list [list $command $arguments]]}]
  foreach piece $pieces {
    lappend resolved [list {*}$piece $file $line]
  }
}

# Write the constraints, and for the functional mode also the model's
set last_clock [lindex [lsearch -all -regexp [lmap call $resolved {lindex $call 0}] {^create_(generated_)?clock$}] end]

set header [list "# GVRX $mode mode constraints at the $corner corner" \
  "# Generated by scripts/handoff/constraints.tcl from constraints/gvrx_$mode.sdc on the final database; change those" \
  "# and run make handoff again rather than editing this file." \
  "#" \
  "# Each port budget of the specification counts from the mean clock arrival at the port registers. This file folds" \
  "# the arrival at one register near that mean, at this corner, into the number: it is added to an input delay and" \
  "# taken from an output delay. The delays count from the clock at the controller output, whose delay from the" \
  "# clock pin the timer adds itself. Arrivals folded in, from the controller output, late and early:"]
dict for {clock pins} $handoff::latencies {
  dict for {pin sides} $pins {
    lappend header [format "#   %-14s %6.1f ps and %6.1f ps at %s" $clock [dict get $sides max] [dict get $sides min] $pin]
  }
}
lappend header "" "# Times in ps, capacitances in fF" "set_units -time ps -capacitance fF" "" \
  "# Time with on-chip variation, which the derates below assume" "set_operating_conditions -analysis_type on_chip_variation"

set targets [list $out_dir/$name.sdc {}]
if {$mode eq "func"} {
  set model_map {}
  foreach call $resolved {
    if {[lindex $call 0] eq "create_generated_clock"} {
      set arguments [lindex $call 1]
      dict set model_map [lindex $arguments [expr {[lsearch $arguments -name] + 1}]] \
        [lindex $arguments [expr {[lsearch $arguments -master_clock] + 1}]]
    }
  }
  lappend targets $work_dir/${name}_model.sdc $model_map
}
foreach {path map} $targets {
  set clock_map $map
  set out [open $path w]
  puts $out [join $header \n]
  set site {}
  set index 0
  foreach call $resolved {
    lassign $call command arguments file line
    # Leave the driving cells out of the model's constraints, because the model would count the clock port's
    # driving cell into every arc and read hold at the top that much better than flat timing does.
    set skipped [expr {$command in {create_generated_clock set_driving_cell} && [dict size $clock_map]}]
    if {!$skipped && [list $file $line] ne $site} {
      set block [handoff::comments $file $line]
      if {[llength $block]} {
        puts $out ""
        puts $out [join $block \n]
      }
      set site [list $file $line]
    }
    if {!$skipped} {
      puts $out [join [concat $command [lmap word $arguments {handoff::text $word}]]]
    }
    if {$index == $last_clock} {
      puts $out ""
      puts $out "# Time the built clock trees"
      puts $out "set_propagated_clock \[all_clocks\]"
    }
    incr index
  }
  close $out
  puts "constraints: wrote $path"
}
