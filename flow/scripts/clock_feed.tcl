# GVRX clock feed and gate placement repair on the routed design

source flow/scripts/settings.tcl
set stage_input $flow_dir/eco3.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]

# Record every cell and its master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Repeat a clock port's feed to its controller when it is long
# In r17 the placer left the core_clk controller 86 um from its port buffer, and its registers saw 75 ps of clock
# slew at TT against sign-off's 60 ps. A repeater halfway splits that wire in two.
set feed_span [ord::microns_to_dbu 60.0]
set nets [dict create]
foreach port {core_clk rx_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match port_buffer_* [[$iterm getInst] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "no port buffer on $port"
  }
  set feed [[$port_buffer findITerm Y] getNet]
  set box [$feed getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  if {$span <= $feed_span} {
    puts [format "Feed of %s: %.1f um, left alone" $port [expr {$span / 1e3}]]
    continue
  }
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
  }
  lassign [$port_buffer getLocation] buffer_x buffer_y
  set x [expr {round(($buffer_x + $x / [llength $loads]) / 2)}]
  set y [expr {round(($buffer_y + $y / [llength $loads]) / 2)}]
  set repeater [odb::dbInst_create $block [$port_buffer getMaster] clkbuf_feed_$port]
  set repeated [odb::dbNet_create $block clknet_feed_$port]
  $repeated setSigType CLOCK
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $repeated
    $inst setDoNotTouch $kept
  }
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $repeated
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  dict set nets [$feed getName] $feed
  dict set nets [$repeated getName] $repeated
  puts [format "Feed of %s: %.1f um to %d loads, repeated at %.1f %.1f" $port [expr {$span / 1e3}] [llength $loads] \
    [expr {$x / 1e3}] [expr {$y / 1e3}]]
}

# Move a gate that stands far off its registers to their middle
# In r17 a gate copy of unpack's third stage stood at one corner of its 15 registers, 56 um from the farthest, whose
# clock slew at TT reached 63 ps. The gate's clock and gated nets are routed again.
set gate_reach [ord::microns_to_dbu 40.0]
set moved_gates {}
foreach gate [clock_gates] {
  set loads [gate_loads $gate]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set reach 0
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set reach [expr {max($reach, abs($load_x - $gate_x) + abs($load_y - $gate_y))}]
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  if {$reach <= $gate_reach} {
    continue
  }
  $gate setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  lappend moved_gates $gate
  foreach pin {CLK GCLK} {
    set net [[$gate findITerm $pin] getNet]
    dict set nets [$net getName] $net
  }
  puts [format "Gate %s moved to the middle of its %d registers, %.1f um from the farthest before" \
    [$gate getName] [llength $loads] [expr {$reach / 1e3}]]
}
puts "Gates moved: [llength $moved_gates]"

# Legalize with every unchanged cell locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lsearch -exact $moved_gates $inst] < 0} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the feed nets and the moved gates' nets only
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to reroute: [dict size $nets]"
global_route -end_incremental -congestion_report_file $flow_dir/feed_congestion.rpt
detailed_route -output_drc $flow_dir/feed_drc.rpt -verbose 1 -droute_end_iter 20

# Fill the rows again
set fill_masters {}
foreach flavor $threshold_flavors {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${size}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
check_placement
global_connect

finish_stage feed 0
