# Etretat-HDR

Etretat-HDR is the HDR merge and bilateral-grid tone compressor of a camera SoC. It
takes three aligned 12-bit raw Bayer brackets a clock, linearizes each through its own
table, merges them into 16-bit log2 radiance, builds a 12-bin bilateral grid of
128 x 128-pixel cells from each frame, and compresses the next frame's range against it
before exp2 and an output curve give a 16-bit stream. It is one flat block on IHP
SG13G2, built from the yield-approved cell list, with nine SRAM macros and an AXI4-Lite
register port. One layout is signed off at two speed grades, 140 MHz and 115 MHz, at the
slow corner.

Release 3.0 is a power-recovery revision on a new mask set. It builds release 2.2's
per-frame mute (`CONTROL.MUTE`) from the RTL, puts the registers that load rarely or not
at all behind 103 clock gates (7,402 of 7,865 registers, against 4,022 before), holds the
pixel path in blanking, raises an SRAM's read enable only for a read, so that the line
buffer, band and grid macros idle between their reads (the four tables are read for every
pixel taken), and stops the spare flops behind spare clock gates. On the workload it
draws 43.8 mW at 140 MHz and 36.0 mW at 115 MHz, against 68.3 and 56.1 mW for release
2.2.

Release 4.0 is a derivative for sensors up to 1024 x 768, `etretat_hdr_xga`, built
from the same RTL with the define `HDR_XGA`: five 256x64 macros take the place of the
512x64 strips, and its outline is derived from its own synthesis (3.160 mm2 against
3.727 mm2). It is signed off at one grade, 115 MHz, at its locked die area, and draws
35.2 mW on the workload. The product in this repository is release 3.0, unchanged: built
without the define, it gives release 3.0's synthesized netlist and final DEF, which CI and
`make signoff` compare with their committed digests.

![Layout of the block](doc/layout.png)

The picture is the release 3.0 layout of run 30, drawn by `make readme-picture` from the
merged GDS. The magenta marks are the 77 spare-cell groups and the blue blocks the nine
SRAMs. The derivative's release 4.0 layout (runs 32 to 34), with its 61 spare groups, is
[doc/layout_xga.png](doc/layout_xga.png) (`make PART=xga readme-picture`).

## Targets and results

Each column comes from one whole sign-off run: release 2.2 from run 25 (`make signoff
SIGNOFF_ARGS=--record` from a clean checkout of 9c7e786, the metal-only change on the
release 2.1 layout) and release 3.0 from run 30 (the same command from a clean checkout of
66dba06). Each of these judged one layout at 140 MHz and then at 115 MHz. The derivative's
column is release 4.0, run 34 (`make PART=xga signoff SIGNOFF_ARGS=--release` from a clean
checkout of 055e2fc), judged against its own locked limits, the die area among them; it
rebuilt the layout of runs 32 and 33, which gave the same layout figures. The figures of releases
1.0 to 2.1 are in their run records (runs 6, 10, 16 and 21).

| Target | Limit | 2.2 at 140 MHz (run 25) | 2.2 at 115 MHz (run 25) | 3.0 at 140 MHz (run 30) | 3.0 at 115 MHz (run 30) | 4.0, XGA derivative, at 115 MHz (run 34) |
|---|---|---|---|---|---|---|
| Power on the workload, typical corner | at most 61.5 mW (140 MHz) and 50.5 mW (115 MHz) from release 3.0; 36.0 mW for the derivative | 68.3 mW | 56.1 mW | 43.8 mW | 36.0 mW | 35.2 mW (limit 36.0 mW) |
| Core clock, slow corner (1.08 V, 125 C), 5% OCV | 8.695 ns (115 MHz), 7.142 ns (140 MHz); setup uncertainty 0.26 ns | setup slack +0.369 ns | +1.922 ns | +0.289 ns | +1.842 ns | +1.006 ns at 8.695 ns |
| Hold, slow and fast corners | uncertainty 0.05 ns, no negative slack; at least +0.05 ns in both modes (goal) | +0.085 ns in both modes (fast) | same layout | +0.069 ns in both modes (fast) | same layout | +0.072 ns shift, +0.088 ns functional (fast) |
| AXI4-Lite clock | `clk` / 2 through the divider's clock gate, synchronous | 14.284 ns, met at every corner | 17.39 ns, met | 14.284 ns, met at every corner | 17.39 ns, met | 17.39 ns, met |
| Scan shift clock | 25 MHz from a pad | 8 chains of 999 or 1,000 | same | 8 chains of 1,002 or 1,003, spare flops included; every gate open on `scan_en` | same | 8 chains of 997 or 998, spare flops included |
| Port budgets | brackets 3.5 ns in, output stream 3.9 ns out, AXI 8.7 ns each way | `sdc` and `slack` pass | pass | pass | pass | pass |
| Modes | functional and scan shift, full scan, clock gating | 7,998 scan registers, 34 clock gates | same | 8,019 scan registers (154 spares), 103 clock gates and 77 spare gates | same | 7,978 scan registers (122 spares), 103 clock gates and 61 spare gates |
| Latency | at most 28 cycles | 24 cycles | 24 | 24 cycles in every bench run | 24 | 24 cycles in every bench run |
| Throughput | one pixel per clock | 100% | 100% | 100% | 100% | 100% |
| Outline | 3:2 at 52% +- 1% starting utilization, frozen; die area 3,726,000 to 3,728,100 um2 (derivative 3,159,300 to 3,161,400 um2) | release 2.1's, start 52.4% | same layout | die 2364.48 x 1576.26 um (goal), start 52.4% with the spares, final 55.8% | same layout | die 2177.28 x 1451.52 um (3,160,365 um2, goal met) derived from its synthesis, start 52.0% with the spares and 51.2% without on the final layout (52.2% and 51.4% on the placed layout), final 55.9% |
| Layers | Metal1 to TopMetal1; grid on Metal5 and TopMetal1 | no shape on TopMetal2 | same | no shape on TopMetal2; every mask new | same | no shape on TopMetal2 |
| Static IR drop | 2% per rail | 0.140% | 0.115% | 0.190% | 0.156% | 0.129% |
| Approved-list audit | no instance off the list at any stage | 0 | same layout | 0, spares, spare gates and decaps included | same layout | 0 |
| SRAM clock lead | 0.85 to 1.0 ns, slow corner | 0.882 to 0.950 ns | same layout | 0.867 to 0.954 ns | same layout | 1.018 to 1.138 ns in the derivative's window of 0.85 to 1.2 ns |
| DRC, LVS, antennas | clean | 0, LVS passes, 0 | same layout | 0 markers (density not checked), LVS passes, 0 antenna violations | same layout | 0 markers (density not checked), LVS passes, 0 |
| Size | 38,000 cells planned (the requirements estimate about 32,000), nine SRAMs | 38,155 after synthesis | same | 37,877 after synthesis, and 1,925 spare cells | same | 37,549 after synthesis (limit 38,000), and 1,525 spare cells |
| Bench, coverage, mutants | sign-off bars; the bench was locked for release 3.0 and is the project's own again | 12 runs pass; 100% lines, 99.8% branches; 28 of 30 and 18 of 20 | same RTL | 12 runs pass on the RTL and both netlists; 100% lines, 99.6% branches; 27 of 30 and 16 of 20 | same RTL | 12 runs pass on the RTL and both netlists; 100% lines, 99.6% branches; 26 of 30 and 16 of 20 |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS of the signed-off run | 48 checks pass | same views | 48 checks pass | same views | 42 checks pass (one grade) |

Power by group, from the sign-off power check of each run (mW):

| Group | 2.2 at 140 MHz | 3.0 at 140 MHz | 2.2 at 115 MHz | 3.0 at 115 MHz | 4.0 (XGA) at 115 MHz (run 34) |
|---|---|---|---|---|---|
| Clock | 13.48 | 10.87 | 11.07 | 8.93 | 8.63 |
| Sequential | 26.88 | 12.95 | 22.08 | 10.63 | 10.74 |
| Combinational | 11.19 | 8.74 | 9.20 | 7.19 | 7.10 |
| Macro (nine SRAMs) | 16.72 | 11.21 | 13.73 | 9.20 | 8.75 |
| Leakage | 0.07 | 0.07 | 0.07 | 0.07 | 0.06 |
| Total | 68.28 | 43.76 | 56.09 | 35.95 | 35.22 |

The breakdown of run 27 (*Run 27: power breakdown of release 2.2*) found that an idle
register on the free clock costs 6.0 uW at 140 MHz and about 2.1 uW more of clock tree,
and that blanking burned nearly as much as a frame, because the bench's random codes on
`in_raw` rippled through the datapath. Against release 2.2, the registers on the free clock
fell from 3,822 to 465, the root clock tree from 1,113 buffers and 12.87 mW to 358 buffers and 5.46 mW, and the memories by
5.5 mW, since `A_REN` now rises only on a read. `make power-report` writes the power by
unit, register class and clock-tree level against release 2.2 at both grades from the
sign-off run's power checks; the specification's Power section gives the tables.

## Status

The product is release 3.0, unchanged. Built without the derivative's define, this
commit's RTL, constraints and flow give release 3.0's synthesized netlist (CI, `make
product-synth-digest`) and final DEF (`make product-def-digest`, run in `make signoff`),
so release 3.0's sign-off stands for it. Its bench changed for the derivative: each of its
twelve runs keeps what it checked, and they pass in CI.

The derivative `etretat_hdr_xga` is closed and released as release 4.0, commit 055e2fc.
`make PART=xga signoff SIGNOFF_ARGS=--release` in a clean checkout of it (run 34) rebuilt
the final DEF of runs 32 and 33 to the digest in `eco/release_4_0_xga_final_def.md5`,
passed every project check with each bad input refused, and gave **SIGNOFF PASS** for
`signoff/etretat_hdr_xga.toml`: 30 checks with `lock` (the die-area goal in the locked
limits), `goals` 10 of 10 (die area, power, hold, latency, throughput and the derivation's
die width and height) and `record`. In the same checkout the product gave release 3.0's
netlist and final DEF digests. The hand-off views of run 34 are described in the
integration notes (Derivative), and its record is *Run 34: release 4.0 of the derivative*.
Run 32 (2ba6095) was the first full pass and run 33 (7830147) the freeze, recorded. The
review points of the freeze (design review, D1 to D3) are answered: the word-map
simulation now checks every band and grid access with its order and due cycle, the blur's
grid-write guard has two bad copies, and the two start utilizations are named. None found
a fault in the RTL. `tb/pending` is empty, and nothing fails under it. The figures in this
README come from runs 30 and 34, and this text from the commits after 055e2fc, which add
only records and documents.

Release 3.0 is closed at both grades and released as commit e256f3e. `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of it (run 31) rebuilt the layout to run 30's
final DEF digest, passed every project check and gave **SIGNOFF PASS** for
`signoff/etretat_hdr_140.toml` and `signoff/etretat_hdr.toml` on that one layout, 30 checks
each with `lock`, `goals` (the power goals among them) and `record`. Run 30, `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of 66dba06, gave the same verdicts and wrote
`runs/signoff.csv`, and run 31 repeated every figure but the bench's simulation time. The
product's figures above come from run 30. The lock now holds only the limits, the
derivative's among them, and equals the project's copies. Release 2.2 stays rebuildable
from its own commit, 6c35ae1 (Releases).

Nothing of either part's sign-off is open, no limit misstates the requirements and no
item is pending. What stays open is listed below, for both parts unless it names one.

Open points and weaknesses:

- The block has 37,877 cells after synthesis of the release 3.0 RTL, 19% over the
  requirements' estimate of about 32,000 and under the corrected plan of 38,000, and 1,925
  spare cells besides.
- Metal density is not checked: the block is delivered without metal fill, and the chip's
  fill and density check cover it.
- The mutants that survive the sign-off draw are listed with their reasons (table below).
  They were answered while the bench was locked for release 3.0, and the same seven
  survive in the product. The derivative's draw in runs 33 and 34 has eight survivors (26
  of 30 and 16 of 20): the product's seven in their derivative form (mutants 6, 23, 33, 95,
  96, 98 and 104 of its draw), and the slice's row guard (mutant 25), which only a frame
  with `HEIGHT` out of range reaches and whose reads no output uses, so no bench run can
  see it. The word-map simulation is its test and refuses a copy of it (`make
  word-map-sim-case`). Nine of the ten hand-made mutants of release 1.x that the bench
  missed still survive (`make hand-mutants`, product only).
- Two bad copies, the blur's grid-write guards one too wide (row and column), pass the
  bench and are refused by the word-map simulation alone, since only frames past the range
  reach them and their output is zero. The skipped band-end slot write passes the bench in
  its case run (`grid_timing`); run through all twelve runs of the design description, it
  fails the bench in four (`extremes,bin_edges`, `geometry,stray_lines`,
  `grid_timing,last_line_gap` and `scan,restart`) and the word map in all twelve
  (specification, Word maps).
- The word-map simulation cannot predict three kinds of access to the cycle from the
  input stream, so it checks their order and bounds their time: grid writes (200 cycles
  after their step), drain steps' band and grid accesses (200 cycles more) and AXI table
  accesses (matched to their requests). It names two harmless cases apart from its faults,
  and reads the blur's flush handshake, `frame_start` and `grid_done` inside the block
  (specification, Word maps).
- Hold in shift mode is +0.072 ns in the derivative (run 33), over the sign-off goal of
  +0.05 ns but under the flow's own repair target of +0.08 ns; the product's is +0.069 ns
  (run 30).
- The derivative draws 35.2 mW on the workload, 0.73 mW less than the product at 115 MHz,
  not the 1 to 2 mW of the plan: the grid, band and line buffer are read rarely, so their
  idle power dominates (*Run 32: first full pass of the derivative*).
- The bench's runs changed for the derivative, so the product's runs are no longer
  release 3.0's bench, though each keeps what it checked. Release 3.0's sign-off stands for
  the product through its netlist and final DEF digests, not through a new run.
- With random power-up values in the registers (not the sign-off command's zero start),
  3 of 40 seeds of the product's workload fail at cycle 3 on an AXI ready or valid high
  while the AXI domain is in reset. The reset synchronizers' own registers have no reset,
  and the interface states that a domain is cleared just after the second `clk` edge that
  samples its reset pin low, so the AXI outputs are undefined before that. The derivative
  behaves the same: with the bench binary that run 33's sign-off built, seeds 1, 3 and 11
  of 40 fail its workload at cycle 3 in the same way and the other 37 pass. Release 2.2
  behaves the same.
- The timer reads a clock gate whose enable is a constant 0 as stopped, whatever its test
  input, so the constraints hold the 77 spare gates' enables at 1 in both modes, the state
  a metal-only change that uses a spare flop leaves them in; the timer warns once for each,
  and the hand-off check takes exactly those warnings. Shifting through the spare flops is
  also shown by the scan shift simulation.
- The spare flops' clocks now pass their group's gate: in release 2.1 and 2.2 they were
  ordinary sinks of the tree. A change that uses a spare flop must open its group's gate,
  which the connect stage does (design review, G2).
- Enables that cannot change an output stay in three gates as guards (design review, G3):
  `access_done` and `table_request` in the register file's gate and `frame_start` in the
  blur's datapath gate.
- The bench's twelve runs take about 90 s for the product and 107 s for the derivative
  (run 34) in the sign-off command's simulator, over its guide of 40 s. This slows `gatesim` and
  `mutants` but fails nothing.
- The sign-off `rtl` check rests 404 of 25,687 compare points on random simulation.
- Power comes from a run without cell delays, so glitch power is left out, and the bench
  drives random codes on `in_raw` in blanking, which the pixel path now holds at stage 1.
- Nine of the 77 spare groups stand within 40 um of a macro, since their tiles have no
  other room.
- The flow times shift mode by replacing the functional constraints in its session.
- A word of LIN0 to LIN2 or OCURVE that was never written holds an unknown value, and a
  pixel that reads it can leave unknown unless its frame is muted (interface, Mute).
- A core reset clears the frame's copy of `MUTE`, which no test can observe, and a `MUTE`
  write within a few cycles of an `in_sof` and test mode with `MUTE` set are not tested.
- The broken-blanking window (x < 16) rests on reasoning and on sampled gap patterns.
- The cells by main structure are sorted by fan-out, an attribution rule rather than a
  boundary that synthesis kept.
- `design.json` gives `clk` a period of 7.142 ns, the grade the layout is built for, and
  a target of 8.695 ns, the 115 MHz grade's period.

| Mutant | Reason it survives | Test that tried it |
|---|---|---|
| `rtl/hdr_sram_512x64.sv:47`, `write` stuck at 0 in the read strobe of `u_grid0` | equivalent: the read register then also loads after a write, but the macro's output holds its last read through a write (no write-through) and an idle cycle, so it loads the value it holds | the workload and `test=grid_timing` (every grid fill writes and reads `u_grid0`) |
| `rtl/hdr_frame_timing.sv:456`, `cfg_s8` never reset | unobservable: the copy loads at each frame's `in_sof` as it reaches stage 8, before any pixel of the frame reads it, and nothing reads it outside a frame | every bench run; `test=reset_core` and `test=reset_sweep` reset the core in every phase |
| `rtl/hdr_blur.sv:355`, `slot_context` or `grid_context` never reset (two mutants) | unobservable from a reset start: `frame_start` clears the contexts before the first band-end step, and a step loads each context before it is read | `test=reset_sweep,restart_short_frame` and `test=restart` (frame starts in every phase of the blur) |
| `rtl/hdr_splat.sv:52`, bit 7 of `HEIGHT` stuck at 1 in the in-frame test | unobservable: it only accumulates lines at or past `HEIGHT`, which come after a complete frame, raise `GEOMETRY_ERROR` and leave the next frame without a grid | `test=stray_lines` (HEIGHT 256, 300 and 512 with lines past it) |
| `rtl/hdr_blur.sv:705`, lane compare stuck at 1 for lane 2 of the last grid word | equivalent: lane 2 is read only at the lane-3 write, when it always holds bin 4w + 2 | `test=bin_edges` (one lane of each grid word filled; the same fault on lane 0 fails it) |
| `rtl/hdr_slice.sv:404` (derivative), row guard limit 2 made 3 | unobservable at the ports: it lets the slice read grid row group 2, which only a frame with `HEIGHT` out of range asks for, and that frame's output is zero | `test=bad_geometry`; the word-map simulation refuses it (`tests/cases/slice_row_guard.patch`) |
| `rtl/hdr_slice.sv:314`, end-of-frame condition inverted | unobservable: it lets the next frame's fetch start early only while pixels past `WIDTH` of the last line pass, which leave as zero | `test=last_line_gap` and `test=grid_timing` |

The splat's height bit, the lane compare and the end-of-frame condition are release 2.2's
survivors, and the row guard is the derivative's own. In the derivative the read
strobe survivor sits in `rtl/hdr_sram_256x64.sv:47` and the lane compare at
`rtl/hdr_blur.sv:726`. The sign-off command did not prove any of them equivalent within its
time, and the reasons above are by reading and simulation.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `etretat_hdr.sv` is the top, named `etretat_hdr_xga` under the define `HDR_XGA` |
| `tb/` | self-checking testbench and reference model of both parts, and `tb/pending`, the project's list of open sign-off items |
| `constraints/` | timing constraints by mode (`func`, `scan_shift`); the functional period follows the grade |
| `flow/` | layout stages in Tcl, from floorplan to GDS and views, and their settings |
| `scripts/` | pin order, don't-use list, cell audit, floorplan and spare check, decap check, SRAM clock offset, path classes, timing of both modes around the shift repair, scan and reset simulations, IR feed points, cells by unit and by structure, power by unit, register class and clock tree, the clock-gate table, the clock tree report, hand-off checks and spare list, and for a metal-only change the DEF splice, the GDS layer XOR, the change's timing judge and the base digest check (`scripts/eco`, `scripts/gds_xor.py`) |
| `tools/` | everything tied to the team's synthesis, layout, simulation and equivalence tools, with their notes (*Tools*) |
| `signoff/` | sign-off configuration of each grade of the product and of the derivative, with the locked limits and the IR feed points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of layout runs, records of the runs that decided something, and release 2.2's power sums (`power_release22_*.json`, written by `scripts/power_breakdown.py` from run 26) |
| `tests/cases/` | bad inputs that each of the project's own checks must refuse |
| `eco/` | the make include of the metal-only change stages, the digests of release 3.0's synthesized netlist and final DEF, which the product must still give, and the digest of the derivative's release 4.0 final DEF |
| `tests/mutants/` | hand-made mutants of the RTL, each with the test that catches it or the reason none can |

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in the tools notes
(*Tools*, in `tools/`), and the `signoff` command, which is the project's sign-off. Results
go to `build/`, the product's layout to `build/flow`. Every target takes `PART=xga` for the
derivative, whose results go to `build/xga` (its layout to `build/xga/flow`).

    make              # synthesis, layout to GDS and the views
    make signoff      # clean rebuild, every project check on the final layout, then the
                      # sign-off command at 140 MHz and at 115 MHz, the hand-off folder
                      # and the power report against release 2.2
    make PART=xga signoff   # the derivative: clean rebuild, every project check, the
                            # sign-off command at 115 MHz and its hand-off folder
    bash .ci/run      # the test command, in three lanes side by side: the derivative's
                      # function checks with coverage and mutants; its flow through
                      # global route with the project's checks, the early checks and its
                      # word-map simulation; and the product's netlist digest, bench runs
                      # and word-map simulation with the seven bad copies

    make word-map-sim     # every bench run with a monitor on each macro's word map
    make word-map-sim-case  # seven bad RTL copies that the word map must refuse
    make outline          # the outline derivation from the synthesized netlist
    make product-synth-digest  # the product's netlist against release 3.0's

    make own-checks       # every project check on the final layout
    make power-report     # power by group, unit, register class and clock tree against
                          # release 2.2, from the last sign-off run's power checks
    make gating-cases     # RTL copies whose clock gates close too early must fail the bench
    make clock-gate-table # the specification's table of clock gates, from the netlist
    make path-classes     # worst setup and hold by path class at both grades, the clock
                          # gate enables among them
    make hold-modes       # functional setup, port budgets and hold of both modes around
                          # each stage's shift-mode repair
    make handoff          # the hand-off views of the last run, with chain order and manifest
    make synth-bins       # synthesis at each bin count from 12 to 16, with the cell counts
    make synth-units      # synthesis with the units kept as modules, and the cells by unit
    make hand-mutants     # each hand-made mutant in the bench run of its test

A later metal-only change on the release 3.0 masks runs `make ECO=1` with its own RTL and
bench patches (`ECO_PATCHES`), its change list against the 3.0 final netlist
(`ECO_CHANGE_LIST`) and its two sign-off configurations (`ECO_CONFIGS`). The base layout is
rebuilt in `build/flow` and must give the digest in `eco/release_3_0_final_def.md5` before
the change is made (specification, Release history). With `PART=xga` the base is the
derivative's release 4.0 layout, held by `eco/release_4_0_xga_final_def.md5`, which `make
PART=xga signoff` already compares; such a change needs sign-off configurations of its own
for the derivative's one grade.

The hand-off views (LEF, Liberty for three corners, netlist, SPEF, SDC of both grades in
both modes, GDS, the pin-order and don't-use scripts, the scan chain order and the spare
list) are gathered into `build/handoff` and described in the integration notes, Hand-off
views; `make handoff-check` reads them back in the router and in static timing.

CI (`bash .ci/run`) runs three lanes side by side, each step printing pass or FAIL with its
time: the derivative's function checks with mutants and coverage; its flow through global
route with the project's checks (the spare, gate and decap checks, the gating cases, the
outline and its case, the path classes at placement and the timing of both modes around
the shift repairs among them), equivalence, the early checks and its word-map simulation;
and the product's netlist digest against release 3.0's with a bad digest refused, its
twelve bench runs, its word-map simulation and the seven bad copies. On a fresh clone of
the release commit 055e2fc with an empty home folder, beside the release run, it took 13
minutes 51 seconds and every step passed ("7 passed, 0 failed"), on a fresh clone of
the record commit 8638dcf in 13 minutes 23 seconds, and on one of b936475, which changes
only the interface and integration notes, in 14 minutes 20 seconds, each with the same
result. The longest lane is the
derivative's flow (checks 385 s, early checks 66 s, word-map simulation 379 s), then its
function checks (806 s) and the product's lane (digest 11 s, bench runs 192 s, word-map
simulation and cases 500 s). The
block is one flat level, so sign-off's timing of the whole layout is already flat and no
separate flat-timing script is needed.

## RTL freeze

The RTL was frozen with the outline at commit 06dab6f at 16 intensity bins, and again at
commit 29760ab with 12 bins after the size survey; the outline was derived from that
synthesis (specification, Floorplan). RTL changes since the first freeze, each
for a reason from a report or a review:

| Commit | Change | Reason |
|---|---|---|
| 5ccf859 | blur grid-word lanes written with constant indices | the mutant check's simulator misread the netlist's variable part-select (a tool fault) |
| d102aca | slice at the 2x2 log luminance instead of the pixel's radiance | second review case S1 (design review) |
| 29760ab | bin count a parameter from 12 to 16, set to 12; unknown index and constants removed | the size requirement; the equivalence reference's unknowns |
| 5723947 | release 1.1's zero tags of `hdr_frame_timing` folded into `rtl/` | release 1.1 made every output pixel defined, as an ECO patch; release 2.0 builds it from the RTL |
| 1958c8e | release 2.2's `MUTE` folded into `rtl/` and `tb/`; every unit takes `scan_en` | release 3.0 builds the mute from the RTL on new masks |
| 4a9506f to 44054a5 | clock gates on the pixel stages, slice, splat, blur datapath, memory read registers and control units; `A_REN` only on a read | the power target of release 3.0 (*Run 27: power breakdown of release 2.2*) |
| c51055b | every clock gate but the AXI clock gate open in reset | outside review case G1 (design review) |

The 140 MHz grade needed no RTL change: run 12 met 7.142 ns with the release 1.1 RTL.

The derivative's RTL (the define `HDR_XGA`, commit c1f09fe) is frozen with its outline of
2177.28 x 1451.52 um, derived from its synthesis (specification, Derivative), and release
4.0 changed neither. A later change of it needs a reason from a report, a review or a
failing test.

## Releases

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 17eb036 | 115 MHz, 12 bins | SIGNOFF PASS with `--release` (run 7) |
| 1.1 | 8a23e41 | ECO on the 1.0 layout: every output pixel defined | SIGNOFF PASS with `--release` (run 11) |
| 2.0 | 514f01f | one layout at 140 MHz and 115 MHz, built from the 1.1 RTL | SIGNOFF PASS with `--release` at both grades (run 17) |
| 2.1 | 84bdbb5 | the 2.0 design with spare cells, hold repaired in both modes and decap fill | SIGNOFF PASS with `--release` at both grades (run 22) |
| 2.2 | 6c35ae1 | metal-only change on the 2.1 layout: `CONTROL.MUTE` on 12 spare cells | SIGNOFF PASS with `--release` for both change configurations (run 26) |
| 3.0 | e256f3e | new masks: release 2.2 merged into the RTL, 103 clock gates, spare gates | SIGNOFF PASS with `--release` at both grades (run 31) |
| 4.0 | 055e2fc | the derivative `etretat_hdr_xga` (`PART=xga`): 1024 x 768, 256x64 macros, its own outline, 115 MHz | SIGNOFF PASS with `--release` for `signoff/etretat_hdr_xga.toml` (run 34) |

A release is rebuilt and signed off from a clean checkout of its own commit, beside this
one so that the sign-off command finds the same locked files:

    git worktree add ../etretat-hdr-2.1 84bdbb5    # 514f01f for 2.0, 17eb036 for 1.0, 8a23e41 for 1.1
    cd ../etretat-hdr-2.1 && make signoff SIGNOFF_ARGS=--release

    git worktree add ../etretat-hdr-4.0 055e2fc    # the derivative
    cd ../etretat-hdr-4.0 && make PART=xga signoff SIGNOFF_ARGS=--release

Release 2.2 is built on release 2.1's layout, which its own `make signoff` rebuilds from
the same `rtl/` and flow and checks against release 2.1's digest before the change.

The lock now holds only limits: the product's two grades with the power goals of release
3.0, and the derivative's. A clean checkout of e256f3e (release 3.0) lacks the
derivative's limits file, so `signoff lock` fails there; its product limits equal the
lock's. `signoff lock` in a clean checkout of 6c35ae1 fails too: both limits files differ
by the power goal, and that commit has no derivative. A `--release` rebuild of release
2.2 was not run again; on the same inputs as run 26 it would fail `lock`, and `goals` on
`power_mw` (68.3 mW against 61.5, 56.1 mW against 50.5), and every other check passed in
run 26. The earlier releases fail `lock` for the same reasons and older ones (runs 7, 11,
17, 22 and 23 give their own verdicts).

### Release note 4.0

- A derivative, `etretat_hdr_xga`, for frames up to 1024 x 768 (interface, section Parts),
  built from the same RTL and flow with `PART=xga` (the define `HDR_XGA`). Ports, pin
  order and positions, clocks, resets, port budgets, latency, register map and scan
  interface are the product's; `ID` reads 0x48445801.
- Five RM_IHPSG13_1P_256x64_c2_bm_bist take the place of the 512x64 strips, and every
  address past the derivative's map is not made (specification, Word maps).
- New masks on its own outline, 2177.28 x 1451.52 um (3.160 mm2, 15% below the product),
  derived from its synthesis. One grade, 115 MHz: setup +1.006 ns, hold +0.072 ns, 35.2 mW
  on the workload, SRAM clock lead 1.018 to 1.138 ns in its own window of 0.85 to 1.2 ns.
- Hand-off views named `etretat_hdr_xga`, with constraints of its one grade (integration
  notes, Derivative).
- The product stays release 3.0: built without `PART=xga`, it gives release 3.0's
  synthesized netlist and final DEF.

### Release note 3.0

- Every mask is new. The function, pins, pin order, outline, macros and both grades'
  limits are those of release 2.2; the limits add a power goal at each grade.
- `CONTROL.MUTE` is part of the RTL and bench (interface, section Mute), and the spare
  cells that release 2.2 used are free again.
- Power on the workload: 43.8 mW at 140 MHz and 36.0 mW at 115 MHz (release 2.2: 68.3
  and 56.1 mW). 103 clock gates hold 7,402 of 7,865 registers: the pixel stages on their
  valid bits, the slice, splat and blur datapaths, the memory read registers after a read,
  and the register file, table port and AXI slave on their busy sets. Every gate opens on
  `scan_en` (the AXI clock gate on `test_mode`) and in its unit's reset.
- `A_REN` rises only on a read, and stage 2 holds in blanking, so the random codes on
  `in_raw` stop at stage 1.
- Each spare group's two flops sit behind a spare clock gate with its enable on the
  group's tie-low: they shift in test and stop in function. A metal-only change that uses
  a spare flop moves that enable to the group's tie-high (integration notes, Spare cells).
- Setup is +0.289 ns at 140 MHz and +1.842 ns at 115 MHz, hold +0.069 ns in both modes.

### Release note 2.2

- `CONTROL.MUTE` (bit 1, RW, reset 0): every pixel of a frame whose `in_sof` was taken
  with `MUTE` set leaves as 0, with markers, `out_valid` and the 24-cycle latency
  unchanged. A muted frame leaves no valid grid, so the next frame slices none. Software
  mutes the stream while it reloads tables and after power-up until every table is
  written (interface, section Mute). `CONTROL` still resets to 0x00000001, so software
  that never writes bit 1 sees release 2.1.
- Metal-only change on the release 2.1 masks. Masks to cut: Metal1, Via1, Metal2, Via2,
  Metal3, Via3 and Metal4. Every base layer and Via4 to TopMetal2 are release 2.1's (GDS
  layer XOR, sign-off `frozen`).
- 12 spare cells take the logic: `set_mute` and `frame_muted` on two spare scan flops,
  and 10 spare gates in the groups beside the register file and the frame timing. No
  cell is added, removed, moved or resized, and 34 nets are rerouted.
- Pins, outline, scan chains and their order, clock tree, timing models' arcs and both
  grades' limits are those of release 2.1. Setup is +0.369 ns at 140 MHz and +1.922 ns
  at 115 MHz, hold +0.085 ns in both modes.
- The RTL, model and bench changes are patches in `eco/`, applied to a copy by make, so
  that `rtl/` and `tb/` still build release 2.1.

### Release note 2.1

- Spare cells for metal-only changes: 77 groups of 24 cells (buffers, inverters, gates,
  two muxes, two scan flops with reset, two antenna diodes and their ties), one in each
  tile of the core and one beside the control of seven units, placed and fixed, inputs
  tied and outputs open. The spare flops are on the scan chains and the clock tree. The
  hand-off folder lists every spare with its position.
- Hold is repaired against the shift-mode constraints too, at the clock tree, global
  route and the routed layout, to 0.08 ns at both corners. The worst hold is +0.085 ns
  in both modes, against +0.035 ns in shift mode in release 2.0. A goal of +0.05 ns on the
  hold figure stands in both sign-off configurations.
- Decap fill before detailed routing, 74,411 cells, with five free sites kept in each
  20 um piece of row for the cells of the routed stages and of a later change.
- The specification gives what a metal-only change may spend: setup and hold by path
  class at both grades, the SRAM clock lead's distance from its ends, and the spares.
- The bench is the project's own again. A new restart test catches one of the ten
  hand-made mutants that the bench missed; the other nine stay listed with their reasons.
- RTL, function, latency, pins, outline, macros and both grades' limits are those of
  release 2.0. Setup at 140 MHz is +0.369 ns (+0.446 ns in release 2.0), start utilization
  52.4% with the spares (51.6%), and power 68.3 mW at 140 MHz (66.9 mW).

### Release note 2.0

- A 140 MHz grade (`clk` 7.142 ns, `clk_axi` 14.284 ns) beside the 115 MHz grade, on one
  layout with the outline, pins, macros and function of release 1.1. Both grades are
  signed off on that layout.
- The RTL and bench are those of release 1.1, built from `rtl/` and `tb/`: every output
  pixel is defined, and the latency stays 24 cycles.
- Hand-off: the constraints of both grades in both modes (four files, named by grade and
  mode); the timing models serve both grades. In functional mode `scan_out` is now timed
  with the output stream's budget instead of cut.
- The SRAM clock lead is 0.85 to 1.0 ns (0.8 to 1.0 ns before).
- Worst hold +0.035 ns (shift mode, fast corner), against +0.029 ns in release 1.1.
- 38,164 cells after synthesis, 247 more than release 1.1's synthesis at 8.695 ns.
