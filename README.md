# GVRX

GVRX is the GigE Vision receive and pixel-unpack engine of a frame-grabber NIC, one per 100GbE port. It takes the
MAC's 256-bit AXI4-Stream receive beats on `rx_clk` (402.83 MHz), parses Ethernet, IPv4, UDP and GVSP, maps up to 32
camera streams by UDP port, and hands the payload through a two-clock FIFO to `core_clk` (1.125 GHz). There it unpacks
Mono and Bayer 8-bit, 10p, 12p and the legacy packed formats to 16-bit pixels, compacts them into per-stream line
buffers and drains them to the DMA engine as 256-bit AXI4-Stream. Lost packets are requested again on a 128-bit resend
port and placed by their packet ID when they come back. It is built in ASAP7 as one flat level, `gvrx`, with 14 SRAM
macros and an on-chip clock controller per fast clock for scan shift and at-speed capture.

![Placed GVRX, 228 x 143 um core](runs/r04_placed.png)

Cells by unit (run r04): rx side blue, payload FIFO light blue, `core_fetch` orange, `unpack` red, `compact` purple,
line buffers and `dma_out` green, macros dark grey, cells whose names synthesis flattened light grey.

**GVRX is not signed off.** It is placed on its resized floorplan (r04) and was routed to GDS once on the plan's
first outline (r05); routing on the resized outline and a whole sign-off run are open (see `signoff/pending`).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, SS, all modes | 888.89 ps period | +6.5 ps placed, ideal clocks | r04 |
| `rx_clk` setup, SS, all modes | 2,482.44 ps period | +1,113.3 ps placed, ideal clocks | r04 |
| Hold, FF, functional mode | 0 ps slack | +9.4 ps routed, flow extraction, first outline | r05 |
| Insertion delay per fast clock | 350 ps | core 305 ps, rx 226 ps at SS, functional mode | r05 |
| Skew per domain, every mode | 80 ps | core 64 ps with SRAMs, rx 30 ps, functional mode only | r05 |
| Utilization in a 1.6:1 core | 54% routed | 48.4% placed (228.10 x 142.56 um) | r04 |
| SLVT share | 35% of cells | 5.1% placed | r04 |
| Signal layers | M1 to M7 | M2 to M7 | r04 |
| Static IR drop per rail | 3% | not run | |
| Scan chains | 32, lengths within 10% | 32, 342 to 350 flops | r04 |
| FIFO read to line-buffer write | 12 `core_clk` cycles | 10, and 12 for a hole's head-bit beat | `make checks` |
| Cells | about 48,000 | 59,937 (flat synthesis) | r01 |
| Macro area | 6,500 to 6,506 um2 | 6,503 um2 (14 macros) | r04 |
| Peak rate, Mono8 | 15.2 pixels a cycle | 14.69 (open) | r03 |

Figures marked placed are before the clock tree, with estimated wires; macro timing rests on typical-only Liberty,
derated 10%, so every macro path figure is an estimate.

## Tools

The project needs the machine's sign-off command, `signoff`, which is its sign-off: only SIGNOFF PASS is signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 kit. `make model` needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants through `signoff`, the flow through detailed placement with the floorplan check, `signoff --early` on the placed database, and the own checks |
| `make bench` | The testbench's twelve runs on the RTL |
| `make final` | Clock trees, routing, ECO, GDS, netlist, LEF and Liberty views into `build/flow/` |
| `make signoff` | `make final`, the whole `signoff` run and the own checks on the final layout |
| `make placed` | Synthesis, floorplan, power grid, scan swap, placement, chain stitching and repair into `build/flow/` |
| `make checks` | Four-state reset simulation, FIFO-read-to-write latency, controller simulation |
| `make model` | The two Murphi models (outside CI) |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` may be a link to a folder elsewhere; a clean checkout builds into a fresh `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `gvrx` |
| `tb/`, `tests/` | Testbench, macro model, generated cases, controller, reset and latency harnesses |
| `model/` | Python reference model and case generator, Murphi models |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes and the flow |
| `flow/` | Synthesis settings and the OpenROAD stages |
| `signoff/` | Sign-off configuration, the specification's locked limits, open items |
| `scripts/` | The project's own checks and the layout picture |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

Flat timing across a hierarchy does not apply: `gvrx` is one flat level.
