Run 28: first release 3.0 layout
================================

The gated RTL of commit 44054a5 (release 2.2 merged, 103 clock gates, spare flops behind
spare gates) was laid out by ``make finish`` at 8 threads in about two minutes. The sign-off
command then ran on it at 140 MHz with ``--only function,logic,timing,layout`` (25 checks,
24 minutes, all passed; decks, lock, goals and record not run), and its power check alone
at 115 MHz.

Power
-----

.. list-table:: Power check, typical corner, workload (mW)
   :header-rows: 1

   * - Group
     - Release 2.2, run 26, 140 MHz
     - Run 28, 140 MHz
     - Release 2.2, run 26, 115 MHz
     - Run 28, 115 MHz
   * - Clock
     - 13.48
     - 10.14
     - 11.07
     - 8.33
   * - Sequential
     - 26.88
     - 12.89
     - 22.08
     - 10.59
   * - Combinational
     - 11.19
     - 8.81
     - 9.20
     - 7.24
   * - Macro
     - 16.72
     - 11.20
     - 13.73
     - 9.20
   * - Leakage
     - 0.07
     - 0.07
     - 0.07
     - 0.07
   * - Total
     - 68.28
     - 43.03
     - 56.09
     - 35.36

Against the estimates of run 27 (10 to 14 mW at 140 MHz), the change saved 25.2 mW. The
estimates had taken most gated registers as open about as often as their old load
condition, and had left the tree's share and the memories' idle reads low:

- The registers on the free clock fell from 3,822 to 465, and their power from 25.1 to
  2.9 mW. The 7,400 registers behind gates draw 9.95 mW, most of it the pixel stages,
  which are open in 76.7% of cycles.
- The root tree fell from 1,258 buffers and 14.2 mW (a fresh layout of the merged RTL
  before gating, power check only: 69.67 mW in all) to 356 buffers and 5.4 mW; the
  branches behind gates hold 2,525 buffers and 4.2 mW.
- The memories fell by 5.5 mW. With ``A_REN`` low in idle cycles the grid, band and line
  buffer macros draw their idle figure, which the estimate of 0.26 mW had left out for
  the rarely read macros.
- The blur fell from 8.1 to 1.4 mW, its datapath gate being open in 0.46% of cycles.

Other figures
-------------

.. list-table:: Run 28 at 140 MHz
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 37,830 cells, 7,865 registers, 103 design clock gates, 7,402 registers behind them
   * - Setup, slow corner
     - +0.338 ns
   * - Hold, fast corner
     - +0.102 ns functional, +0.102 ns shift
   * - Skew, latency
     - 0.206 ns, 2.86 ns
   * - IR drop
     - 0.143%
   * - Utilization (placed cells over core, final)
     - 56.0%
   * - Coverage
     - 100% lines, 99.6% branches
   * - Mutants
     - 90% overall, 80% control (bars passed)

Surviving mutants of this draw, listed by the sign-off command: the read strobe of
``u_grid0`` with ``write`` stuck at 0, ``side_s8.y < cfg_s8.height`` with a height bit stuck
at 1 in the splat, ``cfg_s8`` and the blur's slot and grid contexts never reset, the last
lane select of the blur stuck at 1, and the slice's frame-over term inverted.

Not run
-------

DRC, LVS, lock, goals and record. The outside review of the gating (design review, rows
G1 to G4) read this commit and found the reset fault that commit c51055b fixes, so run 28
is not the released layout.
