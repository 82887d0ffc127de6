# GVRX clock tree

source flow/scripts/settings.tcl
set stage_input $flow_dir/placed.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, whose resistance is far below the platform's clock default
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Keep the controllers as built and where placed
# The tree builder otherwise moves each merge gate to the middle of its sinks, behind a long wire from the gate cell.
foreach inst [$block getInsts] {
  if {[string match u_core_occ.* [$inst getName]] || [string match u_rx_occ.* [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}

# Domain roots
set domain_nets {}
foreach controller {u_core_occ u_rx_occ} {
  lappend domain_nets [[[$block findInst $controller.u_merge] findITerm Y] getNet]
}

# Take the memory clock pins off the domain nets
# The tree builder would give the memories a macro tree of their own, clocked well apart from their registers, so
# each clock pin is hung on the register tree after it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $domain_nets $net] >= 0} {
      lappend memory_pins [list $inst [[$iterm getMTerm] getName] $net]
      $iterm disconnect
    }
  }
}
puts "Disconnected [llength $memory_pins] memory clock pins"

# Hand the gated registers to the tree builder as ordinary sinks
# The builder takes a gate's clock pin for a macro pin and gives the gates a tree of their own, which put every
# register behind one more buffer and a 150 um wire. Hung on the nearest leaf's branch after a tree of the free
# registers alone, 204 gates left the core tree with 132 ps of skew. So the tree is built over every register, gated
# or not, and each gate then takes the place of the leaf buffer that holds most of its registers.
set gate_pins {}
set gated_pins 0
foreach gate [clock_gates] {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  if {[lsearch -exact $domain_nets $net] < 0} {
    error "clock gate [$gate getName] is not on a domain net"
  }
  set loads [gate_loads $gate]
  lappend gate_pins [list $gate $net $loads]
  $iterm disconnect
  foreach load $loads {
    $load disconnect
    $load connect $net
    incr gated_pins
  }
}
puts "Disconnected [llength $gate_pins] clock gate pins and moved $gated_pins gated clock pins onto the domain nets"

# Build both trees from SLVT buffers
# Leaf clusters of up to 40 sinks, with no diameter bound, leave one tree level fewer than the builder's default of
# 20. r10's leaves of 60 put 196 clock pins over sign-off's 60 ps slew at TT, and leaves of 30 added a level. A
# diameter bound of 60 um had put a branch buffer in one line-buffer channel driving nine leaves in the next (326 ps
# of slew), so long nets are split after the tree instead (below). The builder takes its root buffer for the root
# and for the buffers above the leaves. As BUFx12 in r16, the root took 44 ps to drive the first level, and a
# BUFx16f above a row of gates 49 ps, on the latest path of 368 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set domain_names {}
foreach net $domain_nets {
  lappend domain_names [$net getName]
}
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -clk_nets $domain_names -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size $leaf_cluster_size -dont_use_dummy_load
puts "Tree buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

# Drive each domain's trunk from a strong buffer at its controller
# The tree builder puts its root buffer at the middle of the sinks, which left the merge gate driving that whole
# wire with a 170 ps slew.
foreach net $domain_nets controller {u_core_occ u_rx_occ} {
  set merge [$block findInst $controller.u_merge]
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_trunk_$controller]
  set feed [odb::dbNet_create $block clknet_trunk_$controller]
  $feed setSigType CLOCK
  lassign [$merge getLocation] x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  [$trunk findITerm A] connect $net
  [$trunk findITerm Y] connect $feed
}

# Repeat each long trunk
# A trunk longer than trunk_repeat_distance gets evenly spaced repeaters, because its wire delay grows with the square
# of its length. A 198 um core trunk from the corner lost 4 ps of insertion with one repeater.
foreach controller {u_core_occ u_rx_occ} {
  set trunk [$block findInst clkbuf_trunk_$controller]
  set feed [$block findNet clknet_trunk_$controller]
  set loads {}
  set load_x 0.0
  set load_y 0.0
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
    }
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  lassign [$trunk getLocation] trunk_x trunk_y
  set length [expr {abs($load_x - $trunk_x) + abs($load_y - $trunk_y)}]
  set repeats [expr {int($length / [ord::microns_to_dbu $trunk_repeat_distance])}]
  set upstream $feed
  for {set index 1} {$index <= $repeats} {incr index} {
    set fraction [expr {double($index) / ($repeats + 1)}]
    set repeater [odb::dbInst_create $block [$trunk getMaster] clkbuf_trunk_${controller}_$index]
    set net [odb::dbNet_create $block clknet_trunk_${controller}_$index]
    $net setSigType CLOCK
    $repeater setLocation [expr {round($trunk_x + $fraction * ($load_x - $trunk_x))}] \
      [expr {round($trunk_y + $fraction * ($load_y - $trunk_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $net
    set upstream $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  puts [format "Trunk of %s: %.1f um to %d loads, %d repeaters" $controller [expr {$length / 1e3}] [llength $loads] $repeats]
}

# Trace tree nets to their drivers and roots
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc root_of {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $net
}

# Put each gate in place of the leaf buffer that holds most of its registers
# The gate goes on that buffer's input net and takes its registers back, so it stands one leaf stage below the
# branch like the buffer. A leaf buffer left with no load is removed.
set leaf_drivers {}
foreach entry $gate_pins {
  lassign $entry gate domain_net loads
  set counts [dict create]
  foreach load $loads {
    set driver [driver_of [$load getNet]]
    if {$driver ne "NULL"} {
      dict incr counts [$driver getName]
    }
  }
  set leaf ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set leaf $name
      set most $count
    }
  }
  if {$leaf eq ""} {
    error "no tree buffer drives the registers of [$gate getName]"
  }
  set buffer [$block findInst $leaf]
  set branch_net [[$buffer findITerm A] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach load $loads {
    set driver [driver_of [$load getNet]]
    if {$driver ne "NULL"} {
      dict set leaf_drivers [$driver getName] 1
    }
    $load disconnect
    $load connect $gated_net
  }
  [$gate findITerm CLK] connect $branch_net
  puts [format "%s with %d clock pins on %s in place of %s (%d of them)" [$gate getName] [llength $loads] \
    [$branch_net getName] $leaf $most]
}
set removed 0
foreach name [dict keys $leaf_drivers] {
  set buffer [$block findInst $name]
  set net [[$buffer findITerm Y] getNet]
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Leaf buffers left empty and removed: $removed"

# Split each long branch and leaf of the tree in two
# The builder groups sinks by count, and along the line buffers one branch buffer drove nine leaves over 135 um
# (105 ps of slew at TT in r10, and 33.8 ps of wire on the latest core path). The far half of such a net's loads
# gets a buffer of its own on the same input net, and each buffer stands at the middle of its half. A branch with
# too many loads is split the same way, and so is a leaf spread over a long span, whose far sinks would see its
# slew. The root, whose loads span the core by design, is left alone. Gates count as leaf buffers, and a branch is
# split again in each pass, because the gates put up to 33 loads on one branch net.
set branch_span [ord::microns_to_dbu 60.0]
set branch_max_loads 12
set leaf_span [ord::microns_to_dbu 35.0]
proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc middle {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}
set gates [clock_gates]
set splits 0
set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
  set splits_before $splits
  foreach net [$block getNets] {
    if {![regexp {^clknet_(leaf_)?\d+_} [$net getName] -> leaf]} {
      continue
    }
    set loads [load_iterms $net]
    set driver [driver_of $net]
    if {[llength $loads] < 4 || $driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [string match clknet_trunk_* [[$input getNet] getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$leaf ne ""} {
      if {$span <= $leaf_span} {
        continue
      }
    } else {
      set branch 1
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {![string match clkbuf_* [$inst getName]] && [lsearch -exact $gates $inst] < 0} {
          set branch 0
        }
      }
      if {!$branch || ($span <= $branch_span && [llength $loads] <= $branch_max_loads)} {
        continue
      }
    }
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set loads [lsort -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $loads]
    set half [expr {[llength $loads] / 2}]
    set near [lrange $loads 0 [expr {$half - 1}]]
    set far [lrange $loads $half end]
    set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$pass]
    set twin_net [odb::dbNet_create $block [$net getName]_split$pass]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $driver setLocation {*}[middle $near]
    $twin setLocation {*}[middle $far]
    $twin setPlacementStatus PLACED
    puts [format "Split %s: %.1f um, %d and %d loads" [$net getName] [expr {$span / 1e3}] [llength $near] [llength $far]]
    incr splits
  }
  if {$splits == $splits_before} {
    break
  }
}
puts "Nets split: $splits"

# Hang each memory clock pin on a buffer of its own, beside the nearest leaf of its domain on the same branch
# A memory clock pin loads as much as 30 registers, so on a shared leaf it would arrive late and cost hold
# buffers at the memory inputs. One level higher, the pins arrived up to 65 ps before the registers and set the skew.
# The buffer stands at the leaf, so that it takes the leaf's input wire. Standing at the pin, it took a long input
# wire from the branch and set the insertion delay (365 ps at a line-buffer pin).
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves [list $inst [root_of [[$inst findITerm Y] getNet]]]
  }
}
set index 0
foreach entry $memory_pins {
  lassign $entry macro pin_name root_net
  set domain_root [root_of $root_net]
  set pin [$macro findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest "NULL"
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst root
    if {$root ne $domain_root} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $inst
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr index
  puts [format "%s/%s on %s beside %s, %.1f um away" [$macro getName] $pin_name [$buffer getName] \
    [$nearest getName] [expr {$best_distance / 1e3}]]
}
detailed_placement

# Restitch the chains leaf by leaf, now that the leaves are known
source flow/scripts/scan_reorder.tcl

# Report insertion from the clock pins and skew at each domain's registers and memories, per corner
proc report_tree {} {
  report_clock_skew
  set arrivals [::clock_arrival::latencies]
  foreach clock {core_clk_root rx_clk_root} {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} [dict get $arrivals $clock] {
        foreach {name time} $corners {
          if {[string match *$corner* $name]} {
            lappend times $time
          }
        }
      }
      set low [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
      set high [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
      puts [format "tree %s %s sinks %d insertion_ps %.1f to %.1f spread_ps %.1f" $clock $corner [llength $times] $low $high [expr {$high - $low}]]
    }
  }
}

# Time the built tree
# The constraints move the port budgets to the registers' mean clock arrival once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/gvrx_flow.sdc

# Step each leaf buffer down while its output slew at SS stays under leaf_slew
# The leaf buffers carry most of the tree's own power, and the builder makes every one a BUFx16f.
set leaf_steps {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
proc output_slew {inst} {
  set vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0]
  return [expr {max([$vertex slew_scenes_string rise [sta::scenes] max 0 4], \
    [$vertex slew_scenes_string fall [sta::scenes] max 0 4])}]
}
set stepped {}
foreach inst [$block getInsts] {
  set step [lsearch -exact $leaf_steps [[$inst getMaster] getName]]
  if {[string match clkbuf_leaf_* [$inst getName]] && $step > 0} {
    lappend stepped [list $inst [$inst getMaster]]
    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_steps [expr {$step - 1}]]]
  }
}
estimate_parasitics -placement
set kept 0
foreach entry $stepped {
  lassign $entry inst master
  if {[output_slew $inst] > $leaf_slew} {
    $inst swapMaster $master
    incr kept
  }
}
estimate_parasitics -placement
puts "Leaf buffers stepped down: [expr {[llength $stepped] - $kept}] of [llength $stepped]"

# Free the hold cells, which the platform bars with every *xp* cell
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair setup, then hold at both corners with a margin for routing
# In r08 the worst hold slack fell from 11.6 ps at this stage to 4.5 ps after routing, and the ECO repairs hold
# again on extracted parasitics, so 8 ps is enough here. A 15 ps margin sat on top of the 10 ps hold uncertainty and
# buffered a quarter of the scan links between flip-flops on one leaf.
set hold_margin 8
set cells_before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
puts "Repair cells: [expr {[llength [$block getInsts]] - $cells_before}]"

# Legalize
detailed_placement
check_placement -verbose

# Report the tree and slack at each corner
estimate_parasitics -placement
report_tree
foreach clock {core_clk_root rx_clk_root} {
  foreach {corner side} {slow max fast min slow min} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -corner $corner -sort_by_slack]
    if {[llength $paths]} {
      puts [format "slack %s %s %s %.1f" $clock $corner $side [get_property [lindex $paths 0] slack]]
    }
  }
}
report_tns

finish_stage cts 0
