# Etretat-HDR

Etretat-HDR is the HDR merge and bilateral-grid tone compressor of a camera SoC. It
takes three aligned 12-bit raw Bayer brackets a clock, linearizes each through its own
table, merges them into 16-bit log2 radiance, builds a 12-bin bilateral grid of
128 x 128-pixel cells from each frame, and compresses the next frame's range against it
before exp2 and an output curve give a 16-bit stream. It is one flat block on IHP
SG13G2, built from the yield-approved cell list, with nine SRAM macros and an AXI4-Lite
register port. One layout is signed off at two speed grades, 140 MHz and 115 MHz, at the
slow corner.

![Layout of the block](doc/layout.png)

The picture is the release 2.0 layout, made by `make readme-picture`; the layouts of run 16
and of the release run (run 17, commit 514f01f) give it byte for byte.

## Targets and results

Each column comes from one whole sign-off run: release 1.0 from run 6 (`make signoff
SIGNOFF_ARGS=--record` at commit 7408f40), release 1.1 from run 10 (the same command on
its ECO layout at 2ee8c2f), and both grades of release 2.0 from run 16 (`make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 2f51cb7, which judged the one
layout at 140 MHz and then at 115 MHz). Run 17, the release run of commit 514f01f,
repeated every figure of run 16.

| Target | Limit | 1.0 (run 6) | 1.1 (run 10) | 2.0 at 140 MHz (run 16) | 2.0 at 115 MHz (run 16) |
|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV | 8.695 ns (115 MHz); 7.142 ns (140 MHz) in release 2.0; setup uncertainty 0.26 ns | setup slack +1.269 ns | +1.269 ns | +0.446 ns | +2.000 ns |
| Hold, slow and fast corners | uncertainty 0.05 ns, no negative slack | +0.029 ns (shift, fast); +0.058 ns functional | +0.029 ns | +0.035 ns (shift, fast); +0.072 ns functional | same layout: +0.035 ns; +0.072 ns |
| AXI4-Lite clock | `clk` / 2 through the divider's clock gate, synchronous | 17.39 ns, met at every corner | same | 14.284 ns, met at every corner | 17.39 ns, met at every corner |
| Scan shift clock | 25 MHz from a pad | 8 chains of 976 registers | 8 chains, longest 1,000 | 8 chains of 980 or 981 | same |
| Port budgets | brackets 3.5 ns in, output stream 3.9 ns out, AXI 8.7 ns each way | `sdc` and `slack` pass | pass | pass; `scan_out` timed with the output stream's budget | pass |
| Modes | functional and scan shift, full scan, clock gating | both timed at three corners; 7,808 scan registers | 7,844 scan registers | 7,844 scan registers | same |
| Latency | at most 28 cycles | 24 cycles in every bench run | 24 | 24 | 24 (same RTL) |
| Throughput | one pixel per clock | 100% in every run | 100% | 100% | 100% |
| Outline | 3:2 at 52% +- 1% starting utilization, frozen; die area 3,726,000 to 3,728,100 um2 | die 2364.48 x 1576.26 um, start 51.4%, final 54.4% | same outline | same outline, start 51.6%, final 54.6% | same layout |
| Layers | Metal1 to TopMetal1; grid on Metal5 and TopMetal1 | no shape on TopMetal2 | same | same | same |
| Static IR drop | 2% per rail | 0.14% | 0.14% | 0.166% VDD, 0.083% VSS | 0.137% VDD, 0.068% VSS |
| Approved-list audit | no instance off the list at any stage | 0 in every netlist and DEF | 0 | 0 | same layout |
| SRAM clock lead | 0.8 to 1.0 ns; 0.85 to 1.0 ns in release 2.0, slow corner | 0.889 to 0.962 ns | passes | 0.891 to 0.964 ns | same layout |
| DRC, LVS, antennas | clean | 0 markers (density not checked), LVS passes, 0 antenna violations | same | same | same layout |
| Size | 38,000 cells planned (the requirements estimate about 32,000), nine SRAMs | 37,655 cells after synthesis | 37,917; the ECO adds 150 cells | 38,164 cells after synthesis at 7.142 ns | same netlist |
| Power | reported | 54.8 mW on the workload at typical | 55.0 mW | 66.9 mW | 55.0 mW |
| Bench, coverage, mutants | sign-off bars | 12 runs pass; 100% lines, 99.8% branches; 28 of 30 and 18 of 20 mutants caught | same | same | same RTL |
| Broken streams | every output pixel defined | outputs undefined | zero where the interface says | same as 1.1, from the RTL | same |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS of the signed-off run | 42 checks pass (`make handoff-check`) | 42 pass | 48 pass; SDC of both grades in both modes | same views |

The worst hold of release 2.0 is +0.035 ns, in scan shift mode at the fast corner (1.32 V,
-40 C), from `axi_wdata[11]` through its input buffer and the scan flop's data mux to
`u_axi_slave.access_write_data[11]`. In shift mode every input is referred to the register
nearest the mean `scan_clk` arrival with a minimum delay of 0, and the AXI registers sit
behind the divider's clock gate, 134 ps later than that register. The hold check (0.100
ns) and the uncertainty (0.05 ns) leave 35 ps to a two-cell data path. The flow repairs
hold against the functional constraints, where the same path refers to a register of the
gated branch and so keeps about 0.17 ns (an estimate from the two reference arrivals, not a
report), so it never sees this shift-mode figure. Functional
hold is +0.072 ns at the fast corner, from `in_raw2[6]` to `u_frame_timing.raw_s1[30]`.

The size is set by the number of intensity bins, which the requirements allow from 12
to 16. Synthesis at each value gave 37,655 to 39,847 cells at 8.695 ns (run 5), so the
block uses 12 bins, and the planned size was corrected to 38,000 cells. Synthesis at the
140 MHz period adds 247 cells and 4,300 um2 to release 1.1's synthesis at 8.695 ns
(37,917 cells), so release 2.0 is 0.4% over the corrected
plan and 19% over the estimate. The specification's Size section gives the cells by unit
and by main structure: 61% of them are the pixel and grid arithmetic.

## Status

Release 2.0 is closed at both grades and released as commit 514f01f: `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of it (run 17) rebuilt the layout, passed
every project check on it and gave **SIGNOFF PASS** for `signoff/etretat_hdr_140.toml`
and for `signoff/etretat_hdr.toml` on that one layout, 30 checks each with `lock`, `goals`
and `record`. Run 16, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of 2f51cb7,
gave the same verdicts and wrote `runs/signoff.csv`, which run 17 repeated. The figures
above come from run 16. Commit 885e60c (run 15) was an earlier release candidate of the
same layout, replaced after the review of the release 2.0 changes. Nothing is
open against the limits: `signoff/pending` is empty, and the locked `tb/pending` row `*`
is dropped from the project's copy, which the lock allows, since nothing of the bench is
open.

Open points and weaknesses of release 2.0:

- The block has 38,164 cells, 0.4% over the corrected plan of 38,000 and 19% over the
  requirements' estimate of about 32,000.
- Metal density is not checked: the block is delivered without fill, and the chip's fill
  and density check cover it.
- Hold is thin: +0.035 ns at the worst endpoint, in shift mode (see above), which the
  flow does not time.
- `design.json` gives `clk` a period of 7.142 ns, the grade the layout is built for, and
  a target of 8.695 ns, the 115 MHz grade's period, which the sign-off command's `sdc`
  check compares with that grade's constraints. Both grades' periods are in their
  limits.
- The sign-off `rtl` check proves the next states of 7,430 of the 7,844 registers and
  rests the other 414 on random simulation (64 runs of 20,000 cycles, no difference; run
  16).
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
- Hand-made mutants that the bench did not catch, beyond the sign-off draw, are listed as
  weaknesses and not proven equivalent: seven restart clears in the splat and blur
  (`load`, `queue_used`, `flush_bin`, `draining`, `step_valid`, `final_pending`,
  `fifo_used`), whose effects fall on a cut frame's grid that is thrown away; the blur's
  `frame_done` without its queue condition; the splat's in-frame test without its
  `HEIGHT` term; and the slice's end-of-frame condition dropped. The bench is locked in
  this release, so none gets a new test until it is unlocked.
- Four mutants of the sign-off draw survive (the bars pass), each tried by a test of its
  own and judged equivalent or unobservable by reasoning and simulation, not by proof:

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
| `scripts/` | pin order, don't-use list, cell audit, floorplan check, SRAM clock offset, path classes, scan and reset simulations, IR feed points, cells by unit and by structure, hand-off checks |
| `tools/` | everything tied to the team's synthesis, layout, simulation and equivalence tools, with their notes (*Tools*) |
| `signoff/` | sign-off configuration of each grade, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tests/cases/` | bad inputs that each of the project's own checks must refuse |

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in the tools notes
(*Tools*, in `tools/`), and the `signoff` command, which is the project's sign-off. Results
go to `build/`.

    make              # synthesis at 7.142 ns, the layout and the views
    make signoff      # clean rebuild, every project check on the final layout, then the
                      # sign-off command at 140 MHz and at 115 MHz, and the hand-off folder
    bash .ci/run      # the test command: sign-off's function checks, the flow through
                      # placement with the project's checks, and sign-off's early checks
                      # at both grades

    make handoff      # the hand-off views of the last run, with chain order and manifest
    make synth-bins   # synthesis at each bin count from 12 to 16, with the cell counts
    make synth-units  # synthesis with the units kept as modules, and the cells by unit
    make structure-breakdown   # cells, registers and area by main structure
    make path-classes # worst setup path of each path class (PATH_STAGE=3_place or 7_final)

The hand-off views (LEF, Liberty for three corners, netlist, SPEF, SDC of both grades in
both modes, GDS, the pin-order and don't-use scripts and the scan chain order) are
gathered into `build/handoff` and described in the integration notes, Hand-off views;
`make handoff-check` reads them back in the router and in static timing.

CI (`bash .ci/run`) passed in 8 minutes (468 s) on a fresh clone of commit 514f01f, the
release 2.0 commit, with an empty home folder ("3 passed, 0 failed"): the function checks with mutants
and coverage, the flow through placement with the project's checks (path classes at
placement among them), equivalence, and the early checks at both grades. The block is one
flat level, so sign-off's timing of the whole layout is already flat and no separate
flat-timing script is needed.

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

A release is rebuilt and signed off from a clean checkout of its own commit, beside this
one so that the sign-off command finds the same locked files:

    git worktree add ../etretat-hdr-1.0 17eb036    # or 8a23e41 for release 1.1
    cd ../etretat-hdr-1.0 && make signoff SIGNOFF_ARGS=--release

Such a rebuild fails the `lock` check, since the locked bench, model and limits changed
with release 2.0 and `--release` allows nothing open. Beside run 16, `signoff lock` ran in clean
checkouts of both commits: at 17eb036 it found `signoff/etretat_hdr.limits.toml`,
`signoff/etretat_hdr_140.limits.toml`, `tb/etretat_hdr_tb.sv` and `tb/hdr_model_pkg.sv`
changed or missing, and at 8a23e41 the last three. The other checks were not run again at
those commits in release 2.0; they passed in runs 7 and 11. The ECO stages of release 1.1
stay in the history at its commit.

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
