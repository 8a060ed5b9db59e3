Run 21: whole sign-off of release 2.1
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 8acff4a with an
empty ``build/``, at 8 threads. The commit holds the release 2.1 flow (spare groups, hold
repaired in shift mode, decaps before detailed routing), its checks and bad inputs, the
design review rows T1 to T6 and R1 to R7, and the bench with its new restart test. The run
rebuilt the layout at 7.142 ns, ran every project check on it (status 0), then the sign-off
command at 140 MHz and at 115 MHz on that one layout, each with ``--record``, and gathered
the hand-off folder. ``runs/signoff.csv`` is this run's record of both grades.

.. code-block:: text

   SIGNOFF PASS etretat_hdr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS etretat_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   handoff-check: PASS, 48 checks

The check lines of both grades are in the run's verdict excerpt beside this record. Run
20, the same command at 142be34 with the bench before its new test, gave the same layout
byte for byte and SIGNOFF PASS at 140 MHz, and was stopped in its 115 MHz sign-off so that
this run could take the new test. The whole run took 87 minutes.

Release 2.0 against release 2.1
-------------------------------

Release 2.0 is run 16, release 2.1 this run; both are whole sign-offs of the same RTL and
synthesis. Figures are at 140 MHz unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run 16)
     - 2.1 (run 21)
   * - cells after synthesis
     - 38,164
     - 38,164
   * - placed cells, spares apart
     - 47,531
     - 47,951, and 1,848 spare cells
   * - start utilization
     - 51.6%
     - 52.4% with the spares (51.6% without)
   * - final utilization
     - 54.6%
     - 55.5%
   * - setup, slow
     - +0.446 ns (140 MHz), +2.000 ns (115 MHz)
     - +0.369 ns (140 MHz), +1.922 ns (115 MHz)
   * - hold, functional (slow, typical, fast)
     - +0.258, +0.148, +0.072 ns
     - +0.275, +0.158, +0.085 ns
   * - hold, scan shift (slow, typical, fast)
     - +0.204, +0.083, +0.035 ns
     - +0.267, +0.154, +0.085 ns
   * - power on the workload, typical
     - 66.9 mW (140 MHz), 55.0 mW (115 MHz)
     - 68.3 mW (140 MHz), 56.1 mW (115 MHz)
   * - static IR drop, VDD and VSS
     - 0.166%, 0.083%
     - 0.140%, 0.085%
   * - signal wire length
     - 2,912,589 um
     - 2,970,542 um
   * - router violations
     - 0
     - 0
   * - decaps
     - none
     - 74,411 (878,520 um2)
   * - flow, floorplan to GDS
     - 65 s
     - 58 s
   * - DRC deck, 140 and 115 MHz
     - 2,005 and 2,020 s
     - 2,344 and 2,241 s
   * - whole run
     - 73 minutes
     - 87 minutes

The setup slack at 140 MHz fell by 77 ps, on the same class (a 512x64 read into its
register, now ``u_grid0`` ``A_DOUT[3]``), with the spare groups and decaps in the rows and
the extra hold buffers. Power rose by 1.4 mW: 1.0 mW in the registers, which now include 154
spare flops clocked every cycle, 0.3 mW in the clock tree and 0.05 mW of leakage, most of
it the decaps'. The DRC deck's time follows the area of placed cells, which the decaps
add to.

Closure by class
----------------

From the sign-off command's report of each grade; the figure is the worst item of its
class.

.. list-table::
   :header-rows: 1

   * - Class
     - 140 MHz
     - 115 MHz
     - Worst point
   * - setup, functional, slow
     - +0.369 ns
     - +1.922 ns
     - ``u_grid0`` ``A_DOUT[3]`` to ``read_data[3]``
   * - setup, functional, typical and fast
     - +1.838 and +2.372 ns
     - larger (longer period)
     - ``in_sof`` to ``u_frame_timing.next_y[3]``
   * - output setup, functional, slow
     - +1.528 ns
     - +3.081 ns
     - ``u_splat.linebuf_write_data[22]`` to ``scan_out[5]``
   * - hold, functional (slow, typical, fast)
     - +0.275, +0.158, +0.085 ns
     - same layout, same figures
     - ``u_slice.grid_s11[16]`` to the scan data pin of
       ``u_slice.g_slot[1].g_word[0].entries[46]`` (fast)
   * - hold, scan shift (slow, typical, fast)
     - +0.267, +0.154, +0.085 ns
     - same
     - the same scan step (fast)
   * - recovery and removal, both modes
     - at least +0.218 ns
     - same
     - ``rst_axi_n`` to ``u_axi_slave.access_write_data[9]`` (removal, shift, fast)
   * - setup, scan shift, slow
     - +17.244 ns
     - same
     - ``rst_n`` to ``u_regs.access_read_data[8]``
   * - slew, every corner and mode
     - 0 pins over; worst 0.369 of 0.595 ns
     - same
     - ``u_band`` ``A_DIN[20]``, slow
   * - capacitance
     - 0 pins over; worst 38.3 of 64 fF
     - same
     - ``u_lin2`` ``A_DOUT[18]``, slow
   * - fanout
     - 0 pins over; worst 8 of 8
     - same
     - one logic cell
   * - clock slew and port skew
     - 51 of 150 ps; skew at most 0.104 ns
     - same
     - ``scan_clk`` port registers, slow
   * - SRAM clock lead (``make sram-clock-offset``)
     - 0.882 to 0.950 ns, window 0.85 to 1.0 ns
     - same layout
     - ``u_grid0`` lowest
   * - IR drop, static
     - 0.140% VDD, 0.085% VSS
     - 0.115% VDD, 0.070% VSS
     - at the SRAM clock trunk buffer and a ``u_lin2`` clock repeater
   * - DRC
     - 0 markers, 862 deck rules
     - same layout
     -
   * - LVS
     - 216,550 instances, 50,377 nets and 199 ports compared, 0 faults
     - same layout
     -
   * - antennas
     - 0 nets over
     - same layout
     -

The worst hold is now a scan step inside the slice, which both modes time, and the AXI
inputs that bound release 2.0 keep +0.098 ns in shift mode (``make path-classes``).

Spares, decaps and both modes' hold
-----------------------------------

The floorplan check counted 77 groups of 24 cells (70 in the lattice, 9 of them beside a
macro, and 7 beside the units), 1,848 cells of 27,523 um2, every placed cell within 237 um
of a spare of each type, every spare input on a tie of at most 8 loads, 150 spare flops on
the ``clk`` tree and 4 on ``clk_axi``. The decap check found 74,411 decaps, 23,550 of the
31,540 row pieces holding decaps and each keeping a free run of five sites; the final
layout keeps every decap in its place, and the 6 cells that the routed stages added all
went into reserve runs, so no decap was removed. ``make hold-modes`` found no loss of
functional setup or of a port budget at any of the three stages (specification, Hold in
both modes).

.. code-block:: text

   pass start utilization 52.4% (cells 872901 um2, spares 27523 um2 or 0.78%, macros 948466 um2), target 52.0%
   pass reach of spare antennanp: farthest cell 236.6 um away (_38729_), bound 300 um
   pass reserve: 23550 of 31540 row pieces of 41 sites hold decaps, 23550 keep a free run of 5 sites or more (shortest 5)
   pass decaps 74411 in 5_1_groute.def, 74411 in 7_final.def, which adds 6 cells: 0 removed under them, 0 removed otherwise, 0 moved, 0 new
   mode compare 4_cts: 0 failed
   mode compare 5_1_groute: 0 failed
   mode compare 6_eco: 0 failed

Function
--------

The bench passed its 12 runs at both grades, in 61 s together; coverage was 100% of lines
(1,189) and 99.8% of branches (487 of 488), and the mutant draw caught 28 of 30 and 18 of 20
control mutants, with the same four survivors as release 2.0. ``make hand-mutants``
caught the splat's ``flush_bin`` kept across a restart and listed the other nine as
misses. The ``rtl`` check proved all but 415 of 25,624 compare points and found no
difference in 64 random runs of 20,000 cycles for those.

CI
--

``bash .ci/run`` passed on a fresh clone of 8acff4a with an empty home folder, run beside
this sign-off, in 503 s ("3 passed, 0 failed").

Not checked: metal density (the block is delivered without fill).
