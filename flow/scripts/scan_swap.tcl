# Scan flip-flop swap

# Read a setting from the environment
proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}

set block [ord::get_db_block]
set db [ord::get_db]

# Clock ports behind a clock pin: back through logic and through clock gates by their CLK pin only
proc scan_clock_sources {net} {
  set sources {}
  set visited {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [lsearch -exact $visited $net] >= 0} {
      continue
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      lappend sources [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] != "NULL"} {
        lappend pending [[$inst findITerm CLK] getNet]
      } elseif {[$master findMTerm CLK] != "NULL" || [$master getType] != "CORE"} {
        lappend sources "register:[$inst getName]"
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $sources]
}

# Register driving a net through buffers and inverters, if any
proc scan_driving_register {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] != "CORE"} {
      return ""
    }
    if {[$master findMTerm CLK] != "NULL" && [$master findMTerm GCLK] == "NULL"} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_driving_port {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [[lindex $bterms 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Ports of the shift clock and of the fast clocks, each of which has its own clock controller
set scan_clock_port [scan_setting SCAN_CLOCK_PORT scan_clk]
set scan_domain_ports [scan_setting SCAN_DOMAIN_PORTS "core_clk rx_clk"]

# Find the domain of every register. A register whose clock does not pass the shift clock's leg of a
# controller is one of the controller's own and stays off the chains.
set domain_of [dict create]
set controlled [dict create]
set domain_of_net [dict create]
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm == "NULL" || [[$inst getMaster] findMTerm GCLK] != "NULL"} {
    continue
  }
  set clock_net [$clock_iterm getNet]
  if {$clock_net == "NULL"} {
    continue
  }
  if {![dict exists $domain_of_net $clock_net]} {
    dict set domain_of_net $clock_net [scan_clock_sources $clock_net]
  }
  set sources [dict get $domain_of_net $clock_net]
  set fast {}
  foreach port $scan_domain_ports {
    if {[lsearch -exact $sources $port] >= 0} {
      lappend fast $port
    }
  }
  if {[llength $fast] == 1} {
    dict set domain_of $inst [lindex $fast 0]
    dict set controlled $inst [expr {[lsearch -exact $sources $scan_clock_port] >= 0}]
  } else {
    dict set domain_of $inst "unknown ([join $sources {, }])"
    dict set controlled $inst 0
  }
}

# Pick the flip-flops to swap, leaving out each synchronizer's first stage (a register fed from another domain
# through buffers and inverters alone)
set swap_list {}
set skipped_controller 0
set skipped_first_stage 0
foreach inst [dict keys $domain_of] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_} $master_name]} {
    continue
  }
  set domain [dict get $domain_of $inst]
  if {[lsearch -exact $scan_domain_ports $domain] < 0} {
    error "scan_swap: [$inst getName] has no single fast clock: $domain"
  }
  if {![dict get $controlled $inst]} {
    incr skipped_controller
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  set source [scan_driving_register $data_net]
  if {$source != "" && [dict exists $domain_of $source] && [dict get $domain_of $source] != $domain} {
    puts "scan_swap: synchronizer first stage [$inst getName] left out"
    incr skipped_first_stage
    continue
  }

  # The reset echoes sample the other domain's reset pin
  if {$source == "" && [lsearch -exact {core_rst_n rx_rst_n} [scan_driving_port $data_net]] >= 0} {
    puts "scan_swap: reset synchronizer first stage [$inst getName] left out"
    incr skipped_first_stage
    continue
  }
  lappend swap_list $inst
}
if {[llength $swap_list] == 0} {
  error "scan_swap: no DFFHQNx1..x3 flip-flop to swap"
}

# Report registers that cannot be swapped
set other_counts [dict create]
foreach inst [dict keys $domain_of] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx[123]|SDFHx[1-4])_ASAP7_75t_} $master_name] || [[$inst getMaster] getType] != "CORE"} {
    continue
  }
  dict incr other_counts $master_name
}
dict for {master_name count} $other_counts {
  puts "scan_swap: $count $master_name left without scan"
}

# Take the scan enable net
set scan_enable_port [scan_setting SCAN_ENABLE_PORT scan_en]
set enable_bterm [$block findBTerm $scan_enable_port]
if {$enable_bterm == "NULL"} {
  error "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_bterm connect $enable_net
}

# Replace each flip-flop by its scan twin under the same name, and tag it with its domain for the stitching.
# SI loops back to the cell's own QN until then, so that no input floats and each QN already carries its scan
# load.
set swapped 0
foreach inst $swap_list {
  set name [$inst getName]
  regsub {^DFFHQNx([123])_} [[$inst getMaster] getName] {SDFHx\1_} scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master == "NULL"} {
    error "scan_swap: no master $scan_name"
  }
  set d_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net == "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set domain [dict get $domain_of $inst]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbStringProperty_create $scan_inst scan_domain $domain
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm QN] connect $qn_net
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $qn_net
  if {$status != "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped, $skipped_controller controller registers and\
  $skipped_first_stage synchronizer first stages left out"
