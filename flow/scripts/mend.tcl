# GVRX via mend on the routed design

source flow/scripts/settings.tcl
set stage_input $flow_dir/trim.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]

# Move a gate whose clock pin took a V1 cut beside the cell's own V1
# The cells' LEF has no obstruction for the V1 cut inside ICGx6p67DC, so the router can put the clock pin's via 21 nm
# from it, corner to corner, against V1.S.2's 23 nm. In r23 the trim stage's rerouted clknet_3_0_0_rx_gclk did so at
# u_rx_path.u_map.gen_port[2].u_port_gate.u_icg. A V1 blockage there left the router with 18 violations it could not
# clear, so the gate moves one site to the right, which gives its clock pin other access points, and its nets are
# routed again.
set moved_gates [list {u_rx_path.u_map.gen_port\[2\].u_port_gate.u_icg}]
remove_fillers
global_route -start_incremental
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set nets [dict create]
foreach name $moved_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no cell $name"
  }
  lassign [$gate getLocation] x y
  $gate setLocation [expr {$x + $site_width}] $y
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  puts "Gate $name moved one site to the right"
}

# Legalize with every other cell locked
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved_gates [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach name $moved_gates {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "Gate %s at %.3f %.3f after legalizing" $name [expr {$x / 1e3}] [expr {$y / 1e3}]]
}

# Drop the moved gates' wiring
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "Net [$net getName] rerouted"
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/mend_drc.rpt -verbose 1 -droute_end_iter 20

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
finish_stage mend 0
