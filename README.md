# GVRX

GVRX is the GigE Vision receive and pixel-unpack engine of a frame-grabber NIC, one per 100GbE port. It takes the
MAC's 256-bit AXI4-Stream receive beats on `rx_clk` (402.83 MHz), parses Ethernet, IPv4, UDP and GVSP, maps up to 32
camera streams by UDP port, and hands the payload through a two-clock FIFO to `core_clk` (1.125 GHz). There it unpacks
Mono and Bayer 8-bit, 10p, 12p and the legacy packed formats to 16-bit pixels, compacts them into per-stream line
buffers and drains them to the DMA engine as 256-bit AXI4-Stream. Lost packets are requested again on a 128-bit resend
port and placed by their packet ID when they come back. It is built in ASAP7 as one flat level, `gvrx`, with 14 SRAM
macros and an on-chip clock controller per fast clock for scan shift and at-speed capture.

![GVRX release 2.1 layout, 220 x 138 um core](runs/r23_final.png)

Release 2.1's layout from run r23: rx side blue, payload FIFO light blue, `core_fetch` orange, `unpack` red, `compact`
purple, line buffers and `dma_out` green, macros dark grey, cells whose names synthesis flattened light grey, clock
gates as yellow squares.

## Release 2.1

Release 2.1 mends four defects of release 2.0's RTL and lays the block out again (`runs/r21_defect_mends.rst`):

* Two streams taking turns no longer hang the block when one has lines under 20 pixels. The read check reserves line
  ends only for the halves in its window, so that with nothing in flight a read needs at most 6 slots, within the 8
  that a stream gets back without it.
* A placed packet cut before its first payload entry delivers nothing. Its marker half no longer wraps the head-bit
  skip into 252 bits and 31 pixels.
* No pixel comes out at a line other than i / width. A packet placed at line 65,536 or beyond is dropped and changes
  nothing of its stream, and pixels from line 65,536 on are dropped whether their packet came in order or placed
  (*GVRX interface*, DMA beats).
* Each reset reaches the other domain, whose state it keeps, only through a two-flop echo that asserts and releases
  on that domain's clock. `scripts/reset_cones.py` now checks that.

The testbench gains a case for each defect, and each fails on release 2.0's RTL. The function at
every port is otherwise release 2.0's, as are the outline, pins, macro placement, power grid, clock gates, tree and
flow, with these changes:

* After the router stops on a pin without an access point (DRT-1231), an ECO round routes again in a new session, and
  a repair that stops on RSZ-0074 keeps its changes.
* A trim stage after the fourth ECO round (`flow/scripts/trim.tcl`) clocks a register that launches a path under
  5 ps of setup slack from its leaf buffer's input net, where its own inputs have 100 ps to spare, and sizes each leaf
  buffer to its load, from BUFx4f up, under 45 ps of clock-pin slew at SS and while every path through its registers
  keeps 5 ps of setup and 9 ps of hold. It then repairs hold and routes the changed nets.
* A mend stage (`flow/scripts/mend.tcl`) moves one rx port gate by a site and routes its nets again, because the
  trimmed layout's clock via on its CLK pin broke V1.S.2 against a V1 cut inside the cell that its LEF does not show.

No ECO or metal-change script was written for the mends: they needed a new layout.

**Release 2.1 is laid out but not signed off, on the power goal alone.** Run r23 continues r22's build (`make final
JOBS=8` from an empty `build/` at fc734fe, final views then written at 553ecd8) from its fourth ECO round through the
trim and mend stages and the final views (`runs/r23_clock_trim.rst`, `runs/r21_defect_mends.rst` for r22). `signoff
run --record` on it ended in SIGNOFF OPEN with 28 groups passed and one open item: power is 103.13 mW on the workload
against the 95.2 mW goal (listed), below release 2.0's 103.72 mW. Setup is +9.2 ps at SS in `func` and `capture` and
+716.8 ps in `shift`, hold +6.2 ps at FF (the 6 ps kept for flat timing, with 0.2 ps to spare), and the clock-gating
checks, slew, clock slew at TT (54.2 ps), DRC, LVS, routing, IR drop, equivalence, the gate simulations, faults,
coverage and the mutants (26 of 30, 17 of 20) passed. Of the own checks, `scripts/clock_report.tcl` fails on
`core_clk` insertion, 393.8 ps at SS against 350 ps at a payload FIFO memory's read clock pin (listed); every other
own check passed, and `make handoff` built and read back every view.

r22, the same build without the two new stages, had missed setup at SS by 8.8 ps (every miss from
`u_payload_fifo.high_selected`, on a leaf 94 ps later than its capturing registers' gate) and drawn 104.28 mW, 0.38 mW
of the rise over release 2.0 in the tree's leaf buffers, many of which drove a handful of registers as BUFx12.

## Release 2.0

Release 2.0 gates the clocks of the register groups that hold their value on most edges, to cut the workload's power.
Release 1.2 drew 112.0 mW on the sustained workload at TT. A breakdown of that figure (run r14,
`runs/r14_power_baseline.rst`) put 79.9 mW in the memories (their clock pins, which the kit's Liberty charges on
every edge, and their specified power), 12.8 mW in register clock pins and 8.2 mW in the clock tree. By the gating
rules (*GVRX specification*, Clock gating), 98 groups of 5,144 registers are clocked through `gvrx_clock_gate`,
chosen by their load rate in the workload, and lose their enable multiplexers. A second round gates 28 data-path
stages of about 2,500 registers that used to load on every edge (*GVRX specification*, Data-path stages), so that 126
gates clock about 7,650 of the 11,069 registers. The function at every port, the testbench, the outline, pins, macro
placement, power grid and 32 chains are release 1.2's. ECO 1's check of stream settings, built as a patch in release
1.2, is now part of `rtl/`, the model and the cases.

The flow clones each gate per cluster of up to 32 registers and sizes it, repairs and reports every enable with the
gate's clock pin timed one leaf stage early, builds the tree over every register and then puts each gate in place of
the leaf buffer that held most of its registers. Leaf buffers are stepped down to BUFx12 where their slew allows.
Four ECO rounds repair slew, setup and hold on the routed design, the first of them splitting long gated nets, and a
feed stage before the fourth repeats a long clock feed to a controller and moves gates that stand far off their
registers.

Release 2.0 is commit e6a320a, built by run r17 (`runs/r17_datapath_gating.rst`) from an empty `build/` with `make
signoff RUN=r17 SIGNOFF_ARGS=--record`. Synthesis through the second ECO round ran at eight threads. Four fixes of
the flow's own scripts came during the run (a packed array for synthesis, the controllers' nets kept out of the ECO's
repair, a third ECO round with a feed stage, and a fourth round), and each time `make` went on from the stage that
had changed. `make signoff` itself ended in failure, on the first sign-off's verdict and the clock report. The third round ran at six threads, the feed stage and final views at twelve and the fourth round at
eight, in a copy of the build whose outputs were copied back, and sign-off ran at twelve. So release 2.0 has been
built from an empty `build/`, but not in one uninterrupted run at one thread count. The commits after e6a320a change
records and documents only.

**Release 2.0 is not signed off.** Run r17's sign-off ended in SIGNOFF OPEN with 26 groups passed, once the `far_clock_pin` fault was listed (the first sign-off of the same views read `signoff/pending` before that row was written and ended in SIGNOFF FAIL for it). Setup (+8.0 ps at
SS), hold (+9.0 ps at FF, above the 6 ps kept for flat timing), the clock-gating checks, slew, clock slew at TT, DRC,
LVS, routing, equivalence and the gate simulations passed in every mode and corner. Power came to 103.72 mW on the
workload against the 95.2 mW goal, after three attempts (listed): the plan's gating rules (106.38 mW in r16), the
data-path stages and smaller leaf buffers (r17). 79.9 mW of it sit in the memories, 48.9 mW on their clock pins,
which the plan leaves free, so the goal would need the rest of the block to fall from about 22 mW to about 13 mW. Of
the own checks, `scripts/clock_report.tcl` fails: the latest `core_clk` sink, a context memory's clock pin, is reached
at 409.7 ps at SS against 350 ps, and core skew is 91.7 ps against 80 ps (listed, with the `far_clock_pin` fault whose
clean run is that report). Every other own check passed, and `make handoff` built and read back every view, with shift hold now equal to sign-off's. The mutant score is 25 of 30 against 26 (listed).

Power on the sustained workload at TT, by `make power_breakdown`, which agrees with sign-off to 0.000% on each build:

| Group | Release 1.2 (r13), mW | Release 2.0, first round (r16), mW | Release 2.0 (r17), mW |
|---|---|---|---|
| Memories, clock pins (Liberty) | 48.91 | 48.91 | 48.91 |
| Memories, specified power | 31.00 | 31.00 | 31.00 |
| Registers, clock pins | 12.84 | 7.57 | 5.71 |
| Clock tree buffers and clock nets | 8.17 | 7.40 | 6.29 |
| Combinational | 6.60 | 6.18 | 5.79 |
| Registers, data and outputs | 2.24 | 2.50 | 2.42 |
| Memories, access and leakage | 2.23 | 2.01 | 2.00 |
| Clock gates | 0 | 0.74 | 1.53 |
| Trunk buffers and controllers | 0.06 | 0.06 | 0.08 |
| Total (sign-off's `power_mw`) | 112.03 | 106.38 | 103.72 |
## Targets and results

| Target (specification) | Limit | Release 2.1 (r23) | Release 2.0 (r17) |
|---|---|---|---|
| Setup, SS, every mode | 0 ps slack | +9.2 ps in `func` and `capture`, +716.8 ps in `shift`, sign-off | +8.0 ps in `func` and `capture`, +717.7 ps in `shift`, sign-off |
| Hold, SS and FF, every mode | 0 ps slack, 6 ps kept at FF for flat timing | +6.2 ps at FF, sign-off | +9.0 ps at FF, sign-off |
| Clock-gating checks, every mode and corner | 0 ps slack | passed in sign-off's slack check; placed enables 28.8 ps at worst with the gate clock 50 ps early | passed in sign-off's slack check; placed enables 31.3 ps at worst with the gate clock 50 ps early (margin about 30 ps) |
| Insertion delay per fast clock, every mode | 350 ps | core 393.8 ps (over), rx 233.7 ps at SS; 297.9 and 164.8 ps at FF | core 409.7 ps (over), rx 248.9 ps at SS; 310.1 and 180.9 ps at FF |
| Skew per domain, every mode | 80 ps | core 70.5 ps, rx 38.3 ps at SS; 64.8 and 36.2 ps at FF | core 91.7 ps (over), rx 60.4 ps at SS; 91.0 (over) and 56.1 ps at FF |
| Clock slew at TT (sign-off) | 60 ps | 54.2 ps | 59.9 ps, no pin over |
| Utilization in a 1.6:1 core | 54% | 51.1% routed | 51.1% routed |
| SLVT share | 35% of cells | 7.4% | 6.9% |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop per rail | 3% | 2.20% on the worse rail (estimate) | 2.21% on the worse rail (estimate, memories at their specified power) |
| Scan chains | 32, lengths within 10% | 32, 344 to 350 flops; shift simulation passes | 32, 343 to 350 flops; shift simulation passes |
| `scan_en` to every SE pin, SS | 1,777.78 ps | 992.5 ps of slack | 879.8 ps of slack, the gates' SE pins included |
| FIFO read to line-buffer write | 12 `core_clk` cycles | 10, and 12 for a hole's head-bit beat | 10, and 12 for a hole's head-bit beat |
| Peak rate, Mono8, at the DMA port | 15.2 pixels a cycle | 15.37 | 15.37 |
| Power on the workload at TT (goal) | 95.2 mW | 103.13 mW (open) | 103.72 mW (open) |
| Cells | about 48,000 planned, corrected to 66,000 | 57,011 synthesized, 59,772 placed and routed | 56,820 synthesized, 60,025 routed |
| Macro area | 6,500 to 6,506 um2 | 6,503 um2 (14 macros) | 6,503 um2 (14 macros) |
| Coverage | 90% lines and branches | 99.3% lines, 99.2% branches, no exclusions | 99.2% lines, 98.9% branches, no exclusions |
| Mutants | 26 of 30 | 26 of 30, 17 of 20 in control logic | 25 of 30 (open), 17 of 20 in control logic |

Release 2.1's figures are from run r23, release 2.0's from run r17 (release 1.2's, run r13, are in its commit 132cb42). Timing, IR, power and the goals come from
`signoff run`, insertion, skew and chains from the own checks on the final layout. Every path that touches a memory
rests on typical-only Liberty, derated 10%, and memory power on the specified figures, so those results are
estimates. `runs/signoff.csv` holds r23's main figures, written by `signoff run --record`.

Insertion delay and skew per domain, mode and corner, from `scripts/clock_report.tcl` on r23's layout (ps; in shift
from the controller outputs, where the scan clocks are defined):

| Mode | Clock | SS insertion | SS skew | FF insertion | FF skew |
|---|---|---|---|---|---|
| `func`, `capture` | `core_clk` | 323.3 to 393.8 | 70.5 | 233.1 to 297.9 | 64.8 |
| `func`, `capture` | `rx_clk` | 195.4 to 233.7 | 38.3 | 128.6 to 164.8 | 36.2 |
| `shift` | `scan_clk_core` | 244.2 to 314.7 | 70.5 | 178.8 to 243.5 | 64.7 |
| `shift` | `scan_clk_rx` | 128.8 to 167.1 | 38.3 | 88.0 to 124.3 | 36.3 |

The latest `core_clk` sink is a payload FIFO memory's read clock pin behind its memory buffer. Release 2.0's tree
(r17) reached its latest sink at 409.7 ps with 91.7 ps of skew, release 1.2's its latest register at 327.1 ps.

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
scripts, and the ECO build has left the mainline. The patch, the gate-change scripts and the sign-off configuration
stay in the tree as they were at 132cb42 (`eco/`, `flow/eco1/`, `signoff/gvrx_eco1.toml`); they run only at that
commit, through its `make eco` and `signoff run signoff/gvrx_eco1.toml`, and no target, check or CI step of later
commits reads them.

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
Release 1.2's functional change was built as ECO 1's patch (`runs/r13_eco1.rst`) and is now part of `rtl/`. Release
2.0's clock gates change the RTL for the reason that run r14 gives (`runs/r14_power_baseline.rst`): register clock
pins and the clock tree held 21 mW of the workload's 112 mW. Its second round, the data-path stages, follows r16's power by register (`runs/r17_datapath_gating.rst`).

## Tools

The project needs the machine's sign-off command, `signoff`, which is its sign-off: only SIGNOFF PASS is signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 kit. `make model` needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants through `signoff`, the flow through detailed placement with the floorplan check, `signoff --early` on the placed database, and the own RTL checks |
| `make bench` | The testbench's twelve runs on the RTL |
| `make final` | Clock trees, routing, timing ECO rounds, clock trim, via mend, final database, GDS, netlist, SPEF and LEF into `build/flow/` |
| `make signoff` | `make final`, the whole `signoff` run, every own check below on the final database and `make handoff`; it fails at the end if any failed |
| `make own_checks` | Every own check below on the final database (the part of `make signoff` that needs no sign-off output, so it can run beside `signoff run`) |
| `make handoff` | Hand-off views from the final database into `build/handoff/`: GDS, abstract LEF, Liberty at SS and FF, netlist, scan chain definitions, SPEF, one SDC per mode and corner and a manifest, each read back in a fresh session |
| `make placed` | Synthesis, floorplan, power grid, scan swap, placement, chain stitching and repair into `build/flow/` |
| `make checks` | Four-state reset simulation, reset assertion cones, FIFO-read-to-write latency, peak rate, controller simulation |
| `make model` | The two Murphi models (outside CI) |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make power_breakdown` | Power by group, clock domain and unit from sign-off's workload activity on the final layout (an analysis), checked against sign-off's total |
| `make load_rates` | Each enabled register group's load rate in the workload on release 1.2's RTL, and each clock gate's enable duty on this one |

`build/` may be a link to a folder elsewhere; a clean checkout builds into a fresh `build/`.

## Own checks

These cover what `signoff` does not measure, and run after it in `make signoff` on the final database. Each has a
deliberate bug in `tests/faults/`, registered as a `[[fault]]` in `signoff/gvrx.toml`, on which sign-off's `faults`
check sees it fail.

| Script | What it checks |
|---|---|
| `scripts/scan_shift.py` | A pattern shifted through all 32 chains of the final netlist in Icarus, compared at `scan_out` every cycle |
| `scripts/reset_xsim.py` | Four-state Icarus simulation: no control output unknown after reset |
| `scripts/reset_cones.py` | Every register that a reset reaches through a synchronizer that asserts at once is cleared by that reset, so logic that a reset keeps sees it only through a two-flop echo (three-valued evaluation of each register's cone in Yosys) |
| `scripts/latency_check.py` | FIFO read to line-buffer write, 12 `core_clk` cycles at most |
| `scripts/peak_rate.py` | The peak run's rate at the DMA port against the goal, cross-checked within 1% against the rate over the cycles in which the FIFO holds data |
| `tests/occ/run.sh` | Each controller gives exactly two full-period pulses per capture, returns to shift and passes the fast clock in functional use, on the RTL and on both controllers cut from the final netlist, with no delays and with SDF at SS and FF |
| `scripts/check_design.py` | Utilization, SLVT share, scan chain balance, the chain proof behind the shift-mode hold exception (every chain stays in one controller's tree, and the only cells that take the other domain's data while `scan_en` is high feed only D pins of chain flip-flops), and the clock gates: each gate's SE on `scan_en`, its registers in one domain, and no gate on a macro clock pin, a synchronizer, a Gray pointer, a controller register or a register that drives a macro input |
| `scripts/clock_report.tcl` | Insertion delay and skew per domain, mode and corner, traced through the clock gates, with the clock slew at every tree pin |
| `scripts/scan_enable_timing.tcl` | `scan_en` to every SE pin, the clock gates' included, within two `core_clk` periods, which sign-off holds constant |

`make signoff` also writes a report that judges nothing, the hold buffers by the class of pin that they protect
(`scripts/hold_buffers.tcl`). For run records, `scripts/worst_paths.tcl` lists the worst endpoints of a mode at a
corner and `scripts/ir_map.py` draws sign-off's static IR drop as a small picture.

Two measurements for the documents are run by hand and are not part of CI. `scripts/short_lines.py` finds, for every
pixel format and line width that can cut a packet, the longest lone packet at the full MAC rate that is taken whole
at random clock phases, header lengths and idle beats, and the DMA beats and pixel rate per line. With
`--check-doc doc/interface.rst` it instead runs random conditions at the lengths that the interface states and fails
on any cut. It builds the bench at a time precision of 1 fs, so that the clocks run at their nominal periods rather
than rounded to 1 ps, and `--offset-ppm` moves `core_clk` off its nominal frequency. `scripts/config_window.py`
sweeps the idle gap between a configuration frame and the next packet of a configured stream and reports the gaps at
which that packet is dropped. Both build the unchanged testbench with Verilator under `build/` and fail on any bench
output that they cannot read.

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
| `eco/`, `flow/eco1/`, `signoff/gvrx_eco1.toml` | ECO 1 of release 1.2, which runs only at 132cb42 |

Flat timing across a hierarchy does not apply: `gvrx` is one flat level.
