# Scan chain stitching

# Read a setting from the environment
proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}

set block [ord::get_db_block]

# Collect the scan flip-flops by the domain that the swap tagged them with
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[1-4]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    continue
  }
  set tag [odb::dbStringProperty_find $inst scan_domain]
  if {$tag == "NULL"} {
    error "scan_stitch: [$inst getName] carries no scan_domain tag from the swap"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed, so the chains must be stitched after global placement"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend members [$tag getValue] [list $inst $x $y]
}
if {[dict size $members] == 0} {
  error "scan_stitch: no scan flip-flops"
}

# Every way to share the chains among the domains, at least one each
proc scan_shares {domains chains} {
  if {[llength $domains] == 1} {
    return [list [list $chains]]
  }
  set shares {}
  for {set count 1} {$count <= $chains - [llength $domains] + 1} {incr count} {
    foreach rest [scan_shares [lrange $domains 1 end] [expr {$chains - $count}]] {
      lappend shares [concat $count $rest]
    }
  }
  return $shares
}

# Share the chains out so that the longest chain is the least longer than the shortest. That is the split in
# proportion to the domains' sizes, up to rounding.
set chain_count [scan_setting SCAN_CHAINS 32]
set domains [dict keys $members]
set best_ratio 0
foreach share [scan_shares $domains $chain_count] {
  set shortest 1e18
  set longest 0
  foreach domain $domains count $share {
    set total [llength [dict get $members $domain]]
    set shortest [expr {min($shortest, $total / $count)}]
    set longest [expr {max($longest, ($total + $count - 1) / $count)}]
  }
  if {$shortest > 0 && ($best_ratio == 0 || double($longest) / $shortest < $best_ratio)} {
    set best_ratio [expr {double($longest) / $shortest}]
    set best_share $share
  }
}
if {$best_ratio == 0} {
  error "scan_stitch: too few scan flip-flops for $chain_count chains"
}
set chains_of [dict create]
foreach domain $domains count $best_share {
  dict set chains_of $domain $count
}

# Cut each domain into upright strips of equal count, west to east. Each chain runs up the west half of its
# strip and back down the east half, so that both its ends lie at the south edge beside the scan pins.
set chains {}
dict for {domain flops} $members {
  set count [dict get $chains_of $domain]
  set total [llength $flops]
  set by_x [lsort -integer -index 1 $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set cells [lrange $by_x $first $last]
    set half [expr {([llength $cells] + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $cells 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $cells $half end]]
    set order {}
    foreach cell [concat $up $down] {
      lappend order [lindex $cell 0]
    }
    lappend chains [list [lindex $up 0 1] $domain $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# Check the balance
set scan_max_spread [scan_setting SCAN_MAX_SPREAD 0.10]
set shortest 1e9
set longest 0
foreach chain $chains {
  set length [llength [lindex $chain 2]]
  set shortest [expr {min($shortest, $length)}]
  set longest [expr {max($longest, $length)}]
}
dict for {domain count} $chains_of {
  puts "scan_stitch: $domain has [llength [dict get $members $domain]] scan flip-flops in $count chains"
}
puts "scan_stitch: chains of $shortest to $longest flip-flops"
if {$longest > (1.0 + $scan_max_spread) * $shortest} {
  error "scan_stitch: chain lengths $shortest to $longest differ by more than [expr {100 * $scan_max_spread}]%"
}

# Remove a constant driver chain (buffers back to a tie cell) left on an output port net
proc scan_remove_dangling {block net} {
  while {$net != "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] <= 1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Connect each chain from scan_in to scan_out, SI from the QN of the flip-flop before
set scan_in_port [scan_setting SCAN_IN_PORT scan_in]
set scan_out_port [scan_setting SCAN_OUT_PORT scan_out]
set index 0
foreach chain $chains {
  set order [lindex $chain 2]

  set in_bterm [$block findBTerm "$scan_in_port\[$index\]"]
  set out_bterm [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_bterm == "NULL" || $out_bterm == "NULL"} {
    error "scan_stitch: no port $scan_in_port\[$index\] or $scan_out_port\[$index\]"
  }
  set source [$in_bterm getNet]
  if {$source == "NULL"} {
    set source [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $in_bterm connect $source
  }

  # Start behind the input buffer if the port has one
  set port_loads [$source getITerms]
  if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set source [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  }

  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # Drive the output port from the tail, through the buffer that already drives it if there is one
  set port_net [$out_bterm getNet]
  set port_driver [expr {$port_net == "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$port_driver != "NULL" && [regexp {^BUF} [[[$port_driver getInst] getMaster] getName]]} {
    set buffer_input [[$port_driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $source
  } else {
    set old_net $port_net
    if {$port_net != "NULL"} {
      $out_bterm disconnect
    }
    $out_bterm connect $source
  }
  scan_remove_dangling $block $old_net

  incr index
}

# Write the chain definitions
if {[info exists ::env(SCAN_CHAIN_FILE)] && $::env(SCAN_CHAIN_FILE) != ""} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
}
set out [open $chain_file w]
puts $out "# Scan chains of [$block getName], one header line a chain, then its flip-flops from scan_in to scan_out."
puts $out "# Every stage is an SDFH, whose QN inverts, so a chain of odd length inverts its data."
puts $out "# chain scan_in scan_out clock length"
set index 0
foreach chain $chains {
  set order [lindex $chain 2]
  puts $out "chain $index $scan_in_port\[$index\] $scan_out_port\[$index\] [lindex $chain 1] [llength $order]"
  foreach inst $order {
    puts $out "  [$inst getName]"
  }
  incr index
}
close $out
puts "scan_stitch: [llength $chains] chains written to $chain_file"
