Run 16: whole sign-off of release 2.0 after the review of its changes
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 2f51cb7 with an
empty ``build/``, at 8 threads. The commit holds the fixes of the review of the release
2.0 changes (design review, items C1 to C7): the hand-off constraints of both grades,
written and checked at the periods of each grade's limits; ``scan_out`` timed in
functional mode with the output stream's budget instead of cut; new bad-input cases for
the SRAM clock lead, the four-state bench, the path-class report and the structure
breakdown. The run rebuilt the layout at 7.142 ns, ran every project check on it (status
0), then the sign-off command at 140 MHz and at 115 MHz on that one layout, each with
``--record``, and gathered the hand-off folder. ``runs/signoff.csv`` is this run's record
of both grades.

.. code-block:: text

   SIGNOFF PASS etretat_hdr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS etretat_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   handoff-check: PASS, 48 checks

The check lines of both grades are in the run's verdict excerpt beside this record. The
``record`` check had nothing to compare, since this run wrote the figures. Against runs
13 and 14 the recorded figures moved only where ``scan_out`` is now timed: 47,796 timed
endpoints (47,788), 5 exceptions (6) and 8 excepted endpoints (16). The hand-off manifest,
gathered again after both verdicts, names the commit with ``runs/signoff.csv`` as the one
changed file, which is this run's record. The whole run took 73 minutes.

Layout
------

The netlist, the DEF and the routed netlist are byte for byte those of the layout that
runs 13 to 15 signed off: the functional constraints now time ``scan_out`` where they cut
it before, and the flow had already timed it so. Synthesis gave 38,164 cells; the start
utilization is 51.6% and the final 54.6% (cell area 977,288 um2, core 3,527,194 um2).
Global routing left no edge over capacity, with setup +0.383 ns and hold +0.053 ns on
the router's estimates.

The ECO stage on the routed database (``flow/eco.tcl``) found nothing to repair in
timing: on extracted wires the routed layout had setup +0.346 ns, hold +0.017 ns in the
flow's view (which repairs hold with its own margin) and no pin at a slew, capacitance or
fanout limit. It trimmed the SRAM clocks again on those wires in one round, which moved
the leads from 0.881 to 0.981 ns on the router's estimates to 0.891 to 0.958 ns on the
stage's own extraction, routed the changed nets and ended with 0 router violations and 0
antenna violations. The project's lead check reads the final layout after the finish
stage, with its extraction, and gives 0.891 to 0.964 ns (table below).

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
     - +0.446 ns
     - +2.000 ns
     - ``u_linebuf`` ``A_DOUT[48]`` to ``read_data[48]``
   * - setup, functional, typical and fast
     - +1.741 and +2.316 ns
     - larger (longer period)
     - ``in_sof`` to ``u_frame_timing.next_x[1]``
   * - output setup, functional, slow
     - +1.412 ns
     - +2.965 ns
     - ``u_splat.linebuf_write_data[22]`` to ``scan_out[5]``
   * - hold, functional (slow, typical, fast)
     - +0.258, +0.148, +0.072 ns
     - same layout, same figures
     - ``in_raw2[6]`` to ``u_frame_timing.raw_s1[30]`` (fast)
   * - hold, scan shift (slow, typical, fast)
     - +0.204, +0.083, +0.035 ns
     - same
     - ``axi_wdata[11]`` to ``u_axi_slave.access_write_data[11]`` (fast)
   * - recovery and removal, both modes
     - at least +0.132 ns
     - same
     - ``rst_axi_n`` to ``u_axi_slave.access_write_data[22]`` (removal, shift, fast)
   * - setup, scan shift, slow
     - +16.445 ns
     - same
     - ``rst_n`` to ``u_regs.access_read_data[5]``
   * - slew, every corner and mode
     - 0 pins over; worst 0.289 of 0.595 ns
     - same
     - ``u_lin2`` ``A_DIN[24]``, slow
   * - capacitance
     - 0 pins over; worst 41.6 of 64 fF
     - same
     - ``u_lin2`` ``A_DOUT[23]``, slow
   * - fanout
     - 0 pins over; worst 8 of 8
     - same
     - one logic cell
   * - clock slew and port skew
     - 51 of 150 ps; skew at most 0.105 ns
     - same
     - ``scan_clk`` port registers, slow
   * - SRAM clock lead (``make sram-clock-offset``)
     - 0.891 to 0.964 ns, window 0.85 to 1.0 ns
     - same layout
     - ``u_lin0`` lowest
   * - IR drop, static
     - 0.166% VDD, 0.083% VSS
     - 0.137% VDD, 0.068% VSS
     - near the SRAM clock branch buffer and a ``u_band`` clock repeater
   * - DRC
     - 0 markers, 862 deck rules
     - same layout
     -
   * - LVS
     - 179,857 instances, 48,109 nets and 199 ports compared, 0 faults
     - same layout
     -
   * - antennas
     - 0 nets over
     - same layout
     -

The worst hold is limited by shift mode's single reference for every input: the AXI
registers sit behind the divider's clock gate, 134 ps after the register that the
shift-mode input delays refer to, and the flow repairs hold against the functional
constraints only, where these paths keep more.

Path classes
------------

``make path-classes`` on this run's final layout (functional mode, slow corner, 7.142 ns,
the flow's extraction) gave the final-layout column that the run 12 record lists for every
class of the budget: the worst logic class is the blur's divider at +0.495 ns, and the
512x64 reads keep +0.380 ns on the flow's extraction (+0.446 ns in sign-off). CI reads the
same report at placement.

Function
--------

The bench passed its 12 runs at both grades; coverage was 100% of lines (1,189) and 99.8%
of branches (487 of 488), and the mutant draw caught 28 of 30 (93.3%) and 18 of 20 control
mutants (90%). The ``rtl`` check proved the next states of 7,430 of the 7,844 registers,
every output, clock, reset and macro input, and found no difference in 64 random runs of
20,000 cycles for the rest.

Project checks
--------------

Every project check passed, and every bad-input case was refused for its own reason,
among them the new ones:

.. code-block:: text

   refused as it should: u_lin0.u_macro                85        2.572        1.747     0.825 FAIL
   refused as it should: FAIL renamed slice stage: no pin matches the class
   structure_breakdown: 38,164 standard cells, 7,844 registers and 770,396 um2 in 57 rows; 9 SRAM macros not counted
   refused as it should: structure_breakdown: registers matched by no structure (1): u_merge.spare_s9[0] ...
   refused as it should: FAIL slow sdc 115 func: ... clk period 7.1420 ns, grade 115 wants 8.6950 ns; clk_axi period 14.2840 ns, grade 115 wants 17.3900 ns (and at each corner)
   refused as it should: four-state +test=reset_axi,bad_geometry +phase=1, BENCH FAIL (43285 errors), printed: 40 zeroed pixels that differ, 4 lines naming unknown pixels

The hand-off check passed 48 checks: the four constraint files read at each corner with
each grade's ``clk`` and ``clk_axi`` periods, and every port's arc within 5% of the
block's own timing (largest difference 2.3 ps, ``scan_out[3]``, typical corner).

Earlier releases
----------------

Beside this run, ``signoff lock`` ran in clean checkouts of the release 1.0 and 1.1
commits. Both fail, as the README says:

.. code-block:: text

   17eb036: fail files: 4 of 4 locked files are missing or changed: signoff/etretat_hdr.limits.toml, signoff/etretat_hdr_140.limits.toml, tb/etretat_hdr_tb.sv, tb/hdr_model_pkg.sv
   8a23e41: fail files: 3 of 4 locked files are missing or changed: signoff/etretat_hdr_140.limits.toml, tb/etretat_hdr_tb.sv, tb/hdr_model_pkg.sv

No other check ran at those commits.

CI
--

``bash .ci/run`` passed on a fresh clone of 2f51cb7 with an empty home folder, run beside
this sign-off, in 8 minutes ("3 passed, 0 failed"). ``make readme-picture`` on this run's
layout gave the README's picture byte for byte.

Not checked: metal density (the block is delivered without fill). The sign-off ``rtl``
check rests the next states of 414 of the 7,844 registers on random simulation. The DRC deck took 2,005 s
at 140 MHz and 2,020 s at 115 MHz; the cause of the spread against run 17's 609 and 731 s
was not found.
