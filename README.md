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

The picture is the release 2.0 layout, made from run 13 (commit f5150cd) and made again
byte for byte from the release run at commit 885e60c.

## Targets and results

Figures are from run 13, `make signoff SIGNOFF_ARGS=--record` from a clean build at
commit f5150cd, which signed off the layout at 140 MHz, and from run 14, the 115 MHz
grade's sign-off of the same layout with its workload at its own period
(`runs/run13_signoff.rst`).

| Target | Limit | 140 MHz grade | 115 MHz grade |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV | 7.142 ns and 8.695 ns, setup uncertainty 0.26 ns | setup slack +0.446 ns | +2.000 ns |
| Hold, slow and fast corners | uncertainty 0.05 ns, no negative slack | +0.035 ns worst (shift mode, fast); +0.072 ns functional, fast | same layout, same figures |
| AXI4-Lite clock | `clk` / 2, synchronous | 14.284 ns, met at every corner | 17.39 ns, met at every corner |
| Scan shift clock | 25 MHz from a pad | 8 chains of 980 or 981 registers | same |
| Port budgets | brackets 3.5 ns in, output stream 3.9 ns out, AXI 8.7 ns each way | `sdc` and `slack` pass | `sdc` and `slack` pass |
| Modes | functional and scan shift, full scan, clock gating | both timed at slow, typical and fast; 7,844 scan registers | same |
| Latency | at most 28 cycles | 24 cycles in every bench run | same RTL |
| Throughput | one pixel per clock | 100% in every run | same RTL |
| Outline | 3:2 at 52% starting utilization, frozen; die area 3,726,000 to 3,728,100 um2 | die 2364.48 x 1576.26 um (3,727,035 um2), start 51.6%, final 54.6% | same layout |
| Layers | Metal1 to TopMetal1; grid on Metal5 and TopMetal1 | no shape on TopMetal2 | same layout |
| Static IR drop | 2% per rail | 0.166% VDD, 0.083% VSS | 0.137% VDD, 0.068% VSS |
| Approved-list audit | no instance off the list at any stage | 0 in every netlist and DEF | same layout |
| SRAM clock lead | at least 0.85 ns, at most 1.0 ns, slow corner | 0.891 to 0.964 ns (`sram-clock-offset`) | same layout |
| DRC, LVS, antennas | clean | 0 markers (density not checked), LVS passes, 0 antenna violations | same layout |
| Size | 38,000 cells planned (corrected from the requirements' estimate of about 32,000), nine SRAMs | 38,164 cells after synthesis at 7.142 ns | same netlist |
| Power | reported | 66.9 mW on the workload at typical, 140 MHz | 55.0 mW at 115 MHz |
| Bench, coverage, mutants | sign-off bars | 12 runs pass; 100% lines, 99.8% branches; 28 of 30 and 18 of 20 mutants caught | same RTL |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS of the signed-off run | `make handoff`; `make handoff-check` (42 checks pass) | same views, the SDC at 8.695 ns |

The size is set by the number of intensity bins, which the requirements allow from 12
to 16. Synthesis at each value gave 37,655 to 39,847 cells at 8.695 ns
(`runs/run05_bin_survey.rst`), so the block uses 12 bins, and the planned size was
corrected to 38,000 cells. Synthesis at the 140 MHz period adds 247 cells and 4,300 um2,
so release 2.0 is 0.4% over the corrected plan and 19% over the estimate. The
specification's Size section gives the cells by unit.

## Status

Release 2.0 is closed at both grades: commit 885e60c, **SIGNOFF PASS** with `--release`
for `signoff/etretat_hdr_140.toml` and for `signoff/etretat_hdr.toml` (run 15). `make
signoff SIGNOFF_ARGS=--release` in a clean checkout of that commit rebuilt the layout,
passed every project check on it and 30 checks of the sign-off command at each grade,
`lock`, `goals` and `record` among them (`runs/run15_release.rst`). Its figures equal
those of runs 13 and 14, which the table gives. Nothing is open against the limits, and
`signoff/pending` is empty.

Open points and weaknesses of release 2.0:

- The block has 38,164 cells, 0.4% over the corrected plan of 38,000 and 19% over the
  requirements' estimate of about 32,000.
- Metal density is not checked: the block is delivered without fill, and the chip's fill
  and density check cover it.
- Hold at the fast corner is +0.035 ns at the worst endpoint.
- The sign-off `rtl` check rests 414 of 25,624 compare points on random simulation
  rather than proof.
- A word of LIN0 to LIN2 or OCURVE that was never written holds an unknown value, and a
  pixel that reads it can leave unknown; the interface states the condition.
- The broken-blanking window (x < 16) rests on reasoning and on sampled gap patterns
  (worst spoiled pixel x = 5 at 16 bins), not on proof.
- Power comes from a run without cell delays, so glitch power is left out. The 115 MHz
  figure is the same workload at the longer period.
- Tests that share a bench run start from a clean bench and model state but not from
  clean SRAMs; no test reads a word that it has not written.
- Hand-made mutants that the bench did not catch, beyond the sign-off draw, are listed as
  weaknesses and not proven equivalent: seven restart clears in the splat and blur
  (`load`, `queue_used`, `flush_bin`, `draining`, `step_valid`, `final_pending`,
  `fifo_used`), whose effects fall on a cut frame's grid that is thrown away; the blur's
  `frame_done` without its queue condition; the splat's in-frame test without its
  `HEIGHT` term; and the slice's end-of-frame condition dropped.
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
| `scripts/` | pin order, don't-use list, cell audit, floorplan check, SRAM clock offset, scan and reset simulations, IR feed points, cells by unit |
| `tools/` | everything tied to the team's synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration of each grade, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tests/cases/` | bad inputs that each of the project's own checks must refuse |

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in
`tools/README.rst`, and the `signoff` command, which is the project's sign-off. Results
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

The hand-off views (LEF, Liberty for three corners, netlist, SPEF, SDC for both modes,
GDS, the pin-order and don't-use scripts and the scan chain order) are gathered into
`build/handoff` and described in `doc/integration.rst`; `make handoff-check` reads them
back in the router and in static timing.

CI (`bash .ci/run`) passed in 10 minutes on a fresh clone of commit 885e60c, the release
2.0 commit, with an empty home folder ("3 passed, 0 failed"): the function checks, the
flow through placement with the project's checks, and the early checks at both grades. The block is one flat level, so sign-off's timing of the whole layout is already
flat and no separate flat-timing script is needed.

## RTL freeze

The RTL was frozen with the outline at commit 06dab6f at 16 intensity bins, and again at
commit 29760ab with 12 bins after the size survey; the outline was derived from that
synthesis (`doc/specification.rst`, Floorplan). RTL changes since the first freeze, each
for a reason from a report or a review:

| Commit | Change | Reason |
|---|---|---|
| 5ccf859 | blur grid-word lanes written with constant indices | the mutant check's simulator misread the netlist's variable part-select (a tool fault) |
| d102aca | slice at the 2x2 log luminance instead of the pixel's radiance | second review case S1 in `doc/design_review.rst` |
| 29760ab | bin count a parameter from 12 to 16, set to 12; unknown index and constants removed | the size requirement; the equivalence reference's unknowns |
| 5723947 | release 1.1's zero tags of `hdr_frame_timing` folded into `rtl/` | release 1.1 made every output pixel defined, as an ECO patch; release 2.0 builds it from the RTL |

The 140 MHz grade needed no RTL change: run 12 met 7.142 ns with the release 1.1 RTL.

## Releases

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 17eb036 | 115 MHz, 12 bins | SIGNOFF PASS with `--release` (run 7) |
| 1.1 | 8a23e41 | ECO on the 1.0 layout: every output pixel defined | SIGNOFF PASS with `--release` (run 11) |
| 2.0 | 885e60c | one layout at 140 MHz and 115 MHz, built from the 1.1 RTL | SIGNOFF PASS with `--release` at both grades (run 15) |

Releases 1.0 and 1.1 are rebuilt from their commits with that commit's own `make
signoff`. Such a rebuild passes every check but `lock`, since the locked bench, model and
limits changed with release 2.0: at 17eb036 `signoff lock` finds
`signoff/etretat_hdr.limits.toml`, `signoff/etretat_hdr_140.limits.toml`,
`tb/etretat_hdr_tb.sv` and `tb/hdr_model_pkg.sv` changed or missing, and at 8a23e41 the
last three. The ECO stages of release 1.1 stay in the history at its commit.
