# Hand-off session helpers

source flow/scripts/settings.tcl

# Read one corner's cell and memory Liberty
proc read_corner_liberty {corner} {
  global kit_dir macro_masters
  set tag [dict get {slow SS fast FF} $corner]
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
}

# Read the technology, cell and memory LEFs
proc read_kit_lefs {} {
  global kit_dir threshold_flavors macro_masters
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
  }
}

# Hold scan_en at 1 on every pin it reaches but the clock gates' SE pins
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift the gated registers would go
# untimed, where sign-off times them. The gates stay open in fact, and are timed as clock cells.
proc open_clock_gates {} {
  set block [ord::get_db_block]
  set port [get_ports -quiet scan_en]
  if {![llength $port] || [sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "1"} {
    return
  }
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
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"
        && ![string match u_core_occ.* [$inst getName]] && ![string match u_rx_occ.* [$inst getName]]} {
        incr freed
      } else {
        lappend held [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  unset_case_analysis $port
  set_case_analysis 1 $held
  set ::scan_en_held $held
  puts "session: scan_en held at 1 on [llength $held] pins, $freed clock gate SE pins left free"
}

# Hold scan_en at 1 on its port again, as the mode's constraints do
proc close_clock_gates {} {
  if {![info exists ::scan_en_held]} {
    return
  }
  unset_case_analysis $::scan_en_held
  unset ::scan_en_held
  set_case_analysis 1 [get_ports scan_en]
}

# Worst slack of every path, of the paths from the inputs and to the outputs, and of each port group's paths, in ps
# Recovery, removal and clock gating checks count, as in sign-off.
proc worst_slacks {} {
  open_clock_gates
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set members [dict create inputs [all_inputs -no_clocks] outputs [all_outputs]]
  set options [dict create inputs -from outputs -to]
  foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach port $ports {
      regsub {\[\d+\]$} [get_full_name $port] {} base
      dict lappend members $base $port
      dict set options $base $option
    }
  }
  set slacks {}
  foreach {side name} {max setup min hold} {
    dict set slacks $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    dict for {group ports} $members {
      set paths [find_timing_paths [dict get $options $group] $ports -path_delay $side -sort_by_slack -group_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {![dict exists $slacks ${name}_$group] || $slack < [dict get $slacks ${name}_$group]} {
          dict set slacks ${name}_$group $slack
        }
      }
    }
  }
  return $slacks
}
