# Etretat-HDR

Etretat-HDR is the HDR merge and bilateral-grid tone compressor of a camera SoC. It
takes three aligned 12-bit raw Bayer brackets a clock, linearizes each through its own
table, merges them into 16-bit log2 radiance, builds a 16-bin bilateral grid of
128 x 128-pixel cells from each frame, and compresses the next frame's range against it
before exp2 and an output curve give a 16-bit stream. It is one flat block on IHP
SG13G2, built from the yield-approved cell list, with nine SRAM macros and an AXI4-Lite
register port, and runs at 115 MHz at the slow corner.

![Layout of the block](doc/layout.png)

## Targets and results

Figures are from the sign-off run of commit d102aca (`make signoff` from a clean
build), unless the row names another run.

| Target | Limit | Result |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV | 115 MHz (8.695 ns), setup uncertainty 0.26 ns | setup slack +1.298 ns |
| Hold, slow and fast corners | uncertainty 0.05 ns, no negative slack | +0.008 ns worst (shift mode, fast); +0.080 ns functional |
| AXI4-Lite clock | 57.5 MHz, synchronous, derived from the core clock | generated clock behind the `clk_axi_en` gate, met in every corner |
| Scan shift clock | 25 MHz from a pad | setup +15.99 ns, 8 chains of 1114 to 1115 registers |
| Port budgets | brackets 3.5 ns in, output stream 3.9 ns out, AXI 8.7 ns each way | `sdc` and `slack` pass; port skew 0.093 ns |
| Modes | functional and scan shift, full scan, clock gating | both timed; 8,916 scan registers, 41 clock gates |
| Latency | at most 28 cycles | 24 cycles in every bench run |
| Throughput | one pixel per clock | 100% in every run |
| Outline | 3:2 at 52% starting utilization | die 2396.16 x 1597.36 um, start 52.0%, final 55.3% |
| Layers | Metal1 to TopMetal1; grid on Metal5 and TopMetal1 | no shape on TopMetal2 |
| Static IR drop | 2% per rail | 0.14% (from TopMetal2 landings every 150 um) |
| Approved-list audit | no instance off the list at any stage | 0 in every netlist and DEF |
| SRAM clock lead | 0.8 to 1.0 ns at the slow corner | 0.878 to 0.969 ns |
| DRC, LVS, antennas | clean | 0 markers (density not checked), LVS passes, 0 antenna violations |
| Size | about 32,000 cells, nine SRAMs | 39,435 cells after synthesis (38,217 without buffers), 50,269 placed |
| Power | reported | 54.8 mW on the workload at typical |
| Bench, coverage, mutants | sign-off bars | 12 runs pass on RTL and netlists; 99.8% lines, 99.3% branches; 28 of 30 and 18 of 20 mutants caught |

## Status

The block is signed off: `make signoff` from a clean build at commit d102aca gave
SIGNOFF PASS (29 checks passed, the rest not applicable), and every project check
passed in the same run (approved-list audit, equivalence, reset and scan simulations,
floorplan and SRAM clock checks). The run is recorded in `runs/run04_luminance_slice.rst`,
with the command's verdict lines in `runs/run04_signoff.txt`.

Open or weak points:

- The locked planned size (64,000 cells) is twice the requirements' "about 32,000";
  it stands in `signoff/pending`. The design itself has 39,435 cells after synthesis,
  more than planned because the grid path needs 4,777 registers.
- Hold margin in shift mode at the fast corner is 8 ps.
- The equivalence jobs treat unknowns of the RTL as free, because its reference reports
  an unknown constant and index that have not been traced.
- Metal density was not checked; the sign-off command leaves it out unless asked.
- Four mutants survive (the bars pass). Two are judged equivalent and two unobservable
  under the interface, by reasoning rather than proof. One of the latter (the slice's
  end-of-frame condition inverted, `rtl/hdr_slice.sv` line 276) was caught by a long
  last line in the `grid_timing` run until pixels past `WIDTH` became undefined: the
  blur can finish a frame's grid only after the frame's last segment, and the only
  pixels that reach the slice after that lie past `WIDTH` or after the complete frame,
  whose outputs the interface leaves undefined.
- The RTL is written for 16 intensity bins.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `etretat_hdr.sv` is the top |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | timing constraints by mode (`func`, `scan_shift`) |
| `flow/` | layout stages in Tcl, from floorplan to GDS and views, and their settings |
| `scripts/` | pin order, don't-use list, cell audit, floorplan check, SRAM clock offset, scan and reset simulations, IR feed points |
| `tools/` | everything tied to the team's synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tests/cases/` | bad inputs that each of the project's own checks must refuse |

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools named in
`tools/README.rst`, and the `signoff` command, which is the project's sign-off. Results
go to `build/`.

    make              # synthesis through GDS and the hand-off views
    make signoff      # clean rebuild, the project's own checks, then the sign-off command
    bash .ci/run      # the test command: sign-off's function checks, the flow through
                      # placement with the project's checks, and sign-off's early checks

The hand-off views (LEF, Liberty for three corners, netlist, SPEF, SDC and GDS) are
described in `doc/integration.rst`.

CI (`bash .ci/run`) took about 10 minutes on a fresh clone. The block is one flat level,
so sign-off's timing of the whole layout is already flat and no separate flat-timing
script is needed.

## RTL freeze

The RTL was frozen together with the outline at commit 06dab6f, once trial synthesis had
given the area (16 intensity bins: 823,337 um2 of cells against the planned 0.80 mm2, so
the bins stayed at 16). Later RTL changes, each for a reason from a report or a review:

| Commit | Change | Reason |
|---|---|---|
| 5ccf859 | blur grid-word lanes written with constant indices | the mutant check's simulator misread the netlist's variable part-select (a tool fault) |
| d102aca | slice at the 2x2 log luminance instead of the pixel's radiance | second review case S1 in `doc/design_review.rst` |
