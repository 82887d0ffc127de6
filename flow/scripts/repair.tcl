# GVRX placement repair

source flow/scripts/settings.tcl
set stage_input $flow_dir/scan_stitch.odb
source flow/scripts/open.tcl
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Buffer the clock and scan input ports beside their pins
# buffer_ports skips clocks and inputs under case analysis. A clock port buffer also keeps each controller's own
# registers off the bare port net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set index 0
foreach port [get_ports {core_clk rx_clk scan_clk scan_in*}] {
  set name [get_full_name $port]
  set cell $port_buffer_cell
  if {$name in {core_clk rx_clk scan_clk}} {
    set cell $clock_port_buffer_cell
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / 1e3}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / 1e3}]
  insert_buffer -buffer_cell $cell -net [get_nets [[[$block findBTerm $name] getNet] getName]] -location [list $x $y] \
    -buffer_name port_buffer_$index -net_name port_net_$index
  incr index
}
puts "Buffered [llength [get_ports {core_clk rx_clk scan_clk scan_in*}]] clock and scan input ports"

# Clone the gates of large groups and size every gate, ahead of the scan enable tree that takes their SE pins
source flow/scripts/clock_gates.tcl

# Build the scan enable's fanout tree
source flow/scripts/scan_enable_tree.tcl

# Repair slew, capacitance and fanout
# The fanout limit splits the wide selects into trees before timing repair starts.
set_max_fanout $max_fanout [current_design]
repair_design

# Time the gate clock pins early during setup repair
# Each gate's clock pin is moved a leaf stage early, plus the gate's enable margin less the setup margin, so that
# repair leaves every enable its margin on the leaf-stage basis that detailed placement reports.
set_gate_latency [expr {-($gate_leaf_stage + $gate_enable_margin - $setup_margin)}]

# Repair setup at the slow corner, then again with a margin that legalization can spend
repair_timing -setup -repair_tns 100
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Report the stage on the leaf-stage basis
set_gate_latency -$gate_leaf_stage
finish_stage repair
