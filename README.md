# GVRX

GVRX is the GigE Vision receive and pixel-unpack engine of a frame-grabber NIC, one per 100GbE port. It takes the
MAC's 256-bit AXI4-Stream receive beats on `rx_clk` (402.83 MHz), parses Ethernet, IPv4, UDP and GVSP, maps up to 32
camera streams by UDP port, and hands the payload through a two-clock FIFO to `core_clk` (1.125 GHz). There it unpacks
Mono and Bayer 8-bit, 10p, 12p and the legacy packed formats to 16-bit pixels, compacts them into per-stream line
buffers and drains them to the DMA engine as 256-bit AXI4-Stream. Lost packets are requested again on a 128-bit resend
port and placed by their packet ID when they come back. It is built in ASAP7 as one flat level, `gvrx`, with 14 SRAM
macros and an on-chip clock controller per fast clock for scan shift and at-speed capture.

![GVRX final layout, 220 x 138 um core](runs/r08_final.png)

Final layout of run r08: rx side blue, payload FIFO light blue, `core_fetch` orange, `unpack` red, `compact` purple,
line buffers and `dma_out` green, macros dark grey, cells whose names synthesis flattened light grey.

**GVRX is not signed off.** The last whole sign-off run, r08 (`make signoff` in a clone whose build started empty,
final stages at commit 6614a94, `runs/r08_second_signoff.rst`), ended in SIGNOFF FAIL with 25 groups passed, IR drop
failed, and the mutant and peak-rate goals open. The own scripts missed core insertion (365.0 ps) and utilization
(55.1%). Every miss stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen. The outline is fixed from the routed area of run r06 (16,400 um2 of cells, taps and macros) at 54%
in a 1.6:1 rectangle:

| Item | Value |
|---|---|
| Core | 220.32 x 137.70 um (4,080 sites, 510 rows) |
| Die | 224.64 x 142.02 um, with a 2.16 um margin |
| `die_area_um2` | 31,903 |

A later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. One such change
followed r07, from a failing gate simulation: the output valids are held low in reset (`runs/r07_first_signoff.rst`).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, every mode | 0 ps slack | +2.6 ps (`core_clk`), sign-off | r08 |
| Hold, SS and FF, every mode | 0 ps slack | +9.4 ps, sign-off | r08 |
| Insertion delay per fast clock | 350 ps | core 365.0 ps (open), rx 235.8 ps at SS | r08 |
| Skew per domain, every mode | 80 ps | core 60.5 ps, rx 29.5 ps at SS | r08 |
| Utilization in a 1.6:1 core | 54% | 55.1% routed (open) | r08 |
| SLVT share | 35% of cells | 5.9% | r08 |
| Signal layers | M1 to M7 | M2 to M7 | r08 |
| Static IR drop per rail | 3% | 5.15% VDD, 4.91% VSS at a FIFO macro (open) | r08 |
| Scan chains | 32, lengths within 10% | 32, 342 to 350 flops; shift simulation passes | r08 |
| FIFO read to line-buffer write | 12 `core_clk` cycles | 10, and 12 for a hole's head-bit beat | r08 |
| Cells | about 48,000 | 66,036 synthesized, 72,064 routed | r08 |
| Macro area | 6,500 to 6,506 um2 | 6,503 um2 (14 macros) | r08 |
| Peak rate, Mono8 | 15.2 pixels a cycle | 15.36 over FIFO-occupied cycles (own script), 14.64 by the testbench (open) | r08 |
| Coverage | 90% lines and branches | 98.9% lines, 98.6% branches, no exclusions | CI |

`runs/signoff.csv` holds r08's main figures, written by `signoff run signoff/gvrx.toml --record` on r08's build, which
gave the same verdict with IR drop the only failed group. Sign-off compares later runs with it. Timing and IR figures
come from `signoff run`, insertion and skew from `scripts/clock_report.tcl` on the final
layout. Every path that touches a macro rests on typical-only Liberty, derated 10%, and macro power on the specified
figures, so those results are estimates.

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
| `make signoff` | `make final`, the whole `signoff` run, then every own check below; it fails at the end if any failed |
| `make placed` | Synthesis, floorplan, power grid, scan swap, placement, chain stitching and repair into `build/flow/` |
| `make checks` | Four-state reset simulation, FIFO-read-to-write latency, peak rate, controller simulation |
| `make model` | The two Murphi models (outside CI) |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` may be a link to a folder elsewhere; a clean checkout builds into a fresh `build/`.

## Own checks

These cover what `signoff` does not measure, and run after it in `make signoff`. Each has been seen to fail on a bad
input.

| Script | What it checks |
|---|---|
| `scripts/scan_shift.py` | A pattern shifted through all 32 chains of the final netlist in Icarus, compared at `scan_out` every cycle |
| `scripts/reset_xsim.py` | Four-state Icarus simulation: no control output unknown after reset |
| `scripts/latency_check.py` | FIFO read to line-buffer write, 12 `core_clk` cycles at most |
| `scripts/peak_rate.py` | Pixels a cycle over the cycles in which the FIFO holds data |
| `tests/occ/run.sh` | Each controller gives exactly two full-period pulses per capture and returns to shift |
| `scripts/check_design.py` | Utilization, SLVT share and scan chain balance on the final database |
| `scripts/clock_report.tcl` | Insertion delay and skew per domain, mode and corner, with the clock slew at every tree pin |
| `scripts/scan_enable_timing.tcl` | `scan_en` to every SE pin within two `core_clk` periods, which sign-off holds constant |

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
