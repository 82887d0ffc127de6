# Clock gate clones and sizes

# Each gate takes the place of a leaf buffer, so it may drive no more registers than gate_cluster_size. A larger group
# is cut into location clusters of at most that many registers, and every cluster after the first gets a copy of the
# gate, with the same clock, enable and scan enable, named after the original with a _clone suffix. Every gate then
# stands at the middle of its cluster and is sized to its load.

# Cut a list of {iterm x y} into parts along the longer side, each part taking a share of the list in proportion to
# the number of clusters that it must hold
proc gate_clusters {entries parts} {
  if {$parts <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat [gate_clusters [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [gate_clusters [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

set block [ord::get_db_block]
set db [ord::get_db]
set gates [clock_gates]
puts "clock_gates: [llength $gates] clock gates in front of register groups"

# Split each group into leaf-sized clusters
set clones 0
foreach gate $gates {
  set entries {}
  foreach iterm [gate_loads $gate] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend entries [list $iterm $x $y]
  }
  if {![llength $entries]} {
    error "clock_gates: [$gate getName] drives no clock pin"
  }
  set parts [expr {([llength $entries] + $gate_cluster_size - 1) / $gate_cluster_size}]
  set clusters [gate_clusters $entries $parts]
  set output [[$gate findITerm GCLK] getNet]
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
      set net [odb::dbNet_create $block [$output getName]_clone$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach entry $cluster {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  if {$parts > 1} {
    puts "clock_gates: [$gate getName] drives [llength $entries] clock pins, cut into $parts clusters"
  }
}
puts "clock_gates: $clones clones added"

# Size every gate to its registers
foreach gate [clock_gates] {
  set count [llength [gate_loads $gate]]
  set master_name [lindex $gate_sizes end]
  foreach {limit name} $gate_sizes {
    if {$count <= $limit} {
      set master_name $name
      break
    }
  }
  if {[[$gate getMaster] getName] ne $master_name} {
    $gate swapMaster [$db findMaster $master_name]
  }
  puts [format "clock_gates: %-48s %3d clock pins, %s" [$gate getName] $count $master_name]
}
