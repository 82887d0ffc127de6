# GVRX flow settings

# Kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set threshold_flavors {L R SL}
set macro_masters {fakeregfile_32x46 fakeram_32x46 fakeram_256x128}
set tap_master TAPCELL_ASAP7_75t_R

# Cells the flow never adds
# Keep the platform's exclusions and add DFFHQx4, which has no scan twin, and clock gates, which come from the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ*x4_ASAP7*}

# Build folder, relative to the project root
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}

# Floorplan: outline fixed at RTL freeze
# The first routed run on the resized outline (r06) held 16,400 um2 of cells, taps and macros. At 54% in a 1.6:1
# rectangle that asks for 220.44 x 137.77 um, rounded to 510 rows and 4,080 sites.
set target_utilization 0.54
set core_aspect 1.6
set core_width 220.32
set core_height 137.70
set core_margin 2.16

# Floorplan: macro placement
set macro_halo 2.0
set fifo_center_fraction 0.2
set fifo_channel 8.0
set fifo_gap 4.0
set context_center {0.37 0.35}
set context_channel 6.0
set context_gap 4.0
set line_channel 16.0
set line_back_gap 4.0
# The strip east of the line buffers must hold a whole M5 strap pair, or the rails of its rows reach no strap.
set line_east_margin 8.0
set channel_max_density 60

# Floorplan: taps
set tap_distance 25

# Clock tree
# The 147 um core trunk of r16 reached the root with 145 ps of slew, so it is repeated from 100 um. A leaf buffer is
# a BUFx12 where its output slew at SS stays under leaf_slew (in ps).
set trunk_repeat_distance 100.0
set leaf_cluster_size 40
set leaf_slew 45

# Clock gates
# A gate stands in place of a leaf buffer, so its clock edge comes one leaf stage before its registers' edge.
# Before the tree is built, the enable is timed with the gate's clock pin that much early, and must keep
# gate_enable_margin of slack on that basis. A gate drives fewer registers than a leaf buffer, because it is the
# weaker driver: with 38 registers an ICGx5 took 51 ps at SS against 29 ps for a leaf buffer. The DC gates, which
# drive harder for a larger clock pin, are sized by the number of registers that they drive.
set gate_leaf_stage 50
set gate_enable_margin 30
set gate_cluster_size 32
set gate_sizes {
  12 ICGx5p33DC_ASAP7_75t_SL
  20 ICGx6p67DC_ASAP7_75t_SL
  32 ICGx8DC_ASAP7_75t_SL
}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.60
set place_density_margin 0.10
set controller_size 6.0

# Placement repair
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_port_buffer_cell BUFx16f_ASAP7_75t_SL
set max_fanout 32
set setup_margin 10

