Run 27: power breakdown of release 2.2
======================================

Release 3.0 must draw at most 61.5 mW at 140 MHz and 50.5 mW at 115 MHz on the workload, against
68.3 mW and 56.1 mW for release 2.2. This run takes the release 2.2 layout of run 26 (commit
6c35ae1, final DEF 672e6b71) apart before any RTL change. It read the sign-off power check's
``power/instances.tsv`` of run 26 at both grades, summed by ``scripts/power_breakdown.py`` with the
final netlist, and ran the power check alone (``--only power``) three more times at 140 MHz with a
window set by ``power.from_ns`` and ``power.to_ns``. The windows were placed from a simulation of the
workload at 7.142 ns that printed the times of ``in_sof`` and of every 32nd line end.

Groups
------

.. list-table:: Power check groups, release 2.2, typical corner (mW)
   :header-rows: 1

   * - Group
     - 140 MHz
     - 115 MHz
   * - Clock (tree and clock pins' nets)
     - 13.48
     - 11.07
   * - Sequential
     - 26.88
     - 22.08
   * - Combinational
     - 11.19
     - 9.20
   * - Macro (nine SRAMs)
     - 16.72
     - 13.73
   * - Leakage
     - 0.07
     - 0.07
   * - Total
     - 68.28
     - 56.09

Registers by class
------------------

A register is *gated* when its clock pin traces back through tree buffers to a clock gate, *enable*
when it has no gate but synthesis built it with a hold multiplexer, and *every edge* otherwise.
The 142 registers on the AXI clock sit behind the divider's gate, which runs every other cycle.

.. list-table:: Registers at 140 MHz, run 26
   :header-rows: 1

   * - Class
     - Registers
     - mW
   * - Gated (34 gates)
     - 4,022
     - 0.83
   * - Every edge, core clock
     - 2,697
     - 18.87
   * - Enable without a gate, core clock
     - 983
     - 5.82
   * - AXI clock (enable 137, every edge 5)
     - 142
     - 0.43
   * - Spare flip-flops
     - 154
     - 0.94

An ungated register whose data never moves costs 6.0 uW at 140 MHz (the spare flip-flops, whose
inputs are tied, read 6.02 to 6.05 uW) and 8 to 9 uW when its data moves. The starting figure of
2.8 uW for a clock pin is therefore about half the measured one. Most of the ungated registers are
in the slice (770 every edge), the blur (472 every edge and 579 on an enable), the frame timing
(371 and 236), the merge (314), the compress (151) and the read registers of the nine memory
wrappers (384).

Clock tree
----------

.. list-table:: Clock tree at 140 MHz, run 26
   :header-rows: 1

   * - Branch
     - Buffers
     - mW
   * - From the root to the registers and gates
     - 1,113
     - 12.87
   * - Behind the 34 gates
     - 1,537
     - 0.52

The root tree's last two levels hold 850 buffers and 8.1 mW. They drive the ungated registers,
so each ungated register carries about 2.1 uW of tree besides its own clock pin.

By unit
-------

Combinational cells are counted with the nearest register or memory that they feed.

.. list-table:: Power by unit at 140 MHz, run 26 (mW)
   :header-rows: 1

   * - Unit
     - mW
   * - Clock tree
     - 13.39
   * - Blur
     - 8.10
   * - Slice
     - 8.08
   * - Merge
     - 6.47
   * - Line buffer memory
     - 3.89
   * - Frame timing
     - 3.83
   * - Output curve and three linearization memories
     - 12.30
   * - Compress
     - 2.86
   * - Splat
     - 2.77
   * - Band memory
     - 1.82
   * - Linearize (three)
     - 1.20
   * - Spares
     - 0.94
   * - Three grid memories
     - 1.61
   * - Table port, register file, AXI slave
     - 0.74
   * - Other (layout buffers, ties, decaps, resets, clock divider)
     - 0.29

Blanking
--------

The workload has 128,216 cycles, of which 98,304 (76.7%) carry a pixel: three frames of 128 lines
of 256 pixels, each line followed by 32 cycles of horizontal blanking, with vertical blanking
between the frames and the table load before the first.

.. list-table:: Power in windows of the workload at 140 MHz (mW)
   :header-rows: 1

   * - Window
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - Table load and set-up, 5 to 100 us
     - 38.48
     - 13.18
     - 23.56
     - 0.91
     - 0.83
   * - Vertical blanking, 367.5 to 374.7 us
     - 58.13
     - 13.27
     - 29.01
     - 14.52
     - 1.34
   * - Lines 289 to 352 of frame 3, 710.7 to 842.4 us
     - 74.71
     - 13.53
     - 28.63
     - 13.30
     - 19.25

In vertical blanking the memories rest, but the datapath burns as much as in a frame: the random
codes that the bench drives on ``in_raw`` in blanking pass stage 1 and ripple through the
linearization and the merge. Against the table load, where nothing moves, blanking adds 5.4 mW of
sequential and 13.6 mW of combinational power. Blanking inside and between frames is about 12% of
the workload's cycles, so this term is worth about 2.3 mW. The table-load window shows the floor
that clocking alone costs: 36.7 mW of clock and sequential power with no data moving.

Estimates for release 3.0
-------------------------

.. list-table:: Estimated savings at 140 MHz, from this breakdown
   :header-rows: 1

   * - Change
     - Basis
     - Estimate (mW)
   * - Blur datapath gated outside the band's last line
     - 1,051 ungated blur registers, 6.6 mW, open about one line in sixteen
     - 3 to 5
   * - Stage 2 held on the registered input valid
     - the blanking term above
     - 2 to 2.5
   * - Pixel data registers gated on their stage's valid bit
     - about 1,700 registers idle in 23% of cycles, 8 uW each with tree
     - 1.5 to 2
   * - Memory read registers loaded only on a read
     - 384 registers, 2.2 mW with tree, the grid and band reads rare
     - 1 to 1.5
   * - ``A_REN`` only on a read
     - 0.30 to 0.35 pJ per macro per idle cycle
     - 0.26
   * - Other banks on an enable behind a gate
     - frame timing 236, splat 104, table port 43, slice 21, AXI clock 137 registers
     - 1.5 to 2.2
   * - Spare flip-flops behind a closed spare gate
     - 154 spares at 6 uW plus tree
     - 0.9 to 1.1

Together about 10 to 14 mW against the 6.8 mW needed at 140 MHz. The memories' 16.7 mW is nearly
all reads that the function needs.

Not run
-------

The windows were measured at 140 MHz only. The 115 MHz figures above are run 26's whole-workload
report.
