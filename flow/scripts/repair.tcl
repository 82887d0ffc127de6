# GVRX placement repair

source flow/scripts/settings.tcl
set stage_input $flow_dir/scan_stitch.odb
source flow/scripts/open.tcl
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
# The fanout limit splits the scan enable and the wide selects into trees before timing repair starts.
set_max_fanout $max_fanout [current_design]
repair_design

# Repair setup at the slow corner, then again with a margin that legalization can spend
repair_timing -setup -repair_tns 100
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

finish_stage repair
