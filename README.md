# GVRX

GVRX is the GigE Vision receive and pixel-unpack engine of a frame-grabber NIC, one per 100GbE port. It takes the
MAC's 256-bit AXI4-Stream receive beats on `rx_clk` (402.83 MHz), parses Ethernet, IPv4, UDP and GVSP, maps up to 32
camera streams by UDP port, and hands the payload through a two-clock FIFO to `core_clk` (1.125 GHz). There it unpacks
Mono and Bayer 8-bit, 10p, 12p and the legacy packed formats to 16-bit pixels, compacts them into per-stream line
buffers and drains them to the DMA engine as 256-bit AXI4-Stream. Lost packets are requested again on a 128-bit resend
port and placed by their packet ID when they come back. It is built in ASAP7 as one flat level, `gvrx`, with 14 SRAM
macros and an on-chip clock controller per fast clock for scan shift and at-speed capture.

![GVRX release 1.2 layout, 220 x 138 um core](runs/r13_eco1.png)

Release 1.2's layout from run r13: rx side blue, payload FIFO light blue, `core_fetch` orange, `unpack` red, `compact`
purple, line buffers and `dma_out` green, macros dark grey, cells whose names synthesis flattened light grey. ECO 1's
gate change is marked magenta and its hold buffers cyan.

## Release 1.2

Release 1.2 is release 1.1 with ECO 1, made on release 1.1's routed database as a block owner makes a change after
release. An `OP_STREAM` frame whose settings are out of range (format code 5 to 7, line width below 16, payload bytes
per packet below 2 or above 9,000) is now dropped whole and changes no setting. Release 1.1 unpacked codes 5 to 7 as
Mono8 and took the width and payload as they came, with the payload cut to 14 bits (*GVRX interface*, Configuration
frames). In the same ECO, hold at FF is repaired to at least 6 ps in every mode, so that the flat timing of the NIC,
which carries two engines, keeps a margin. Nothing else changes.

ECO 1 was built as a patch, `eco/eco1_stream_settings_range.patch`, applied to a copy of the sources, and as gate
changes by query on release 1.1's routed database (`flow/eco1/`), with a sign-off configuration of its own,
`signoff/gvrx_eco1.toml`, holding release 1.1's placement frozen. Since release 1.2 the patch is folded into `rtl/`,
`model/`, `tb/` and `tests/cases/`, so the mainline has release 1.2's function with release 1.1's implementation
scripts, and the ECO build has left the mainline.

To rebuild release 1.2 exactly, check out its commit in a worktree of its own and run its own sign-off there:

    git worktree add ../gvrx-1.2 132cb42
    cd ../gvrx-1.2 && make signoff JOBS=8

That builds release 1.1 (`make final`), ECO 1 on it (`make eco`), signs off both and writes release 1.2's views with
`make handoff`. Release 1.1's views come from the same worktree with
`make handoff HANDOFF=build/handoff_1.1 HANDOFF_FLOW=build/flow HANDOFF_REPORT=build/signoff/gvrx/report.json`.

**Release 1.2 is not signed off.** Run r13, `make signoff JOBS=8 RUN=r13` in a clone whose `build/` started empty
at ccfedd6 and was brought forward to 132cb42 before the stages that read the changed files
(`runs/r13_eco1.rst`), gave SIGNOFF OPEN for both configurations, each with 29 groups passed and the mutant score as
the only open item (24 of 30 against 26, the same draw as release 1.1, in `signoff/pending`). The ECO kept every
cell of release 1.1 in place and added 153 cells: 38 for the change and 115 hold buffers. Hold at FF went from
+2.2 to +9.1 ps in every mode, setup at SS stayed at +6.7 ps, and every own check passed on ECO 1's database. `make
handoff` built release 1.2's views from that build, and its manifest names r13 and 132cb42. Release 1.2 is commit
132cb42 as built by r13, and the commits after it change records and documents only.

## Release 1.1

Release 1.1 is commit 4e984c3, built by run r12: `make signoff JOBS=8 RUN=r12` in a clone whose `build/` started
empty at 15b3cb7. During routing the clone moved to 4e984c3, which renews `runs/signoff.csv` from run r11 and changes
records and documents only, so the sign-off command compared r12's figures with r11's. `make handoff` built every
view of the release from that build, and its manifest names r12 and 4e984c3.

**Release 1.1 is not signed off.** The sign-off command ended in SIGNOFF OPEN with 29 groups passed. The one open item
stands in `signoff/pending` with its figure, cause and attempts: mutants, 24 of 30 caught against a bar of 26, after
three attempts on the eight survivors, which no port shows in any cycle of the bench. Everything else passed, with
setup, hold, clock slew, DRC and routing clean in every mode and corner, and every own check below passed.

Release 1.0 (f06e205, run r10) had failed setup, clock slew at TT and three M4 rule markers. Run r11 closed them with
smaller clock leaves, long tree nets split in two, no double-width clock rule, setup repaired to a margin at each
stage, and an ECO that reroutes only its own nets (`runs/r11_closure_signoff.rst`).

## Targets and results

| Target (specification) | Limit | Release 1.2 (r13) | Release 1.1 (r11) |
|---|---|---|---|
| Setup, SS, every mode | 0 ps slack | +6.7 ps in `func` and `capture`, +718.1 ps in `shift`, sign-off | the same |
| Hold, SS and FF, every mode | 0 ps slack (release 1.2 keeps 6 ps at FF for flat timing) | +9.1 ps at FF, sign-off | +2.2 ps |
| Insertion delay per fast clock, every mode | 350 ps | core 327.1 ps, rx 231.6 ps at SS | 327.2 and 231.5 ps |
| Skew per domain, every mode | 80 ps | core 32.7 ps, rx 23.4 ps at SS; 31.4 and 19.2 ps at FF | 32.8, 23.4; 31.4, 19.2 ps |
| Clock slew at TT (sign-off) | 60 ps | 56.8 ps, no pin over | 56.7 ps |
| Utilization in a 1.6:1 core | 54% | 53.0% routed | 53.0% |
| SLVT share | 35% of cells | 5.9% | 5.9% |
| Signal layers | M1 to M7 | M2 to M7 | the same |
| Static IR drop per rail | 3% | 2.21% VDD, 1.97% VSS (estimate, memories at their specified power) | the same |
| Scan chains | 32, lengths within 10% | 32, 342 to 351 flops; shift simulation passes | 342 to 350 |
| `scan_en` to every SE pin, SS | 1,777.78 ps | 715 ps (1,063.2 ps of slack) | 1,063.3 ps of slack |
| FIFO read to line-buffer write | 12 `core_clk` cycles | 10, and 12 for a hole's head-bit beat | the same |
| Cells | about 48,000 planned, corrected to 66,000 | 65,637 synthesized, 67,429 routed | 66,036 and 67,276 |
| Macro area | 6,500 to 6,506 um2 | 6,503 um2 (14 macros) | the same |
| Peak rate, Mono8, at the DMA port | 15.2 pixels a cycle | 15.37 (bound 15.57) | the same |
| Coverage | 90% lines and branches | 98.9% lines, 98.7% branches, no exclusions | 98.9% and 98.6% |
| Mutants | 26 of 30 | 24 of 30 (open) | 24 of 30 (open) |
| ECO: cells moved, removed, resized (goals) | 0 | 0, 0, 0 | |
| ECO: cells added, nets rerouted (goals) | 153, 380 | 153, 380 | |

Every release 1.2 figure is from run r13, built from an empty `build/` at ccfedd6 and brought forward to 132cb42 before
the stages that read the later changes (`runs/r13_eco1.rst`). Release 1.1's figures are from run r11 at 68d7d75, which
runs r12 and r13 repeated from empty builds (r13's release 1.1 DEF and netlist are byte-identical to r12's). Timing, IR and the goals
come from `signoff run`, insertion, skew and chains from the own checks on the final layout. Every path that touches
a memory rests on typical-only Liberty, derated 10%, and memory power on the specified figures, so those results are
estimates. `runs/signoff.csv` holds r11's main figures for `gvrx` and r13's for `gvrx_eco1`, each written by `signoff
run --record`.

Insertion delay and skew per domain, mode and corner, from `scripts/clock_report.tcl` on r13's ECO 1 layout (ps; in
shift from the controller outputs, where the scan clocks are defined). Release 1.1's figures differ by 0.1 ps at most
(`runs/r13_eco1.rst`):

| Mode | Clock | SS insertion | SS skew | FF insertion | FF skew |
|---|---|---|---|---|---|
| `func`, `capture` | `core_clk` | 294.4 to 327.1 | 32.7 | 198.7 to 230.1 | 31.4 |
| `func`, `capture` | `rx_clk` | 208.2 to 231.6 | 23.4 | 135.0 to 154.2 | 19.2 |
| `shift` | `scan_clk_core` | 214.4 to 247.1 | 32.7 | 149.6 to 181.0 | 31.4 |
| `shift` | `scan_clk_rx` | 140.1 to 163.4 | 23.3 | 94.0 to 113.2 | 19.2 |

## Planned size

GVRX was estimated at about 48,000 cells before its RTL was written. At the planned 16 lanes synthesis gives 66,036
cells (run r08), 37% more, so the planned size is corrected to about 66,000 cells. The lanes themselves are only 4,176
cells, and the excess lies in `dma_out`, `compact` and the per-stream tables of `core_fetch`:

| Unit | Estimate (cells) | Cells (r01) | Area, um2 (r01) |
|---|---|---|---|
| `dma_out` | 6,000 with `line_buffer` | 17,247 | 2,232 |
| `line_buffer` | with `dma_out` | 4,286 | 562 |
| `core_fetch` with `stream_context`, `packet_tracker` and the slot table | 8,500 with `payload_fifo` | 15,186 | 1,890 |
| `rx_parse`, `rx_align`, `rx_stream_map`, `rx_config` | 11,000 | 14,161 | 1,861 |
| `compact` | 8,000 | 11,397 | 1,389 |
| `unpack` (16 lanes) | 13,000 | 4,176 | 533 |
| `payload_fifo`, controllers, synchronizers | 500 | 1,099 | 170 |
| Sum of the units (hierarchical synthesis) | 47,000 | 67,550 | 8,637 |
| Flat netlist (r08) | about 48,000 | 66,036 (59,623 without buffers and ties) | |

## RTL freeze

The RTL is frozen. The outline is fixed from the routed area of run r06 (16,400 um2 of cells, taps and macros) at 54%
in a 1.6:1 rectangle, and the locked limits hold it as the `die_area_um2` goal:

| Item | Value |
|---|---|
| Core | 220.32 x 137.70 um (4,080 sites, 510 rows) |
| Die | 224.64 x 142.02 um, with a 2.16 um margin |
| `die_area_um2` | 31,903 |

A later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. One such change
followed r07, from a failing gate simulation: the output valids are held low in reset (`runs/r07_first_signoff.rst`).
Release 1.2's functional change was built as ECO 1's patch (`runs/r13_eco1.rst`) and is now part of `rtl/`.

## Tools

The project needs the machine's sign-off command, `signoff`, which is its sign-off: only SIGNOFF PASS is signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 kit. `make model` needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants through `signoff`, the flow through detailed placement with the floorplan check, `signoff --early` on the placed database, and the own RTL checks |
| `make bench` | The testbench's twelve runs on the RTL |
| `make final` | Clock trees, routing, timing ECO, final database, GDS, netlist, SPEF and LEF into `build/flow/` |
| `make signoff` | `make final`, the whole `signoff` run, every own check below on the final database and `make handoff`; it fails at the end if any failed |
| `make handoff` | Hand-off views from the final database into `build/handoff/`: GDS, abstract LEF, Liberty at SS and FF, netlist, scan chain definitions, SPEF, one SDC per mode and corner and a manifest, each read back in a fresh session |
| `make placed` | Synthesis, floorplan, power grid, scan swap, placement, chain stitching and repair into `build/flow/` |
| `make checks` | Four-state reset simulation, FIFO-read-to-write latency, peak rate, controller simulation |
| `make model` | The two Murphi models (outside CI) |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` may be a link to a folder elsewhere; a clean checkout builds into a fresh `build/`.

## Own checks

These cover what `signoff` does not measure, and run after it in `make signoff` on the final database. Each has a
deliberate bug in `tests/faults/`, registered as a `[[fault]]` in `signoff/gvrx.toml`, on which sign-off's `faults`
check sees it fail.

| Script | What it checks |
|---|---|
| `scripts/scan_shift.py` | A pattern shifted through all 32 chains of the final netlist in Icarus, compared at `scan_out` every cycle |
| `scripts/reset_xsim.py` | Four-state Icarus simulation: no control output unknown after reset |
| `scripts/latency_check.py` | FIFO read to line-buffer write, 12 `core_clk` cycles at most |
| `scripts/peak_rate.py` | The peak run's rate at the DMA port against the goal, cross-checked within 1% against the rate over the cycles in which the FIFO holds data |
| `tests/occ/run.sh` | Each controller gives exactly two full-period pulses per capture, returns to shift and passes the fast clock in functional use, on the RTL and on both controllers cut from the final netlist, with no delays and with SDF at SS and FF |
| `scripts/check_design.py` | Utilization, SLVT share, scan chain balance, and the chain proof behind the shift-mode hold exception: every chain stays in one controller's tree, and the only cells that take the other domain's data while `scan_en` is high feed only D pins of chain flip-flops |
| `scripts/clock_report.tcl` | Insertion delay and skew per domain, mode and corner, with the clock slew at every tree pin |
| `scripts/scan_enable_timing.tcl` | `scan_en` to every SE pin within two `core_clk` periods, which sign-off holds constant |

`make signoff` also writes a report that judges nothing, the hold buffers by the class of pin that they protect
(`scripts/hold_buffers.tcl`). For run records, `scripts/worst_paths.tcl` lists the worst endpoints of a mode at a
corner and `scripts/ir_map.py` draws sign-off's static IR drop as a small picture.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `gvrx` |
| `tb/`, `tests/` | Testbench, macro model, generated cases, controller, reset and latency harnesses |
| `model/` | Python reference model and case generator, Murphi models |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes and the flow |
| `flow/` | Synthesis settings and the OpenROAD stages |
| `signoff/` | Sign-off configuration (`gvrx.toml`), the specification's locked limits, open items |
| `scripts/` | The project's own checks and the layout picture |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

Flat timing across a hierarchy does not apply: `gvrx` is one flat level.
