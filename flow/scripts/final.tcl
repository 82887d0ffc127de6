# GVRX final database and views

source flow/scripts/settings.tcl

# Open the routed design without constraints, which are read once the parasitics are in
source flow/scripts/open.tcl
read_db $flow_dir/mend.odb
set block [ord::get_db_block]

# Write the database, netlist, DEF and abstract before extraction, which drops the router's patches
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v
write_def $flow_dir/final.def
write_abstract_lef -bloat_occupied_layers $flow_dir/gvrx.lef
finish_stage final 0

# Extract the final parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef

# Report final slack in functional mode at both corners
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/gvrx_func.sdc
foreach clock {core_clk_root rx_clk_root} {
  foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -corner $corner -sort_by_slack]
    if {[llength $paths]} {
      puts [format "final slack %s %s %s %.1f" $clock $corner $side [get_property [lindex $paths 0] slack]]
    }
  }
}
report_clock_skew

# Stream the GDS
# The technology file names its LEFs relative to the DEF's folder, or the GDS loses its vias.
set lef_files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor $threshold_flavors {
  lappend lef_files $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $kit_dir/lef/$macro.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit_dir/KLayout/asap7.lyt \
  --output $flow_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $flow_dir >@ stdout 2>@ stderr

# Merge the cells' GDS; the memories have none, so their cells stay empty
set gds_files {}
foreach flavor $threshold_flavors {
  lappend gds_files $kit_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
foreach macro $macro_masters {
  if {[file exists $kit_dir/gds/$macro.gds]} {
    lappend gds_files $kit_dir/gds/$macro.gds
  }
}
set ::env(GDS_ALLOW_EMPTY) fake.*
exec klayout -zz -rd design_name=gvrx -rd in_def=$flow_dir/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$flow_dir/final.gds -rd tech_file=$flow_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $flow_dir/final.gds"
