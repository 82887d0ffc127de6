# GVRX sign-off configuration

include = "signoff/gvrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/gvrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gvrx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gvrx_capture.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"

# power from the sustained workload
[power]
workload = "test=workload"

# Release 2.0: 15% below release 1.2's 112.0 mW on the workload at TT
[[goal]]
figure = "power_mw"
max = 95.2

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
reason = "asynchronous reset pins; each asserts at once only into its own domain through gvrx_reset_sync, whose registers it clears whole, and reaches the other domain, which keeps its state, through a two-flop gvrx_sync that asserts and releases on that domain's edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_payload_fifo.wr_gray*", "u_payload_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes per transfer"

# outputs that the interface fixes at zero
[[allow]]
what = "constant_output"
names = ["dma_axis_tdata[12]", "dma_axis_tdata[13]", "dma_axis_tdata[14]", "dma_axis_tdata[15]",
         "dma_axis_tdata[28]", "dma_axis_tdata[29]", "dma_axis_tdata[30]", "dma_axis_tdata[31]",
         "dma_axis_tdata[44]", "dma_axis_tdata[45]", "dma_axis_tdata[46]", "dma_axis_tdata[47]",
         "dma_axis_tdata[60]", "dma_axis_tdata[61]", "dma_axis_tdata[62]", "dma_axis_tdata[63]",
         "dma_axis_tdata[76]", "dma_axis_tdata[77]", "dma_axis_tdata[78]", "dma_axis_tdata[79]",
         "dma_axis_tdata[92]", "dma_axis_tdata[93]", "dma_axis_tdata[94]", "dma_axis_tdata[95]",
         "dma_axis_tdata[108]", "dma_axis_tdata[109]", "dma_axis_tdata[110]", "dma_axis_tdata[111]",
         "dma_axis_tdata[124]", "dma_axis_tdata[125]", "dma_axis_tdata[126]", "dma_axis_tdata[127]",
         "dma_axis_tdata[140]", "dma_axis_tdata[141]", "dma_axis_tdata[142]", "dma_axis_tdata[143]",
         "dma_axis_tdata[156]", "dma_axis_tdata[157]", "dma_axis_tdata[158]", "dma_axis_tdata[159]",
         "dma_axis_tdata[172]", "dma_axis_tdata[173]", "dma_axis_tdata[174]", "dma_axis_tdata[175]",
         "dma_axis_tdata[188]", "dma_axis_tdata[189]", "dma_axis_tdata[190]", "dma_axis_tdata[191]",
         "dma_axis_tdata[204]", "dma_axis_tdata[205]", "dma_axis_tdata[206]", "dma_axis_tdata[207]",
         "dma_axis_tdata[220]", "dma_axis_tdata[221]", "dma_axis_tdata[222]", "dma_axis_tdata[223]",
         "dma_axis_tdata[236]", "dma_axis_tdata[237]", "dma_axis_tdata[238]", "dma_axis_tdata[239]",
         "dma_axis_tdata[252]", "dma_axis_tdata[253]", "dma_axis_tdata[254]", "dma_axis_tdata[255]"]
reason = "pixels are at most 12 bits wide, and the upper four bits of each 16-bit pixel are zero"

[[allow]]
what = "constant_output"
names = ["dma_axis_tuser[21]", "dma_axis_tuser[22]", "dma_axis_tuser[23]", "dma_axis_tuser[24]"]
reason = "a beat's line offset is a multiple of 16, so its four low bits are zero"

[[allow]]
what = "constant_output"
names = ["resend_data[53]", "resend_data[54]", "resend_data[55]", "resend_data[56]", "resend_data[57]",
         "resend_data[58]", "resend_data[59]", "resend_data[60]", "resend_data[61]", "resend_data[62]",
         "resend_data[63]", "resend_data[80]", "resend_data[81]", "resend_data[82]", "resend_data[83]",
         "resend_data[84]", "resend_data[85]", "resend_data[86]", "resend_data[87]", "resend_data[88]",
         "resend_data[89]", "resend_data[90]", "resend_data[91]", "resend_data[92]", "resend_data[93]",
         "resend_data[94]", "resend_data[95]", "resend_data[96]", "resend_data[97]", "resend_data[98]",
         "resend_data[99]", "resend_data[100]", "resend_data[101]", "resend_data[102]", "resend_data[103]",
         "resend_data[104]", "resend_data[105]", "resend_data[106]", "resend_data[107]", "resend_data[108]",
         "resend_data[109]", "resend_data[110]", "resend_data[111]", "resend_data[112]", "resend_data[113]",
         "resend_data[114]", "resend_data[115]", "resend_data[116]", "resend_data[117]", "resend_data[118]",
         "resend_data[119]", "resend_data[120]", "resend_data[121]", "resend_data[122]", "resend_data[123]",
         "resend_data[124]", "resend_data[125]", "resend_data[126]", "resend_data[127]"]
reason = "reserved bits of the resend request, zero by the interface"

# deliberate bugs that each own check must catch
[[fault]]
patch = "tests/faults/occ_three_pulses.patch"
command = "bash tests/occ/run.sh"
says = "gave 3 pulses"

[[fault]]
patch = "tests/faults/reset_dropped.patch"
command = "python3 scripts/reset_xsim.py"
says = "with dma_axis_tvalid, dma_axis_tlast or resend_valid unknown"

[[fault]]
patch = "tests/faults/reset_echo_async.patch"
command = "python3 scripts/reset_cones.py"
says = "FAIL: reset_cones"

[[fault]]
patch = "tests/faults/latency_stage.patch"
command = "python3 scripts/latency_check.py gaps --jobs 2"
says = "FAIL: latency_check"

[[fault]]
patch = "tests/faults/peak_throttle.patch"
command = "python3 scripts/peak_rate.py --jobs 2"
says = "peak_rate: FAIL"

[[fault]]
name = "break_chain_link"
build = "python3 tests/faults/break_chain_link.py build/flow/final.v build/flow/scan_chains.txt"
command = "python3 scripts/scan_shift.py --netlist build/flow/final.v --chains build/flow/scan_chains.txt --work build/scan_shift"
says = "FAIL 1 of 32 chains"
needs = ["build/flow/final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "chain_clock_swap"
build = "openroad -python -no_init -exit tests/faults/chain_clock_swap.py build/flow/final.odb build/flow/scan_chains.txt"
command = "openroad -python -no_init -exit scripts/check_design.py build/flow/final.odb --chains build/flow/scan_chains.txt --only chains"
says = "MISS  1 chains clocked from more than one controller output"
needs = ["build/flow/final.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "crossing_capture"
build = "openroad -python -no_init -exit tests/faults/crossing_capture.py build/flow/final.odb build/flow/scan_chains.txt"
command = "openroad -python -no_init -exit scripts/check_design.py build/flow/final.odb --chains build/flow/scan_chains.txt --only chains"
says = "takes rx_clk data and reaches"
needs = ["build/flow/final.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "far_clock_pin"
build = "python3 tests/faults/far_clock_pin.py build/flow/final.spef"
command = "CLOCK_DB=build/flow/final.odb CLOCK_SPEF=build/flow/final.spef CLOCK_MODES=shift openroad -no_init -exit scripts/clock_report.tcl"
says = "MISS shift scan_clk_rx"
needs = ["build/flow/final.odb", "build/flow/final.spef"]

[[fault]]
name = "scan_enable_tied"
build = "openroad -python -no_init -exit tests/faults/scan_enable_tied.py build/flow/final.odb"
command = "openroad -no_init -exit -threads 1 scripts/scan_enable_timing.tcl"
says = "scan enable pins have no timed path from scan_en"
needs = ["build/flow/final.odb", "build/flow/final.spef"]

[[fault]]
name = "gated_macro_input"
build = "openroad -python -no_init -exit tests/faults/gated_macro_input.py build/flow/final.odb"
command = "openroad -python -no_init -exit scripts/check_design.py build/flow/final.odb --only gating"
says = "MISS  1 gated registers that must stay free"
needs = ["build/flow/final.odb"]
