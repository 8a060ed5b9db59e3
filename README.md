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
modes, and decap fill (release 2.1).

![Layout of the block](doc/layout.png)

The picture is the release 2.1 layout, drawn by `make readme-picture` from the merged
GDS; the layouts of run 21 and of the release run (run 22, commit 84bdbb5) give it byte
for byte. The magenta marks are the 77 spare-cell groups and the blue blocks the nine
SRAMs.

## Targets and results

Each column comes from one whole sign-off run: release 1.0 from run 6 (`make signoff
SIGNOFF_ARGS=--record` at commit 7408f40), release 1.1 from run 10 (the same command on
its ECO layout at 2ee8c2f), release 2.0 from run 16 (`make signoff SIGNOFF_ARGS=--record`
from a clean checkout of 2f51cb7) and release 2.1 from run 21 (the same command from a
clean checkout of 8acff4a). Each of the last two judged one layout at 140 MHz and then
at 115 MHz. Run 22, the release run of commit 84bdbb5, repeated every figure of run 21.

| Target | Limit | 1.0 (run 6) | 1.1 (run 10) | 2.0 at 140 MHz (run 16) | 2.0 at 115 MHz (run 16) | 2.1 at 140 MHz (run 21) | 2.1 at 115 MHz (run 21) |
|---|---|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV | 8.695 ns (115 MHz); 7.142 ns (140 MHz) from release 2.0; setup uncertainty 0.26 ns | setup slack +1.269 ns | +1.269 ns | +0.446 ns | +2.000 ns | +0.369 ns | +1.922 ns |
| Hold, slow and fast corners | uncertainty 0.05 ns, no negative slack; from release 2.1 at least +0.05 ns in both modes (goal) | +0.029 ns (shift, fast); +0.058 ns functional | +0.029 ns | +0.035 ns (shift, fast); +0.072 ns functional | same layout: +0.035 ns; +0.072 ns | +0.085 ns in both modes (fast) | same layout: +0.085 ns |
| AXI4-Lite clock | `clk` / 2 through the divider's clock gate, synchronous | 17.39 ns, met at every corner | same | 14.284 ns, met at every corner | 17.39 ns, met at every corner | 14.284 ns, met at every corner | 17.39 ns, met at every corner |
| Scan shift clock | 25 MHz from a pad | 8 chains of 976 registers | 8 chains, longest 1,000 | 8 chains of 980 or 981 | same | 8 chains of 999 or 1,000, spare flops included | same |
| Port budgets | brackets 3.5 ns in, output stream 3.9 ns out, AXI 8.7 ns each way | `sdc` and `slack` pass | pass | pass; `scan_out` timed with the output stream's budget | pass | pass | pass |
| Modes | functional and scan shift, full scan, clock gating | both timed at three corners; 7,808 scan registers | 7,844 scan registers | 7,844 scan registers | same | 7,998 scan registers (154 of them spares) | same |
| Latency | at most 28 cycles | 24 cycles in every bench run | 24 | 24 | 24 (same RTL) | 24 | 24 (same RTL) |
| Throughput | one pixel per clock | 100% in every run | 100% | 100% | 100% | 100% | 100% |
| Outline | 3:2 at 52% +- 1% starting utilization, frozen; die area 3,726,000 to 3,728,100 um2 | die 2364.48 x 1576.26 um, start 51.4%, final 54.4% | same outline | same outline, start 51.6%, final 54.6% | same layout | same outline, start 52.4% with the spares, final 55.5% | same layout |
| Layers | Metal1 to TopMetal1; grid on Metal5 and TopMetal1 | no shape on TopMetal2 | same | same | same | same | same |
| Static IR drop | 2% per rail | 0.14% | 0.14% | 0.166% VDD, 0.083% VSS | 0.137% VDD, 0.068% VSS | 0.140% VDD, 0.085% VSS | 0.115% VDD, 0.070% VSS |
| Approved-list audit | no instance off the list at any stage | 0 in every netlist and DEF | 0 | 0 | same layout | 0, spares and decaps included | same layout |
| SRAM clock lead | 0.8 to 1.0 ns; 0.85 to 1.0 ns from release 2.0, slow corner | 0.889 to 0.962 ns | passes | 0.891 to 0.964 ns | same layout | 0.882 to 0.950 ns | same layout |
| DRC, LVS, antennas | clean | 0 markers (density not checked), LVS passes, 0 antenna violations | same | same | same layout | same | same layout |
| Size | 38,000 cells planned (the requirements estimate about 32,000), nine SRAMs | 37,655 cells after synthesis | 37,917; the ECO adds 150 cells | 38,164 cells after synthesis at 7.142 ns | same netlist | 38,164 after synthesis, and 1,848 spare cells | same netlist |
| Spare cells | from release 2.1: a group in each tile of at most 250 um with rows, and beside the control of the south band and grid units | none | none | none | none | 77 groups of 24 cells, every cell within 237 um of each type | same layout |
| Decap fill | from release 2.1: free sites before detailed routing, five sites kept free in each 20 um of row | none | none | none | none | 74,411 decaps, 878,520 um2; none removed after routing | same layout |
| Power | reported | 54.8 mW on the workload at typical | 55.0 mW | 66.9 mW | 55.0 mW | 68.3 mW | 56.1 mW |
| Bench, coverage, mutants | sign-off bars | 12 runs pass; 100% lines, 99.8% branches; 28 of 30 and 18 of 20 mutants caught | same | same | same RTL | 12 runs pass; 100% lines, 99.8% branches; 28 of 30 and 18 of 20; 1 of 10 hand-made mutants caught | same RTL |
| Broken streams | every output pixel defined | outputs undefined | zero where the interface says | same as 1.1, from the RTL | same | same | same |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS of the signed-off run | 42 checks pass (`make handoff-check`) | 42 pass | 48 pass; SDC of both grades in both modes | same views | 48 pass; spare list added | same views |

The worst hold of release 2.1 is +0.085 ns at the fast corner (1.32 V, -40 C) in both
modes, on the same path: a scan chain step in the slice from
`u_slice.grid_s11[16]` to the scan data pin of `u_slice.g_slot[1].g_word[0].entries[46]`,
which both modes time. The worst hold through the functional data pins is
+0.099 ns in functional mode and +0.098 ns in shift mode, both into the AXI slave
(`make path-classes`, AXI class). Release 2.0's +0.035 ns on `axi_wdata[11]` in shift mode
came from the AXI registers sitting behind the divider's gate, 134 ps after the register
that the shift-mode inputs refer to; the flow now repairs hold against the shift-mode
constraints too, to 0.08 ns at both corners (specification, Hold in both modes).

The size is set by the number of intensity bins, which the requirements allow from 12
to 16. Synthesis at each value gave 37,655 to 39,847 cells at 8.695 ns (run 5), so the
block uses 12 bins, and the planned size was corrected to 38,000 cells. Synthesis at the
140 MHz period adds 247 cells and 4,300 um2 to release 1.1's synthesis at 8.695 ns
(37,917 cells), so the synthesized netlist is 0.4% over the corrected plan and 19% over
the estimate. The 1,848 spare cells of release 2.1 come on top, in the layout only. The
specification's Size section gives the cells by unit and by main structure: 61% of them
are the pixel and grid arithmetic.

## Status

Release 2.1 is closed at both grades and released as commit 84bdbb5: `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of it (run 22) rebuilt the layout, passed every
project check on it and gave **SIGNOFF PASS** for `signoff/etretat_hdr_140.toml` and for
`signoff/etretat_hdr.toml` on that one layout, 30 checks each with `lock`, `goals` and
`record`. Run 21, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of 8acff4a,
gave the same verdicts and wrote `runs/signoff.csv`, which run 22 repeated. The figures
above come from run 21. Later commits add only records and documents to 84bdbb5. Nothing
is open against the limits: `signoff/pending` is empty and the lock holds only the limits.

Open points and weaknesses of release 2.1:

- The block has 38,164 cells after synthesis, 0.4% over the corrected plan of 38,000 and
  19% over the requirements' estimate of about 32,000, and 1,848 spare cells besides.
- Metal density is not checked: the block is delivered without metal fill, and the chip's
  fill and density check cover it.
- Nine of the ten hand-made mutants that the bench missed still survive, each with the
  reason in its patch under `tests/mutants` (`make hand-mutants` lists them): one is
  equivalent (the splat's `load` kept across a restart) and eight change only a cut frame's
  grid or state that is rewritten before any frame reads it (`queue_used`, `draining`,
  `step_valid`, `final_pending`, `fifo_used`, the blur's `frame_done` without its queue
  condition, the splat's in-frame test without its `HEIGHT` term, the slice's frame fetch
  on `grid_done` alone). The new restart test catches the splat's `flush_bin`.
- Four mutants of the sign-off draw survive (the bars pass), each tried by a test of its
  own and judged equivalent or unobservable by reasoning and simulation, not by proof
  (table below). The new restart test catches none of them.
- The bench's twelve runs take 61 s together in the sign-off command's simulator (run
  21), over its guide of 40 s, which slows `gatesim` and `mutants` but fails nothing.
- The sign-off `rtl` check proves the next states of all but 415 of 25,624 compare points
  and rests those on random simulation (64 runs of 20,000 cycles, no difference).
- Nine of the 77 spare groups stand within 40 um of a macro, since their tiles have no
  other room, and the reserve of five free sites was used by 6 cells after routing; a
  metal-only change has the spares and that reserve, nothing more.
- The removal of decaps under a cell added after routing was not needed in the release
  run (no added cell overlapped one); it is shown only by the check's bad input.
- The flow times shift mode by replacing the functional constraints in its session: with
  both modes loaded at once, the router's timer referred the shift-mode ports to another
  register (worst shift hold 0.006 ns against 0.032 ns with the mode alone, on run 16's
  layout). The shift repair therefore does not see functional setup, and `make
  hold-modes` shows afterwards that it lost none.
- A word of LIN0 to LIN2 or OCURVE that was never written holds an unknown value, and a
  pixel that reads it can leave unknown; the interface states the condition.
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
| `scripts/` | pin order, don't-use list, cell audit, floorplan and spare check, decap check, SRAM clock offset, path classes, timing of both modes around the shift repair, scan and reset simulations, IR feed points, cells by unit and by structure, hand-off checks and spare list |
| `tools/` | everything tied to the team's synthesis, layout, simulation and equivalence tools, with their notes (*Tools*) |
| `signoff/` | sign-off configuration of each grade, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tests/cases/` | bad inputs that each of the project's own checks must refuse |
| `tests/mutants/` | hand-made mutants of the RTL, each with the test that catches it or the reason none can |

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in the tools notes
(*Tools*, in `tools/`), and the `signoff` command, which is the project's sign-off. Results
go to `build/`.

    make              # synthesis at 7.142 ns, the layout and the views
    make signoff      # clean rebuild, every project check on the final layout, then the
                      # sign-off command at 140 MHz and at 115 MHz, and the hand-off folder
    bash .ci/run      # the test command: sign-off's function checks, the flow through
                      # global route with the project's checks, and sign-off's early
                      # checks at both grades

    make handoff      # the hand-off views of the last run, with chain order and manifest
    make synth-bins   # synthesis at each bin count from 12 to 16, with the cell counts
    make synth-units  # synthesis with the units kept as modules, and the cells by unit
    make structure-breakdown   # cells, registers and area by main structure
    make path-classes # worst setup path of each path class (PATH_STAGE=3_place or 7_final),
                      # and on the final layout the worst hold of each in both modes
    make hold-modes   # functional setup, port budgets and hold of both modes before and
                      # after each stage's shift-mode hold repair
    make check-decap  # decap reserve and keep-outs before detailed routing
                      # (DECAP_FINAL=1: the final layout against them)
    make hand-mutants # each hand-made mutant in the bench run of its test
    make own-checks   # every project check on the final layout

The hand-off views (LEF, Liberty for three corners, netlist, SPEF, SDC of both grades in
both modes, GDS, the pin-order and don't-use scripts, the scan chain order and the spare
list) are
gathered into `build/handoff` and described in the integration notes, Hand-off views;
`make handoff-check` reads them back in the router and in static timing.

CI (`bash .ci/run`) passed in 9 minutes (511 s) on a fresh clone of commit 84bdbb5, the
release 2.1 commit, with an empty home folder ("3 passed, 0 failed"): the function checks
with mutants and coverage, the flow through global route with the project's checks (the
spare and decap checks, the path classes at placement and the timing of both modes around
the shift repairs among them), equivalence, and the early checks at both grades. The block
is one flat level, so sign-off's timing of the whole layout is already flat and no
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

The 140 MHz grade needed no RTL change: run 12 met 7.142 ns with the release 1.1 RTL.

## Releases

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 17eb036 | 115 MHz, 12 bins | SIGNOFF PASS with `--release` (run 7) |
| 1.1 | 8a23e41 | ECO on the 1.0 layout: every output pixel defined | SIGNOFF PASS with `--release` (run 11) |
| 2.0 | 514f01f | one layout at 140 MHz and 115 MHz, built from the 1.1 RTL | SIGNOFF PASS with `--release` at both grades (run 17) |
| 2.1 | 84bdbb5 | the 2.0 design with spare cells, hold repaired in both modes and decap fill | SIGNOFF PASS with `--release` at both grades (run 22) |

A release is rebuilt and signed off from a clean checkout of its own commit, beside this
one so that the sign-off command finds the same locked files:

    git worktree add ../etretat-hdr-2.0 514f01f    # 17eb036 for 1.0, 8a23e41 for 1.1
    cd ../etretat-hdr-2.0 && make signoff SIGNOFF_ARGS=--release

The lock now holds only the limits of both grades. `signoff lock` ran in clean checkouts
of the three earlier release commits against it, and release 2.0 was also rebuilt. At
514f01f the lock passes, since the bench is no longer locked and the limits are unchanged,
and a whole `make signoff SIGNOFF_ARGS=--release` there (run 23) gave SIGNOFF PASS at both
grades with every figure of run 16. At 17eb036 the lock fails, with both limits files
changed or missing (release 1.0 had no 140 MHz grade and older limits), and at 8a23e41 it
fails on the missing 140 MHz limits, so `--release` rebuilds of 1.0 and 1.1 fail `lock`;
they were not rebuilt in release 2.1, and their other checks passed in runs 7 and 11. The
ECO stages of release 1.1 stay in the history at its commit.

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
