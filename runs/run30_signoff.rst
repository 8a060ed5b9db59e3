Run 30: whole sign-off of release 3.0
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of 66dba06 beside the main
one, with its build folder empty. It built the layout from synthesis to GDS and the
views, passed every project check (own-check status 0), ran the sign-off command at
140 MHz and then at 115 MHz on that one layout, gathered the hand-off folder and wrote the
power report against release 2.2. It took 107 minutes, 2,261 s of them in the
DRC deck at 140 MHz and 2,190 s at 115 MHz. Its final DEF has the digest
80e09f907a4f0ca811616811f1660d68, the same as a build of the same sources in the main
checkout, and is the base of any later metal-only change (``eco/release_3_0_final_def.md5``).
Short excerpts of its output are in ``runs/run30_signoff.txt``.

Verdicts
--------

- ``signoff/etretat_hdr_140.toml``: SIGNOFF PASS, 29 checks passed, power goal included;
  not applicable: frozen, rebuilt, levels, faults, record (the record wrote 15 figures to
  ``runs/signoff.csv``).
- ``signoff/etretat_hdr.toml``: SIGNOFF PASS, 29 checks passed, power goal included; the same checks not applicable.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 at 140 MHz (run 25)
     - Run 30 at 140 MHz
     - Release 2.2 at 115 MHz (run 25)
     - Run 30 at 115 MHz
   * - Power on the workload (goal at most 61.5 and 50.5 mW)
     - 68.28 mW
     - 43.76 mW
     - 56.09 mW
     - 35.95 mW
   * - Setup, slow corner
     - +0.369 ns
     - +0.289 ns
     - +1.922 ns
     - +1.842 ns
   * - Hold, fast corner, both modes (goal at least +0.05 ns)
     - +0.085 ns
     - +0.069 ns
     - +0.085 ns
     - +0.069 ns
   * - IR drop
     - 0.140%
     - 0.190%
     - 0.115%
     - 0.156%
   * - Clock skew
     - 
     - 0.184 ns
     - 
     - 
   * - Synthesis cells, registers
     - 38,155, 7,846
     - 37,877, 7,865
     - same
     - same
   * - Placed cell area (no fill, no decaps)
     - 1,010,532 um2
     - 1,019,568 um2
     - same
     - same
   * - Coverage
     - 100% lines, 99.8% branches
     - 100% lines, 99.6% branches
     - same RTL
     - same RTL
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 16 of 20
     - same RTL
     - same RTL
   * - SRAM clock lead
     - 0.882 to 0.950 ns
     - 0.867 to 0.954 ns
     - same layout
     - same layout
   * - DRC, LVS, antennas
     - 0, pass, 0
     - 0 markers (density not checked), pass, 0
     - same layout
     - same layout

The seven surviving mutants and their reasons are in the README. The bench is locked for
this release, so none of them got a new test.

Power
-----

``make power-report`` compared each grade's power check with release 2.2's sums
(``runs/power_release22_*.json``). At 140 MHz the registers clocked on every edge fell
from 2,697 to 410 (18.87 to 2.62 mW) and those with a hold multiplexer from 983 to 53
(5.82 to 0.31 mW); the 7,400 registers behind gates draw 9.98 mW. The root tree fell from
1,113 buffers and 12.87 mW to 358 buffers and 5.46 mW, the branches behind gates rose from
0.52 to 4.88 mW, and the memories fell from 16.72 to 11.21 mW. The blur fell from 8.10 to
1.40 mW.

Clock tree
----------

``make clock-tree-report`` ran afterwards on the same layout (the main checkout's build,
whose final DEF has run 30's digest) with run 30's power check at 140 MHz, against the
release 2.2 layout of run 26 and its power check. Insertion delays are at the slow corner
with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 26)
     - Release 3.0 (run 30)
   * - Register tree buffers (buf_4, buf_8, buf_16)
     - 2,553 (2,017, 497, 39)
     - 2,957 (2,257, 648, 52)
   * - SRAM trunk cells
     - 97
     - 99
   * - Leaf nets, of them mixing branches
     - 2,065, 0
     - 2,393, 0
   * - Registers on the root branch, mean and largest insertion
     - 3,830, 2.553 and 2.674 ns
     - 463, 2.529 and 2.634 ns
   * - Branches (root and gates), mean insertion
     - 35, 2.553 to 2.691 ns
     - 104, 2.518 to 2.663 ns
   * - Register tree power at 140 MHz
     - 11.98 mW
     - 8.90 mW
   * - SRAM trunk power
     - 1.41 mW
     - 1.43 mW
   * - Clock gates' own power, design and spare
     - 0.09 mW
     - 0.37 and 0.16 mW

The tree has more buffers than release 2.2's, since each gate's registers form leaf
clusters of their own, but most of them sit behind gates that are closed most of the time.
The report's reference files come from run 26's build folder, which a clean checkout does
not have, so ``make clock-tree-report`` needs the reference named on its command line.

Not run
-------

Metal density (the sign-off deck leaves it out, and the chip's fill covers it). The
``--release`` run of the candidate commit is run 31.
