# Etretat-HDR

Etretat-HDR is the HDR merge and bilateral-grid tone compressor of a camera SoC. It
takes three aligned 12-bit raw Bayer brackets a clock, linearizes each through its own
table, merges them into 16-bit log2 radiance, builds a 12-bin bilateral grid of
128 x 128-pixel cells from each frame, and compresses the next frame's range against it
before exp2 and an output curve give a 16-bit stream. It is one flat block on IHP
SG13G2, built from the yield-approved cell list, with nine SRAM macros and an AXI4-Lite
register port. One layout is signed off at two speed grades, 140 MHz and 115 MHz, at the
slow corner.

The layout carries spare-cell groups for metal-only changes, hold repaired in both
modes, and decap fill (release 2.1). Release 2.2 adds a per-frame mute,
`CONTROL.MUTE`, as a metal-only change on the release 2.1 layout: 12 spare cells take
the new logic, and only the Metal1 to Metal4 and Via1 to Via3 masks change.

![Layout of the block](doc/layout.png)

The picture is the release 2.2 layout of run 25, drawn by `make ECO=1 readme-picture`
from the merged GDS. The magenta marks are the 77 spare-cell groups, the yellow marks
the 12 spares that release 2.2 uses (in the two groups left of the centre), and the blue
blocks the nine SRAMs.

## Targets and results

Each column comes from one whole sign-off run: release 2.1 from run 21 (`make signoff
SIGNOFF_ARGS=--record` from a clean checkout of 8acff4a) and release 2.2 from run 25
(the same command from a clean checkout of 9c7e786, which rebuilt release 2.1, checked
its digest and made the change on it). Each run judged one layout at 140 MHz and then at
115 MHz. The figures of releases 1.0 to 2.0 are in their run records (runs 6, 10 and
16).

| Target | Limit | 2.1 at 140 MHz (run 21) | 2.1 at 115 MHz (run 21) | 2.2 at 140 MHz (run 25) | 2.2 at 115 MHz (run 25) |
|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV | 8.695 ns (115 MHz), 7.142 ns (140 MHz); setup uncertainty 0.26 ns | setup slack +0.369 ns | +1.922 ns | +0.369 ns | +1.922 ns |
| Hold, slow and fast corners | uncertainty 0.05 ns, no negative slack; at least +0.05 ns in both modes (goal) | +0.085 ns in both modes (fast) | same layout: +0.085 ns | +0.085 ns in both modes (fast) | same layout: +0.085 ns |
| AXI4-Lite clock | `clk` / 2 through the divider's clock gate, synchronous | 14.284 ns, met at every corner | 17.39 ns, met at every corner | 14.284 ns, met at every corner | 17.39 ns, met at every corner |
| Scan shift clock | 25 MHz from a pad | 8 chains of 999 or 1,000, spare flops included | same | the chains of release 2.1, in the same order (`make scan-order`) | same |
| Port budgets | brackets 3.5 ns in, output stream 3.9 ns out, AXI 8.7 ns each way | `sdc` and `slack` pass | pass | pass | pass |
| Modes | functional and scan shift, full scan, clock gating | 7,998 scan registers (154 of them spares) | same | 7,998 scan registers, two spares now `set_mute` and `frame_muted` | same |
| Latency | at most 28 cycles | 24 cycles in every bench run | 24 | 24, muted frames too | 24 |
| Throughput | one pixel per clock | 100% | 100% | 100% | 100% |
| Outline | 3:2 at 52% +- 1% starting utilization, frozen; die area 3,726,000 to 3,728,100 um2 | die 2364.48 x 1576.26 um, start 52.4% with the spares, final 55.5% | same layout | release 2.1's outline and cells (`frozen`) | same layout |
| Layers | Metal1 to TopMetal1; grid on Metal5 and TopMetal1 | no shape on TopMetal2 | same | changed wires on Metal1 to Metal4 only; Via4 to TopMetal2 frozen | same |
| Static IR drop | 2% per rail | 0.140% VDD, 0.085% VSS | 0.115% VDD, 0.070% VSS | 0.140% VDD, 0.085% VSS | 0.115% VDD, 0.070% VSS |
| Approved-list audit | no instance off the list at any stage | 0, spares and decaps included | same layout | 0 in every netlist and DEF of the change | same layout |
| SRAM clock lead | 0.85 to 1.0 ns, slow corner | 0.882 to 0.950 ns | same layout | 0.882 to 0.950 ns | same layout |
| DRC, LVS, antennas | clean | 0 markers, LVS passes, 0 antenna violations | same layout | 0 markers of 862 rules (density not checked), LVS passes, 0 antenna violations | same layout |
| Size | 38,000 cells planned (the requirements estimate about 32,000), nine SRAMs | 38,164 after synthesis, and 1,848 spare cells | same netlist | 38,155 after synthesis of the 2.2 RTL; the layout keeps release 2.1's cells | same |
| Metal-only change | from release 2.2: no cell added, removed, moved or resized; rerouted nets within the change list's 34; hold of new paths at least +0.08 ns in the flow | none | none | 0 cells added, removed, moved or resized; 34 nets rerouted | same layout |
| Spares used | reported | none | none | 2 `sdfrbpq_1`, 2 `mux2_2`, 3 `inv_2`, 2 `a21oi_2`, `nand2_2`, `nor2_2`, `and2_2`; every input off its tie | same layout |
| New paths | reported | none | none | setup +3.074 ns, hold +0.331 ns (flow, fast corner) | setup +4.627 ns (flow) |
| Layers changed (GDS XOR against release 2.1) | no base layer | none | none | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 | same layout |
| Power | reported | 68.3 mW on the workload at typical | 56.1 mW | 68.3 mW | 56.1 mW |
| Bench, coverage, mutants | sign-off bars | 12 runs pass; 100% lines, 99.8% branches; 28 of 30 and 18 of 20 | same RTL | 12 runs pass, five new tests joined to them; 100% lines, 99.8% branches; 28 of 30 and 18 of 20 | same RTL |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS of the signed-off run | 48 checks pass; spare list added | same views | 48 checks pass; the spare list marks the used spares | same views |

The worst hold of both releases is +0.085 ns at the fast corner (1.32 V, -40 C) in both
modes, on a scan chain step in the slice from `u_slice.grid_s11[16]` to the scan data
pin of `u_slice.g_slot[1].g_word[0].entries[46]`. The worst hold through the functional
data pins is +0.099 ns in functional mode and +0.098 ns in shift mode, both into the AXI
slave (`make path-classes`, AXI class). The change's own paths hold at +0.331 ns or more
in the flow's extraction, and its worst setup path, into the zero tag at stage 2, has
3.074 ns to spare at 140 MHz (specification, Release 2.2 change).

The size is set by the number of intensity bins, which the requirements allow from 12
to 16. Synthesis at each value gave 37,655 to 39,847 cells at 8.695 ns (run 5), so the
block uses 12 bins, and the planned size was corrected to 38,000 cells. Synthesis at the
140 MHz period gives 38,164 cells for the release 2.1 RTL, 0.4% over the corrected plan
and 19% over the estimate, and 38,155 for the release 2.2 RTL, which the sign-off
command's equivalence check compares with the changed layout. The 1,848 spare cells come
on top, in the layout only. The specification's Size section gives the cells by unit and
by main structure: 61% of them are the pixel and grid arithmetic.

## Status

Release 2.2 is closed at both grades and released as commit 6c35ae1: `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of it (run 26) rebuilt release 2.1, found its
final DEF equal to the released one by digest, made the change, passed every project
check on the changed layout and gave **SIGNOFF PASS** for
`signoff/etretat_hdr_140_eco.toml` and for `signoff/etretat_hdr_eco.toml` on that one
layout, 31 checks each with `lock`, `frozen`, `goals` and `record`. Run 25, `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of 9c7e786, gave the same verdicts and wrote
`runs/signoff.csv`, which run 26 repeated. The figures above come from run 25. Later
commits add only records and documents to 6c35ae1. Nothing is open against the limits:
`signoff/pending` is empty and the lock holds only the limits. Release 2.1 stays
rebuildable from its own commit, 84bdbb5.

Open points and weaknesses:

- The block has 38,164 cells after synthesis of the release 2.1 RTL, 0.4% over the
  corrected plan of 38,000 and 19% over the requirements' estimate of about 32,000, and
  1,848 spare cells besides, of which 12 are now used.
- Metal density is not checked: the block is delivered without metal fill, and the chip's
  fill and density check cover it.
- The change's timing step lets an old path lose hold while it keeps +0.08 ns, rather
  than refusing any fall. The new wires' load and coupling took 16,897 of 96,208 endpoint
  checks down by 0.1 to 5.2 ps (run 24), so a rule of no fall at all would refuse any
  metal change. No endpoint under +0.08 ns fell.
- The change list uses 10 gates, not the 13 that the plan estimated: the read-back joins
  the read value ahead of the hit and response logic, which the release 2.1 netlist
  already decodes, so no hit decode is needed.
- The groups beside the frame timing and the register file are now short of inverters,
  `a21oi_2`, `and2_2`, `nand2_2` and `nor2_2`; a later change there takes them from the
  neighbouring lattice groups (the spare list gives what is left by type).
- The path-class report's class of the change includes the spare flops' old scan steps,
  so its worst hold (+0.177 ns, `spare_frame_timing_sdfrbpq_1_0` to the scan data pin of
  `u_frame_timing.zero_line[5]`) is not a new path; the change's timing step gives the new
  paths alone (+0.331 ns).
- A core reset clears the frame's copy of `MUTE`, which no test can observe: pixels are
  dropped after a core reset until the next `in_sof`, which loads the copy again. The
  mutant that keeps the copy through a core reset survives in the bench for that reason.
- A `MUTE` write within a few cycles of an `in_sof` is not tested at the edge, since the
  interface does not give the cycle at which a register write takes effect; the reload
  sequence waits for `FRAMES` to change instead. Both resets together in a muted frame and
  test mode with `MUTE` set are not tested.
- Nine of the ten hand-made mutants that the bench missed still survive, each with the
  reason in its patch under `tests/mutants` (`make hand-mutants` lists them), and four
  mutants of the sign-off draw survive, each judged equivalent or unobservable by
  reasoning and simulation, not by proof (table below). The draw of release 2.2 is
  release 2.1's, and none of its mutants lands in the `MUTE` logic.
- The bench's twelve runs take 9.46 million cycles, 5.6% more than release 2.1's, and
  86 s in the sign-off command's simulator in run 25, which shared the machine with a CI
  run (about 59 s estimated on an idle machine), over its guide of 40 s. This slows
  `gatesim` and `mutants` but fails nothing.
- The sign-off `rtl` check proves the next states of all but 420 of 25,630 compare points
  and rests those on random simulation (run 25); none of them is in the change.
- Nine of the 77 spare groups stand within 40 um of a macro, since their tiles have no
  other room.
- The flow times shift mode by replacing the functional constraints in its session: with
  both modes loaded at once, the router's timer referred the shift-mode ports to another
  register.
- A word of LIN0 to LIN2 or OCURVE that was never written holds an unknown value, and a
  pixel that reads it can leave unknown unless its frame is muted; the interface states
  the condition and the power-up sequence.
- The broken-blanking window (x < 16) rests on reasoning and on sampled gap patterns
  (worst spoiled pixel x = 5 at 16 bins), not on proof.
- Power comes from a run without cell delays, so glitch power is left out. The 115 MHz
  figure is the same workload at the longer period.
- Tests that share a bench run start from a clean bench and model state but not from
  clean SRAMs; no test reads a word that it has not written.
- The cells by main structure are sorted by fan-out, an attribution rule rather than a
  boundary that synthesis kept.
- `design.json` gives `clk` a period of 7.142 ns, the grade the layout is built for, and
  a target of 8.695 ns, the 115 MHz grade's period, which the sign-off command's `sdc`
  check compares with that grade's constraints.

| Mutant | Reason it survives | Test that tried it |
|---|---|---|
| `rtl/hdr_blur.sv:216`, `step_count[5]` stuck at 0 when `frame_start` loads it | equivalent: `frame_start` also clears `step_valid` and `step_window`, and the next step reloads `step_count` before either can be set | `test=restart` (eight frame starts in every phase of the blur; the mutant fires twice and the run passes) |
| `rtl/hdr_splat.sv:52`, bit 7 of `HEIGHT` stuck at 1 in the in-frame test | unobservable: it only accumulates lines at or past `HEIGHT`, which come after a complete frame, raise `GEOMETRY_ERROR` and leave the next frame without a grid; the rows written are rewritten before any frame slices them | `test=stray_lines` (HEIGHT 256, 300 and 512 with lines past it) |
| `rtl/hdr_blur.sv:625`, lane compare stuck at 1 for lane 2 of the last grid word | equivalent: lane 2 is read only at the lane-3 write, when it always holds bin 4w + 2; at 13 to 15 bins a partly used word takes it from the result or writes zero | `test=bin_edges` (one lane of each grid word filled; the same fault on lane 0 fails it) |
| `rtl/hdr_slice.sv:297`, end-of-frame condition inverted | unobservable: it lets the next frame's fetch start early only while pixels past `WIDTH` of the last line pass, which leave as zero | `test=last_line_gap` (1200-cycle gaps inside the last line) and `test=grid_timing` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `etretat_hdr.sv` is the top |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | timing constraints by mode (`func`, `scan_shift`); the functional period follows the grade |
| `flow/` | layout stages in Tcl, from floorplan to GDS and views, and their settings |
| `scripts/` | pin order, don't-use list, cell audit, floorplan and spare check, decap check, SRAM clock offset, path classes, timing of both modes around the shift repair, scan and reset simulations, IR feed points, cells by unit and by structure, hand-off checks and spare list, and for release 2.2 the DEF splice, the GDS layer XOR, the change's timing judge and the base digest check (`scripts/eco`, `scripts/gds_xor.py`) |
| `tools/` | everything tied to the team's synthesis, layout, simulation and equivalence tools, with their notes (*Tools*) |
| `signoff/` | sign-off configuration of each grade, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tests/cases/` | bad inputs that each of the project's own checks must refuse |
| `eco/` | release 2.2: the RTL, model and bench patches, the change list, the make include of the change's stages and the digest of release 2.1's final DEF |
| `tests/mutants/` | hand-made mutants of the RTL, each with the test that catches it or the reason none can |

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in the tools notes
(*Tools*, in `tools/`), and the `signoff` command, which is the project's sign-off. Results
go to `build/`: release 2.1's layout to `build/flow`, the release 2.2 change to
`build/eco`.

    make              # release 2.1 rebuilt, its digest checked, and the release 2.2
                      # change made on it, with the views
    make signoff      # clean rebuild of both, every project check on the changed layout,
                      # then the sign-off command at 140 MHz and at 115 MHz, and the
                      # hand-off folder
    bash .ci/run      # the test command: sign-off's function checks on the patched
                      # design, the release 2.1 flow through global route with the
                      # project's checks and the change list checked against it, and
                      # sign-off's early checks at both grades

    make ECO=1 own-checks      # every project check on the changed layout
    make ECO=1 gds-xor         # the layers that the change touches, by GDS XOR
    make change-list-check     # the change list against the routed release 2.1 database
                               # (CHANGE_LIST_STAGE=5_1_groute: at global route)
    make ECO=1 path-classes-grades   # worst setup and hold by path class at each grade,
                                     # the change's paths a class of their own
    make ECO=1 hold-modes      # functional setup, port budgets and hold of both modes,
                               # release 2.1 against the change
    make handoff      # the hand-off views of the last run, with chain order and manifest
    make synth-bins   # synthesis at each bin count from 12 to 16, with the cell counts
    make synth-units  # synthesis with the units kept as modules, and the cells by unit
    make hand-mutants # each hand-made mutant in the bench run of its test

Without `ECO=1` the targets work on release 2.1 in `build/flow`, as they did for its
sign-off; `make own-checks` there runs release 2.1's checks.

The hand-off views (LEF, Liberty for three corners, netlist, SPEF, SDC of both grades in
both modes, GDS, the pin-order and don't-use scripts, the scan chain order and the spare
list) are gathered into `build/handoff` and described in the integration notes, Hand-off
views; `make handoff-check` reads them back in the router and in static timing.

CI (`bash .ci/run`) passed in 9 minutes on fresh clones of commit 9c7e786 (560 s) and of
the release commit 6c35ae1 (520 s) with an empty home folder ("3 passed, 0 failed"): the function checks of the patched design with
mutants and coverage, the release 2.1 flow through global route with the project's checks
(the spare and decap checks, the path classes at placement and the timing of both modes
around the shift repairs among them), the change list and its eight bad inputs against
the global-route database, equivalence, and the early checks at both grades. The block is one flat level, so sign-off's timing of the whole layout is already flat
and no separate flat-timing script is needed.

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

Release 2.2's `MUTE` is a patch in `eco/` (`release_2_2_rtl.patch`), so `rtl/` stays that
of release 2.1 and make can rebuild its layout.

The 140 MHz grade needed no RTL change: run 12 met 7.142 ns with the release 1.1 RTL.

## Releases

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 17eb036 | 115 MHz, 12 bins | SIGNOFF PASS with `--release` (run 7) |
| 1.1 | 8a23e41 | ECO on the 1.0 layout: every output pixel defined | SIGNOFF PASS with `--release` (run 11) |
| 2.0 | 514f01f | one layout at 140 MHz and 115 MHz, built from the 1.1 RTL | SIGNOFF PASS with `--release` at both grades (run 17) |
| 2.1 | 84bdbb5 | the 2.0 design with spare cells, hold repaired in both modes and decap fill | SIGNOFF PASS with `--release` at both grades (run 22) |
| 2.2 | 6c35ae1 | metal-only change on the 2.1 layout: `CONTROL.MUTE` on 12 spare cells | SIGNOFF PASS with `--release` for both change configurations (run 26) |

A release is rebuilt and signed off from a clean checkout of its own commit, beside this
one so that the sign-off command finds the same locked files:

    git worktree add ../etretat-hdr-2.1 84bdbb5    # 514f01f for 2.0, 17eb036 for 1.0, 8a23e41 for 1.1
    cd ../etretat-hdr-2.1 && make signoff SIGNOFF_ARGS=--release

Release 2.2 is built on release 2.1's layout, which its own `make signoff` rebuilds from
the same `rtl/` and flow and checks against release 2.1's digest before the change.

The lock now holds only the limits of both grades. `signoff lock` ran in clean checkouts
of the three earlier release commits against it, and release 2.0 was also rebuilt. At
514f01f the lock passes, since the bench is no longer locked and the limits are unchanged,
and a whole `make signoff SIGNOFF_ARGS=--release` there (run 23) gave SIGNOFF PASS at both
grades with every figure of run 16. At 17eb036 the lock fails, with both limits files
changed or missing (release 1.0 had no 140 MHz grade and older limits), and at 8a23e41 it
fails on the missing 140 MHz limits, so `--release` rebuilds of 1.0 and 1.1 fail `lock`;
they were not rebuilt in release 2.1, and their other checks passed in runs 7 and 11. The
ECO stages of release 1.1 stay in the history at its commit.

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
