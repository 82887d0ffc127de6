# Power breakdown by group, domain and unit

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_breakdown: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# Read the libraries, layout and parasitics
set libs [required POWER_LIBS]
set db [required POWER_DB]
set spef [required POWER_SPEF]
set activity [required POWER_ACTIVITY]
set sdc [required POWER_SDC]
set out [required POWER_OUT]
file mkdir $out
puts "power_breakdown: reading [llength $libs] libraries, $db and $spef"
foreach lib $libs {
    read_liberty $lib
}
read_db $db

# Read the SPEF with its own divider, as sign-off does
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Apply the port loads and the workload's activity
# Only the port loads are read before the power is computed, as sign-off does. The mode's clocks change the slews
# a little, so they are read afterwards and serve only to find each cell's domain.
set loads [optional POWER_LOADS]
if {$loads ne ""} {
    source $loads
}
namespace eval ::so {}
puts "power_breakdown: annotating $activity"
source $activity
set scene [sta::cmd_scene]

# Read the specified memory adders
array set macro_mw {}
set limits [optional POWER_LIMITS]
if {$limits ne ""} {
    set handle [open $limits]
    set text [read $handle]
    close $handle
    foreach {- cell value} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $text] {
        set macro_mw($cell) $value
    }
    puts "power_breakdown: memory adders [array get macro_mw] mW"
} else {
    puts "power_breakdown: POWER_LIMITS not set, so no memory adders are counted"
}

# Compute every instance's power and find its clock pins
puts "power_breakdown: computing instance power"
set instances {}
set clock_pins_max 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    lappend instances $name
    set handle_of($name) $inst
    set cell_of($name) [get_property $inst ref_name]
    set power($name) [lrange [sta::instance_power $inst $scene] 0 2]
    set clock_pins($name) {}
    set register($name) 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set port [$pin liberty_port]
        if {[get_property $port is_register_clock]} {
            set register($name) 1
        }
        if {[get_property $port is_clock] && [$pin net] ne "NULL"} {
            lappend clock_pins($name) $pin
        }
    }
    set count [llength $clock_pins($name)]
    if {$count > $clock_pins_max} {
        set clock_pins_max $count
    }
}
puts "power_breakdown: [llength $instances] instances"

# Split off the clock-pin energy
# Doubling the density of one clock pin per cell at a time adds exactly that pin's own internal power, because the
# output arcs are weighted by the share of their related pin, which stays one. One pass per pin index is needed,
# since every activity change makes the tool recompute the whole design.
for {set index 0} {$index < $clock_pins_max} {incr index} {
    set changed {}
    foreach name $instances {
        set pin [lindex $clock_pins($name) $index]
        if {$pin eq ""} continue
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($key)]} {
            puts "power_breakdown: FAIL no activity for clock pin $key"
            exit 1
        }
        lassign $::so::activity($key) density duty
        sta::set_power_pin_activity $pin [expr {2.0 * $density}] $duty
        lappend changed $name $pin $density $duty
    }
    foreach {name pin density duty} $changed {
        set doubled [lindex [sta::instance_power $handle_of($name) $scene] 0]
        lappend clock_part($name) [expr {$doubled - [lindex $power($name) 0]}] $pin
    }
    foreach {name pin density duty} $changed {
        sta::set_power_pin_activity $pin $density $duty
    }
    puts "power_breakdown: clock pin pass [expr {$index + 1}], [expr {[llength $changed] / 4}] pins"
}

# Read the mode's clocks for the domains
puts "power_breakdown: reading $sdc for the clock domains"
read_sdc $sdc

proc domain_of_clocks {clocks} {
    set fast {}
    set slow {}
    foreach clock $clocks {
        set name [regsub {_root$} [get_name $clock] {}]
        if {$name eq "core_clk" || $name eq "rx_clk"} {
            lappend fast $name
        } else {
            lappend slow $name
        }
    }
    set fast [lsort -unique $fast]
    if {[llength $fast] == 2} {
        return "core_clk+rx_clk"
    }
    if {[llength $fast] == 1} {
        return [lindex $fast 0]
    }
    if {[llength $slow] > 0} {
        return [join [lsort -unique $slow] +]
    }
    return ""
}

# Trace the clock network from the clock sources
# The walk passes through every cell but registers and memories, so it follows the controllers, tree buffers and
# clock gates. The memory Liberty times read data from clk as a combinational arc, so the mode's clocks also reach
# the logic behind the memories, and a clock on a cell's output alone would count that logic as clock network.
set frontier {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[$source is_top_level_port]} {
            lappend frontier [get_nets -quiet [get_full_name $source]]
        } else {
            lappend frontier [$source net]
        }
    }
}
array set on_clock {}
array set walked {}
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        if {$net eq "" || $net eq "NULL" || [info exists walked([get_full_name $net])]} continue
        set walked([get_full_name $net]) 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[$load is_top_level_port]} continue
            set inst [$load instance]
            set name [string map {\\ {}} [get_full_name $inst]]
            if {![info exists register($name)] || [info exists on_clock($name)]} continue
            if {$register($name) || [get_property $inst is_macro] || [get_property $inst is_memory]} continue
            set on_clock($name) 1
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                lappend next [$pin net]
            }
        }
    }
    set frontier $next
}
puts "power_breakdown: [array size on_clock] cells on the clock network"

# Classify every instance
set name_mismatch {}
foreach name $instances {
    set inst $handle_of($name)
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clocks {}
    foreach pin $outputs {
        lappend clocks {*}[get_property $pin clocks]
    }
    if {[regexp {^u_(core|rx)_occ\.} $name]} {
        set kind controller
    } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        set kind memory
    } elseif {[get_property $inst is_clock_gate]} {
        set kind gate
    } elseif {$register($name)} {
        set kind register
    } elseif {[info exists on_clock($name)]} {
        set kind [expr {[string match clkbuf_trunk_* $name] ? "trunk" : "tree"}]
    } else {
        set kind logic
    }
    if {[string match clkbuf_* $name] && $kind ni {trunk tree}} {
        lappend name_mismatch $name
    }
    if {$kind eq "tree" && ![string match clkbuf_* $name]} {
        lappend name_mismatch $name
    }
    set kind_of($name) $kind

    # Take the domain from the clock pins, the clock carried or the data launched
    if {[llength $clock_pins($name)] > 0} {
        set pin_clocks {}
        foreach pin $clock_pins($name) {
            lappend pin_clocks {*}[get_property $pin clocks]
        }
        set domain [domain_of_clocks $pin_clocks]
    } elseif {[info exists on_clock($name)]} {
        set domain [domain_of_clocks $clocks]
    } else {
        set launched {}
        foreach pin $outputs {
            lappend launched {*}[get_property $pin clock_domains]
        }
        set domain [domain_of_clocks $launched]
    }
    set domain_of($name) $domain
}
if {[llength $name_mismatch] > 0} {
    puts "power_breakdown: [llength $name_mismatch] cells where the clock network and the clkbuf_ names differ:\
        [lrange $name_mismatch 0 4]"
}

# Give cells with no launched data the domain of the cells that they drive
# These are mostly the constant scan_en tree and tie cells, whose power is leakage.
set open_cells {}
foreach name $instances {
    if {$domain_of($name) eq ""} {
        lappend open_cells $name
    }
}
for {set pass 0} {$pass < 20 && [llength $open_cells] > 0} {incr pass} {
    set still {}
    foreach name $open_cells {
        set found {}
        foreach pin [get_pins -quiet -of_objects $handle_of($name) -filter "direction == output"] {
            set net [$pin net]
            if {$net eq "NULL"} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set driven [string map {\\ {}} [get_full_name [get_cells -of_objects $load]]]
                if {[info exists domain_of($driven)] && $domain_of($driven) ne ""} {
                    foreach part [split $domain_of($driven) +] {
                        lappend found $part
                    }
                }
            }
        }
        if {[llength $found] > 0} {
            set found [lsort -unique $found]
            if {[llength $found] > 1 && "scan_clk" in $found} {
                set found [lsearch -all -inline -not $found scan_clk]
            }
            set domain_of($name) [join $found +]
        } else {
            lappend still $name
        }
    }
    if {[llength $still] == [llength $open_cells]} break
    set open_cells $still
}
puts "power_breakdown: [llength $open_cells] cells left without a domain"
foreach name $open_cells {
    set domain_of($name) none
}

proc unit_of {name} {
    if {[regexp {^u_(core|rx)_occ\.} $name]} {
        return "controllers"
    }
    if {[regexp {^clkbuf_} $name]} {
        return "clock tree"
    }
    if {[regexp {^(u_core_fetch\.u_(context|slots|tracker))\.} $name - unit]} {
        return $unit
    }
    if {[regexp {^(u_[^.]+)\.} $name - unit]} {
        return $unit
    }
    if {[regexp {^eco1_} $name]} {
        return "ECO 1 cells"
    }
    if {[regexp {^(place|fanout|hold|input|output|rebuffer|wire|clone|split|port_buffer|load_slew|scan_enable_buffer)\d} $name]} {
        return "flow buffers (no prefix)"
    }
    return "flattened by synthesis (no prefix)"
}

proc add {table row internal switching leakage {cells 1}} {
    global sums
    set key [list $table $row]
    if {![info exists sums($key)]} {
        set sums($key) {0 0 0 0}
    }
    lassign $sums($key) i s l c
    set sums($key) [list [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}] [expr {$c + $cells}]]
}

# Sum the tables
set group_name(controller) "clock network: controllers"
set group_name(trunk) "clock network: trunk buffers"
set group_name(tree) "clock network: tree buffers"
set group_name(gate) "clock gates"
set group_name(logic) "combinational"
set total_internal 0.0
set total_switching 0.0
set total_leakage 0.0
set liberty_memory 0.0
set adders 0.0
set missing_adders {}
foreach name $instances {
    lassign $power($name) internal switching leakage
    set internal [expr {1e3 * $internal}]
    set switching [expr {1e3 * $switching}]
    set leakage [expr {1e3 * $leakage}]
    set total_internal [expr {$total_internal + $internal}]
    set total_switching [expr {$total_switching + $switching}]
    set total_leakage [expr {$total_leakage + $leakage}]
    set kind $kind_of($name)
    set clock_internal 0.0
    set pin_parts {}
    if {[info exists clock_part($name)]} {
        foreach {part pin} $clock_part($name) {
            set part [expr {1e3 * $part}]
            set clock_internal [expr {$clock_internal + $part}]
            lappend pin_parts $part [domain_of_clocks [get_property $pin clocks]] [get_property $pin lib_pin_name]
        }
    }
    set rest [expr {$internal - $clock_internal}]

    # Group
    if {$kind eq "register"} {
        add group "registers: clock pin" $clock_internal 0 0
        add group "registers: data and output" $rest $switching $leakage 0
    } elseif {$kind eq "memory"} {
        add group "memories: clock pins" $clock_internal 0 0
        add group "memories: access and leakage" $rest $switching $leakage 0
        set liberty_memory [expr {$liberty_memory + $internal + $switching + $leakage}]
        set cell $cell_of($name)
        if {[info exists macro_mw($cell)]} {
            set adders [expr {$adders + $macro_mw($cell)}]
            add group "memories: specified adders" $macro_mw($cell) 0 0 0
            add domain "specified memory adders" $macro_mw($cell) 0 0 0
        } elseif {$limits ne ""} {
            lappend missing_adders $cell
        }
    } else {
        add group $group_name($kind) $internal $switching $leakage
    }

    # Domain, with each memory clock pin in its own domain
    if {$kind eq "memory"} {
        foreach {part domain pin_name} $pin_parts {
            add domain $domain $part 0 0 0
            add memory "$cell_of($name) $pin_name ($domain)" $part 0 0
        }
        add memory "$cell_of($name) access and leakage" $rest $switching $leakage
        add domain $domain_of($name) $rest $switching $leakage
    } else {
        add domain $domain_of($name) $internal $switching $leakage
    }

    # Unit
    add unit [unit_of $name] $internal $switching $leakage
}
if {[llength $missing_adders] > 0} {
    puts "power_breakdown: FAIL no macro_mw for [lsort -unique $missing_adders]"
    exit 1
}
set total [expr {$total_internal + $total_switching + $total_leakage + $adders}]
add unit "memory adders (specified)" $adders 0 0 0

proc print_table {table title order} {
    global sums total out
    set rows {}
    foreach key [array names sums] {
        if {[lindex $key 0] eq $table} {
            lappend rows [lindex $key 1]
        }
    }
    if {$order eq "size"} {
        set rows [lsort -command [list compare_rows $table] $rows]
    } else {
        set rows [lsort $rows]
    }
    puts ""
    puts $title
    puts [format "%-38s %7s %10s %10s %10s %10s %7s" "" cells "internal" "switching" "leakage" "total mW" "share"]
    set handle [open [file join $out breakdown.tsv] a]
    foreach row $rows {
        lassign $sums([list $table $row]) internal switching leakage cells
        set sum [expr {$internal + $switching + $leakage}]
        puts [format "%-38s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $row $cells $internal $switching $leakage $sum \
            [expr {100.0 * $sum / $total}]]
        puts $handle [join [list $table $row $cells [format %.4f $internal] [format %.4f $switching] \
            [format %.4f $leakage] [format %.4f $sum]] \t]
    }
    close $handle
}

proc compare_rows {table a b} {
    global sums
    set first [expr [join [lrange $sums([list $table $a]) 0 2] +]]
    set second [expr [join [lrange $sums([list $table $b]) 0 2] +]]
    return [expr {$first < $second ? 1 : ($first > $second ? -1 : 0)}]
}

# Print and write the tables
set handle [open [file join $out breakdown.tsv] w]
puts $handle [join {table row cells internal_mw switching_mw leakage_mw total_mw} \t]
close $handle
print_table group "By group" size
print_table domain "By clock domain (registers and memories by clock pin, clock cells by their clock, logic by the data it launches, else by the cells it drives)" size
print_table unit "By unit (name prefix)" size
print_table memory "Memories by pin (Liberty)" name
set handle [open [file join $out breakdown.tsv] a]
puts $handle [join [list total all [llength $instances] [format %.4f $total_internal] [format %.4f $total_switching] \
    [format %.4f [expr {$total_leakage}]] [format %.4f $total]] \t]
close $handle

# Compare with the sign-off figure
puts ""
puts [format "Internal %.3f, switching %.3f, leakage %.3f, memory adders %.3f mW" $total_internal $total_switching \
    $total_leakage $adders]
puts [format "Memories (Liberty and adders) %.3f mW" [expr {$liberty_memory + $adders}]]
puts [format "Total %.3f mW" $total]
set report [optional POWER_REPORT]
if {$report eq ""} {
    puts "power_breakdown: done, no POWER_REPORT to compare with; tables in $out"
    exit 0
}
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text - signoff_mw]} {
    puts "power_breakdown: FAIL no power_mw in $report"
    exit 1
}
set difference [expr {100.0 * ($total - $signoff_mw) / $signoff_mw}]
puts [format "Sign-off %.3f mW, this breakdown %.3f mW, difference %+.3f%%" $signoff_mw $total $difference]
if {abs($difference) > 1.0} {
    puts "power_breakdown: FAIL the total is more than 1% from sign-off's"
    exit 1
}
puts "power_breakdown: PASS within 1% of sign-off; tables in $out"
