Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
only from the requirements and the plan. Each row gives the failing case they showed,
its severity, the fix now in the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``clk_axi`` made inside the block and restarted by ``rst_axi_n`` can come out in
       antiphase with the master's AXI clock, leaving -0.27 ns on the AXI ports while
       block timing passes.
     - serious
     - The input ``clk_axi_en`` enables the clock gate that makes ``clk_axi``. It is
       registered at the pin and no reset moves it.
     - Every bench run: ``clk_axi_en`` in phase 0 (workload, wide, extremes, blanking, axi, reset_core) and phase 1 (geometry, tables, reset_axi, reset_sweep); sign-off ``sdc`` holds the ``clk_axi_en`` budget
   * - R2
     - The second synchronizer stage follows the scan chain in shift and clears its
       domain at the first 0.
     - serious
     - Each reset wrapper passes its pin straight through in test mode, and the tester
       holds both resets high.
     - The scan shift simulation (``make scan-sim``) on the placed and routed netlists, with both resets high, and the ``crossings`` check's scan-mode entry
   * - R3
     - Hat weights of 0 at codes 0 and 4095 make the weight sum 0 for a black or
       saturated pixel, and the divider returns all ones.
     - serious
     - Every hat weight is at least 1, so the sum is at least 3.
     - Bench run ``test=extremes``
   * - R4
     - At 256 x 128 the only grid row is written after the frame ends and read at the
       next frame's first pixel; with 8 cycles of horizontal blanking both accumulator
       banks are busy when the next line starts.
     - serious
     - The block needs 32 cycles of horizontal and 1024 of vertical blanking, checks both,
       flags a violation and marks the next frame's grid invalid.
     - Bench runs ``test=workload`` and ``test=wide`` at exactly the minimums, ``test=blanking`` below them
   * - R5
     - The grid stays valid across a frame-size change or a short frame, so the slice
       reads rows never written.
     - serious
     - Grid-valid needs a good frame of the same size before it.
     - Bench run ``test=geometry``
   * - R6
     - A table reload while frames stream lands in mid-frame for some brackets only.
     - serious
     - Writes are posted and applied in free cycles, only full-word writes are accepted,
       and ``IN_VBLANK`` tells software when to load.
     - Bench run ``test=tables``
   * - R7
     - A four-stage divider cannot give 16 quotient bits on this cell list, and the path
       reaches 29 cycles.
     - serious
     - The reciprocal of the weight sum comes from a table beside the table read, and the
       merge multiplies by it. The path is 24 cycles.
     - Figure ``bench_max_latency_cycles`` (24) and sign-off ``slack`` at the slow corner
   * - m1
     - Blurred weights overflow 16 bits on a uniform frame.
     - minor
     - The x and intensity weight is W1 >> 2, saturated at 65535.
     - Bench run ``test=extremes`` (uniform 384 x 384 frame)
   * - m2
     - With zero vertical blanking, settings taken at ``in_sof`` reach the last pixels of
       the previous frame in later stages.
     - minor
     - Each stage switches settings with the delayed frame marker.
     - Bench runs ``test=blanking``, ``test=extremes`` and ``test=tables``
   * - m3
     - An asynchronously asserted reset of one domain can be sampled half cleared by the
       other.
     - minor
     - Both resets assert and release on ``clk`` edges through their synchronizers.
     - Bench run ``test=reset_sweep``
   * - m4
     - A 0.5 ns SRAM clock advance does not pay the macros' input hold.
     - minor
     - The advance is 0.8 to 1.0 ns and the remaining hold buffers are budgeted.
     - ``make sram-clock-offset`` on the final layout, and sign-off ``slack`` for hold at both corners
   * - m5
     - The standard-cell area was planned low.
     - minor
     - The outline is derived from the synthesized area at RTL freeze.
     - ``make check-floorplan`` (start utilization 52% within 1 point)
   * - m6
     - The bracket inputs have about 4.0 ns inside, not 4.8, once port register skew is
       allowed for.
     - minor
     - Corrected in the budgets.
     - Sign-off ``slack`` and ``sdc``
   * - m7
     - An intensity interpolation with a 12-bit fraction does not fit one stage.
     - minor
     - Fractions are at most 8 bits per stage and the intensity step has two stages.
     - Sign-off ``slack`` and ``sdc``
   * - m8
     - The AXI group was miscounted.
     - minor
     - The AXI group has 118 pins with ``clk_axi_en`` and the block has 197.
     - ``make check-floorplan`` (197 pins in order on the south edge)

A second review of the plan, also by reviewers outside the work, gave two more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The grid is built from the 2 x 2 log luminance but was sliced at each pixel's own
       radiance. In a flat red patch (R 10.5, G and B 6.5 stops) only the luminance bin
       fills; a red pixel reads an empty bin and gets its centre as base, and the
       red-green difference falls from 4 stops to 2.5.
     - serious
     - The slice takes the splat's luminance of the pixel in stage 9 as its intensity
       coordinate and as the base without a grid; the detail term keeps the pixel's own
       radiance. The latency stays at 24 cycles.
     - Every bench run that checks pixels: the bench built for this rule fails the
       earlier RTL in 9 of 12 runs
   * - S2
     - Grid-valid set at a frame's end stays set after a later bad frame of the same
       size, so the frame after it slices a half-written grid.
     - serious
     - Already met: grid-valid is decided at each ``in_sof`` from the frame just before
       it, which must be complete, raise no flag and be followed by the vertical-blanking
       minimum, within which the blur's tail ends.
     - Bench runs ``test=geometry`` (short line, early ``in_sof``), ``test=blanking`` and
       ``test=grid_timing``

The change of the intensity bin count from a fixed 16 to a build parameter of 12 to 16,
set by synthesized cell count, was reviewed the same way, by a reviewer outside that
work who read only the requirements and the changed specification and interface.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The interface let B be any value from 12 to 16 and named none, so a testbench
       written from it cannot predict ``out_pixel`` under a valid grid (Y = 30037 falls
       in bin 5 at B = 12 and bin 7 at B = 16).
     - medium
     - The interface and the specification state B = 12 for this block, with the
       survey that chose it; the formulas stay general in B.
     - The size survey (``make synth-bins``, runs table); every bench run, whose model
       takes B from the RTL package; a short run at B = 16 recorded in the runs table
   * - B2
     - The outline was frozen at 16 bins; at B = 12 the start utilization falls to
       about 49.5%.
     - medium
     - RTL freeze was declared again at B = 12 and the outline derived from the
       synthesized area at that value.
     - ``make check-floorplan`` (start utilization within 1 point of 52%) and the
       sign-off goals on die width and height
   * - B3
     - The specification said the clamped k1 needs no special case because fetches
       past the grid are clamped, which holds for columns and rows but not for bins; an
       unclamped k1 at B = 13 and Y = 65535 reads a zero lane (31753 for 63015).
     - low
     - The select tree has 16 positions and those past bin B - 1 repeat it, so
       k1 = min(k0 + 1, B - 1); the specification says so.
     - Bench run ``test=bin_edges`` (Y on both sides of every bin edge and slice knot,
       up to 65534)
   * - B4
     - "12 clock gates" is 3 W, 9 at B = 12; at B = 13 the last word of a slot holds
       32 bits.
     - low
     - The specification gives 3 W gates. The cache keeps only B bins, so the partly
       used word's lanes are not stored.
     - The synthesized netlist of the closure run (9 slice cache gates)
   * - B5
     - Flush and tail figures were still given for 16 bins (48 port cycles, 160 to
       340 cycles).
     - low
     - Given in terms of B: a segment's flush lasts 4 B cycles, and the tail was
       measured again at B = 12.
     - Bench run ``test=grid_timing`` (tail figure) and the other grid runs
   * - B6
     - Where Y * B is formed was not placed; in the accumulate cycle it would break the
       single-cycle budget "registers only".
     - low
     - The splat registers the bin a stage ahead of the accumulate. The slice splits
       Y * B over stages 10 and 11, because Y arrives late from the splat's adder.
     - Sign-off ``slack`` at the slow corner

The change of release 1.1, which gives every output pixel a defined value, was reviewed
against the interface, the specification and the RTL before it was made, and the changed
interface was then given to a reviewer outside the change, who worked only from the
requirements and the changed documents and the patched RTL. The ECO stages, the ECO's
configuration and the checks named below with ``ECO=1`` are in the history at the
release 1.1 commit (8a23e41). Release 2.0 builds the same RTL and bench from ``rtl/`` and
``tb/``, where ``make bench-four-state`` runs every bench run in four states.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Frame A's ``in_sof`` at edge N and frame B's at N + 23: A's first pixel is already
       in the output register when B is seen, so "every pixel of a cut frame is zero"
       cannot hold.
     - serious
     - The interface states each case by what the block has taken by the time the pixel
       leaves. A cut frame's pixels are zero only where they mix two frames' settings,
       which is for a second ``in_sof`` 1 to 6 cycles after the first.
     - Bench run ``test=axi,early_sof`` (k = 1, 2, 6, 7, both with gaps, 22, 23 and 24,
       with ``OFFSET`` changed between the two ``in_sof``), in both simulators; it fails
       on the 1.0 RTL (``make ECO=1 bench-four-state``)
   * - E2
     - ECO targets set from the patch alone fail: the router reroutes neighbours and
       clock trunks, antenna repair reroutes again, hold repair adds buffers, and a bound
       raised after the run relaxes a target.
     - serious
     - The ECO's bounds on cells added and removed come from the patch with a written
       allowance for repair cells; the bound on rerouted nets comes from a trial ECO route
       with a stated margin. Both were set before the closing run.
     - Sign-off ``goals`` on ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized`` and ``nets_rerouted`` (ECO configuration); trial ECO route in run 8
   * - E3
     - An ``except`` entry that matches no change fails the frozen check, and new
       registers need clock leaves within the fanout limit of 8.
     - minor
     - Every cell that the ECO creates is named ``eco_*``. The ECO script hangs each new
       register's clock, reset and scan enable pins on the nearest tree net with room for
       another load, adding a leaf buffer where none is within reach.
     - Sign-off ``frozen`` (item ``listed``) and ``electrical`` (fanout at every corner)
   * - E4
     - ``WIDTH`` = 258 raises ``GEOMETRY_ERROR`` at ``in_sof`` yet no listed undefined
       case applied; x = 256 and 257 read line-buffer word 64, never written, and give
       unknowns.
     - minor
     - A frame with bad settings is zero from its ``in_sof`` pixel to the next
       ``in_sof``.
     - Bench run ``test=reset_axi,bad_geometry`` (``WIDTH`` 258, 252, 254, 2052 and 0,
       ``HEIGHT`` 127, 129, 126, 1538 and 0), four-state; it fails on the 1.0 RTL with
       unknown pixels
   * - V1
     - An ``in_sof`` pixel that also carries ``in_eol`` raises ``GEOMETRY_ERROR``, which by
       the interface's wording made the frame before it not good; the RTL still gives the
       next frame that frame's grid (``GRID_VALID`` reads 1).
     - minor
     - The RTL is kept. The interface now says that the next ``in_sof`` spoils a frame
       only by ``VBLANK_ERROR``, and that its other flags count against the next frame.
       The model already followed the RTL.
     - Bench run ``test=axi,early_sof,sof_eol``: a frame whose ``in_sof`` pixel carries
       ``in_eol`` after a good frame (``GRID_VALID`` 1, ``GEOMETRY_ERROR`` only for that
       frame, its second line zero) and after a short vertical blanking (no grid), in
       both simulators; the test alone fails on the 1.0 RTL on the zeroed lines
   * - V2
     - The horizontal blanking row, read as written, also named the first line of a frame
       that starts fewer than 32 cycles after the last ``in_eol``, which the same section
       computes exactly.
     - low
     - The row names a line other than a frame's first line.
     - Bench runs ``test=blanking,hblank_break`` and ``test=grid_timing`` (broken vertical
       blanking, computed exactly)
   * - V3
     - "Once the four tables have been written" could not be decided: with one LIN0 word
       never written, 512 pixels left unknown.
     - low
     - The interface states the condition as every word of the four tables written since
       power-up, and why no tag can cover an unwritten word.
     - The review's four-state run; every bench test loads all four tables first
   * - V4
     - The specification said the grid fetch spoils only x = 0, with exactly four idle
       cycles; at 16 bins it spoils x = 0 to 5 with none, x = 0 and 1 with four and x = 0
       with five.
     - low
     - The specification gives the measured pixels at B = 12 and 16; the tag's x < 16
       holds every case with room to spare.
     - The review's four-state sweeps at 12 and 16 bins; bench run
       ``test=blanking,hblank_break`` at 12 bins
   * - V5
     - The README still called these outputs undefined, and gave that as the reason a
       slice mutant survives.
     - low
     - The README states the 1.1 rule and gives the mutant's reason anew.
     - The README of release 1.1

An area-recovery plan for release 2.0, which would have brought the block from 37,917
cells towards the requirements' estimate of about 32,000, was reviewed against the
specification and the RTL by a reviewer outside the plan. The plan was dropped on these
findings and the planned size stays at 38,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The named directions recover about 650 cells where 4,300 to 5,900 are needed. Two
       slice directions are already built (one select tree gives both bins, the bin index
       is registered six times), settings already switch with the delayed frame marker,
       and synthesis already drops unread carried bits (7,937 registers counted from the
       RTL against 7,844 synthesized).
     - serious
     - Area recovery is not planned. The specification gives the cells by unit, which
       shows that the rest would have to come from the pixel-path arithmetic at
       bit-identical results.
     - The unit breakdown in the specification's Size section (``make synth-units``)
   * - A2
     - With fewer cached grid words the column fetch breaks: at x = 191 to 192 the slice
       moves from columns 0 and 1 to columns 1 and 2 in one cycle, in any bin and both
       rows, and a column takes three requests and two cycles of read latency.
     - serious
     - The cache keeps three slots of every bin for both rows, which is the floor.
     - Bench runs ``test=workload`` and ``test=wide,long_lines`` (every cell boundary of
       2048-pixel lines against the model)
   * - A3
     - The blur has no band time for an iterative divider. The next band's first line
       overwrites words 0 to 255, so normalization must keep pace with the flush stream;
       at 16 cycles a quotient ``test=wide`` would lose sums from its fifth segment on.
     - serious
     - The divider stays pipelined, with fixed phases in the blur's four-cycle step, so
       normalization keeps pace with the flush stream.
     - Bench run ``test=wide,long_lines`` (2044 x 128 at 32 cycles of horizontal blanking)
   * - A4
     - One splat queue bank fails with a short last cell at the minimum blanking: in
       ``test=geometry`` (260 x 320 at 32 cycles) the 4-pixel segment leaves the
       accumulator 12 cycles late at 12 bins.
     - serious
     - Both queue banks are kept.
     - Bench run ``test=geometry,stray_lines``
   * - A5
     - A new release changes the bench, the model and the limits that sign-off compares
       with, so the sign-off of an earlier release commit with ``--release`` fails its
       ``lock`` check.
     - serious
     - The README names each release's commit, gives the command that rebuilds it, and
       says that such a rebuild fails ``lock``, whose files changed with the later
       release; the other checks were not run again at those commits.
     - The README's Releases section

Release 2.0, a 140 MHz grade of the same block signed off on one layout with the
115 MHz grade, was reviewed before the work by a reviewer outside it, who read the
requirements, the plan, the limits of both grades, the released specification,
constraints, RTL and run records. Path delays in the failing cases are the reviewer's
estimates from the run records and the slow Liberty, not timing reports. Items G1 to G4
are that review's serious cases S1 to S4, named anew because S1 and S2 already name the
second review's cases above. G5 and G6 are findings on the same plan from the project's
own reading of the locked lists and the budgets before the trial.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The setup gap at 7.142 ns is 0.26 to 0.76 ns, not 0.284 ns: the same worst class
       (slice y interpolation) read +0.792 and +1.298 ns at 115 MHz in two placements, and
       the 512x64 read into its register keeps only +0.25 ns at a lead of 0.8 ns.
     - serious
     - Each multiply-add stage is budgeted at 6.4 ns, and the SRAM clock lead is at least
       0.85 ns.
     - Run 12 (paths by class at placement and on the routed layout, worst logic class
       +0.495 ns in the path-class report on run 16's layout, 512x64 read +0.380 ns), sign-off ``slack`` at both grades, and
       ``make sram-clock-offset`` (0.85 to 1.0 ns)
   * - G2
     - Moving registers cannot close the slice chain, since stages 13 to 15 each end in a
       truncation that the next multiplier reads; the named classes are at or over the
       period.
     - serious
     - The fix planned was an exact rewrite of those stages. Run 12 showed that synthesis
       at 7.142 ns meets every named class with the release 1.1 RTL (slice x +0.580, y +0.625 ns,
       merge reciprocal product +0.644 ns, exp2 mantissa +0.519 ns after routing), so the
       RTL is unchanged and the locked bench passes on it as it did in release 1.1.
     - Run 12 and sign-off ``slack`` at both grades; the bench, ``equiv`` and ``rtl``
   * - G3
     - The frozen outline leaves about 57,000 um2 of cell area before start utilization
       passes 53%, and the rewrites and a faster mapping add to it.
     - serious
     - Start utilization is read from each synthesis before layout, and every change
       carries an area budget. Synthesis at 7.142 ns adds 4,300 um2 of cells.
     - ``make check-floorplan`` (start utilization 51.6% in run 12 and in runs 16 and
       17)
   * - G4
     - Rebuilds of releases 1.0 and 1.1 fail the ``lock`` check, because the locked bench
       and limits changed with release 2.0 and ``--release`` allows nothing open.
     - serious
     - The README names each release commit and the files whose change fails ``lock``
       there.
     - The README's Releases section
   * - G5
     - The locked ``tb/pending`` row ``*`` was read as covering no item.
     - rejected
     - None. The row matches every item of the project's own list.
     - ``signoff lock`` on the project's lists
   * - G6
     - The SRAM inputs keep about 5.2 ns, not 5.88 ns, after the enable setup and the
       clock's variation.
     - minor
     - The specification's budget states 5.2 ns, still ample.
     - Sign-off ``slack`` at the slow corner of the 140 MHz grade

The changes of release 2.0 against release 1.1 (constraints, flow settings, sign-off
configurations, hand-off views and the project's checks; the RTL and bench are those of
release 1.1) were then reviewed by a reviewer outside them, who read the requirements,
the changed files and the specification. Each row gives the failing case, the fix now
in the project and the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The hand-off constraints were written and checked at periods from the same make
       variables: a wrong 115 MHz period there gives wrong constraints to the chip team
       behind two passing verdicts, since sign-off reads its own period.
     - minor
     - Each grade's clocks and periods are taken from that grade's limits, which the
       sign-off command judges it by, both to write the constraints and to check them.
     - ``make handoff-check`` (each grade's ``clk`` and ``clk_axi`` periods at each
       corner) and ``make handoff-case`` (115 MHz constraints with the 140 MHz text are
       refused at each corner, and for that alone); run 16
   * - C2
     - The functional constraints cut ``clk`` to ``scan_out``, a path inside one clock,
       with a reason but no proof, while the flow timed it anyway.
     - minor
     - The cut is removed: in functional mode ``scan_out`` carries the last register of
       its chain and is timed like the output stream (3.9 ns). The layout is unchanged,
       since the flow had already timed it so.
     - Sign-off ``slack`` and ``sdc`` at both grades with ``scan_out`` timed; run 16
   * - C3
     - ``make bench-four-state`` required a pass but no longer ran a bad input, after the
       release 1.1 runs on the 1.0 RTL left with the ECO.
     - minor
     - A case runs a copy of the RTL without the output zero tag and must see the bench
       fail on the broken-stream run.
     - ``make bench-four-state-case`` in ``make signoff``; run 16
   * - C4
     - The size-breakdown cases took any failure as a refusal, so a missing case file
       passed.
     - low
     - Each case requires its own message.
     - ``make unit-breakdown-cases``; run 16
   * - C5
     - The SRAM clock lead's only bad input was a placed layout, refused against the upper
       end; no case showed the new lower end of 0.85 ns refusing a lead that release 1.1's
       0.8 ns accepted.
     - low
     - A case annotates one macro's clock wire so that its lead is 0.825 ns, and the check
       must refuse that macro alone.
     - ``make sram-clock-offset-lead-case`` in ``make signoff``; run 16
   * - C6
     - The integration notes still listed the release 1.1 constraint files and told the
       chip team to derive the 115 MHz constraints.
     - low
     - The notes list the four constraint files of both grades and the 48 checks that
       read them back.
     - The integration notes, Hand-off views; ``make handoff-check``
   * - C7
     - The timing models are written once, from the 140 MHz constraints: do they serve
       the 115 MHz grade?
     - rejected
     - None. The models' arcs are port checks and clock-to-output delays, with no period
       term, and the slow model's minimum period (6.762 ns) lies below both periods.
     - ``make handoff-check`` (each model against the block's own port timing)

Release 2.1 lays the release 2.0 design out for tape-out and for later metal-only changes:
spare cells, hold repaired in both modes, and decap fill. The plan came with six cases from
a review against the released design (T1 to T6). Before the flow changed, the plan was
reviewed again by a reviewer outside the work, who read the requirements, the plan, the
specification, the flow scripts, constraints and configurations, the floorplan check, run
16's record and its DEF files, and the kit's LEF and Liberty (R1 to R7). Figures in the
failing cases are that review's estimates, not reports.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Decaps in every free site leave no gap for the cells that the routed stages add
       (a trim or hold buffer of four or five sites, a diode of three), so the detailed
       placer fails, and removing the fill strips every decap.
     - serious
     - Each row piece of 41 sites (19.7 um) that takes decaps keeps a free run of five
       sites. A cell added after the decaps takes the place of those under it, which are
       removed one by one; filler that the routed repair leaves is removed by name.
     - ``make check-decap`` (reserve on the layout before detailed routing) and
       ``decap-reserve-case``; ``make check-decap-final`` (no decap moved or new, each one
       removed lay under an added cell) and ``decap-shifted-case``; the decap counts in
       the routed stage's log (run 21)
   * - T2
     - A metal-only change can insert no cell, so it can repair no antenna, hold or drive
       fault with the flow's own repairs.
     - serious
     - Every spare group holds four extra buffers and two unconnected antenna diodes. The
       specification gives what such a change may spend.
     - ``make check-floorplan`` (count by type, each group's contents, reach of each type)
       and its spare cases; the specification, Margins for a metal-only change
   * - T3
     - ``dont_touch`` on spare flops stops the stitch, the tree and hold repair.
     - minor
     - Only spare logic, ties and diodes are held; spare flops are free.
     - The chain lines of ``make check-floorplan``; sign-off ``clocks``; run 21
   * - T4
     - A lattice of groups misses rows, the ties were not counted, and the floorplan check
       counted only synthesized cells.
     - minor
     - One group in each tile of the core, a tile with one or two rows lending rows of its
       neighbour, and one beside the control of seven units; ties are part of each
       group; spares count in start utilization.
     - ``make check-floorplan`` (every tile with cells has its group, reach of each type at
       most 300 um, start utilization with spares) and ``spare-lattice-case``,
       ``spare-unit-case``
   * - T5
     - Spare flops outside the chains fail the chain check.
     - minor
     - Spares are made before the stitch, and the stitch chains them.
     - The chain lines of ``make check-floorplan``; ``make scan-sim-final``
   * - T6
     - A hold target equal to the repair margin misses by a few ps at the fast corner.
     - minor
     - Hold is repaired to 0.08 ns in both modes, 0.03 ns above the target of 0.05 ns.
     - Sign-off ``goals`` (``hold_slack_ns`` at least 0.05 ns) at both grades
   * - R1
     - A group at the free place nearest its tile centre lands on the first row beside a
       macro's pin edge, where the SRAM paths end, or inside a channel mouth's soft
       blockage.
     - minor
     - Groups keep 40 um from every macro unless their tile has no other room (9 of 77),
       and never overlap a blockage.
     - The spare step's log; ``make check-floorplan`` (halos, each group's place);
       ``make path-classes`` (SRAM read class)
   * - R2
     - The kit's decaps are spacer cells, which the detailed placer may move as filler
       after routing, under routed Metal1, and which a removal of fill deletes wholesale.
     - minor
     - Decaps are created locked and removed only by instance. The final layout is compared
       with the one before detailed routing.
     - ``make check-decap-final`` and ``decap-shifted-case``
   * - R3
     - The decaps reach detailed routing with their supply pins on no net, and the gate for
       unconnected supply pins runs only at placement.
     - minor
     - The global-route stage connects the supplies after the decaps and runs the same gate
       before it saves.
     - The gate in the global-route stage, which CI runs; sign-off ``grid``. No bad input
       was made for the gate.
   * - R4
     - A check that only counts the spares it finds cannot see a missing group, and an
       unbounded reach lets a lost corner pass.
     - minor
     - The check derives the tiles from the core and the rows, requires each unit group
       that the settings name, and bounds the reach of each type at 300 um.
     - ``spare-lattice-case``, ``spare-unit-case`` and ``spare-clock-case``
   * - R5
     - The margins by class for a metal-only change named hold, which no report gave by
       class.
     - low
     - The path-class report gives the worst hold of each class at the fast corner in both
       modes on the final layout.
     - ``make path-classes`` on the final layout and ``path-classes-hold-case``
   * - R6
     - A chain can end on a spare flop, whose data is tied, so ``scan_out`` would carry a
       constant in functional mode.
     - low
     - No chain ends on a spare.
     - The chain lines of ``make check-floorplan`` (last flop of each chain)
   * - R7
     - Decap leakage and tie fanout were checked against the kit's Liberty.
     - rejected
     - None. About 75,000 decaps leak under 0.1 mW at typical, and 8 loads a tie meets
       the fanout limit of 8.
     - Sign-off ``power`` and ``electrical``

Release 2.2 adds ``CONTROL.MUTE`` as a metal-only change on the release 2.1 layout. A review
of the plan found the cases E1 to E7. The gate-level change list was then reviewed by a
reviewer who had no part in it, from the interface, the RTL patch, the list, the connect
stage and the release 2.1 netlist and DEF (V rows).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Rerouting on the routed database moves neighbouring nets and clock trunks, and can
       take an SRAM clock lead that is only 32 ps above its 0.85 ns end out of range. The
       router's layer range is global.
     - serious
     - The changed nets are routed in a scratch session read from the DEF, every other net
       held as special wiring, on Metal1 to Metal4 only, and spliced into the connected
       DEF. Via4 and every layer above are frozen at sign-off.
     - Sign-off ``frozen`` (layers Via4 to TopMetal2, base layers, clock tree) in both
       change configurations; ``make sram-clock-offset`` on the changed layout
   * - E2
     - A muted frame handed its grid to the next: frame A is torn by a reload, and the
       unmuted frame B slices A's grid and shows A's tear line, or unknowns after power-up.
     - serious
     - A muted frame leaves no valid grid, so the frame after it slices none.
     - Bench test of a muted frame whose LIN0 changes, then an unmuted frame that slices
       no grid, then one that slices the new grid
   * - E3
     - Nothing tied the rebuilt base to the released masks: no digest was committed, and a
       GDS digest never repeats.
     - serious
     - The digest of release 2.1's final DEF is committed, and make stops before the
       change when the rebuild's differs. GDS files are compared by layer XOR.
     - ``make base-digest`` ahead of the connect stage and ``base-digest-case``;
       ``make gds-xor`` and ``gds-xor-case``
   * - E4
     - The change list named RTL signals that the netlist lacks, and it undercounted
       gates.
     - serious
     - The list is written by instance and pin from the release 2.1 netlist, with the count
       made first (2 flops, 10 gates, 3 moved inputs).
     - The connect stage's checks with ``change-list-cases``; sign-off ``equiv`` and
       ``rtl``
   * - E5
     - Logic spares and ties carry dont_touch, and the database refuses to reconnect their
       pins.
     - minor
     - The connect stage clears dont_touch on the used spares and the nets they leave, and
       sets it again after.
     - The connect stage
   * - E6
     - The floorplan check and the hold-class bad input reject used spares.
     - minor
     - Both take the change list. They exempt the used spares and still check every other
       spare.
     - ``make check-floorplan`` and ``path-classes-hold-case`` on the changed layout
   * - E7
     - The change's own bars were loose: a net checked only at global route, no margin
       class for the new paths, and tapped nets already at fanout 8.
     - minor
     - The list is checked again on the routed database, the new paths are a class of
       their own at both grades, and no tapped net passes 8 loads.
     - ``make change-list-check`` at both stages; ``make path-classes-grades``; the
       connect stage's fanout check
   * - V1 to V10
     - Every tapped and moved net of the list was traced to RTL signals in the release 2.1
       netlist, the five changed register inputs were compared with the patched RTL on
       20,000 random register states (no mismatch), and ``net2822`` and ``net6394`` were
       traced to the AXI and core reset synchronizers in both modes. The spare flops are on
       the right clock and chains, no tapped net has over 7 loads or a shape on Metal5, and
       no piece of the RTL change is missing.
     - rejected
     - None.
     - Sign-off ``equiv`` and ``rtl``; ``reset-sim-final``, ``scan-order``; the connect
       stage's checks; sign-off ``frozen``, ``antenna``, ``electrical`` and ``slack``
   * - V11
     - The connect stage accepted two spares driving one new net.
     - minor
     - A new net with a driver already listed is refused.
     - ``change-list-cases`` (second driver)
   * - V12
     - The connect stage accepted a spare input on a clock or scan-enable net, and a move
       of a scan data pin, which cuts a chain where the functional equivalence cannot see
       it.
     - minor
     - Nets that reach a clock or scan-enable pin are refused as taps, and clock, scan and
       reset pins are never moved.
     - ``change-list-cases`` (clock net, moved scan pin); ``scan-order``
   * - V13
     - A pin named twice was accepted, the last line winning.
     - low
     - A pin named twice is refused.
     - ``change-list-cases`` (pin named twice)
   * - V14
     - The reload sequence wrote ``CONTROL`` with only ``MUTE`` set, which clears
       ``GRID_ENABLE`` in the same byte lane, so the promised grid never comes.
     - low
     - The sequence keeps ``GRID_ENABLE`` (0x3, then 0x1).
     - *Etretat-HDR interface*, section Mute; the bench's reload test

Release 3.0 recovers power on a new mask set: release 2.2 merged into the RTL, the
registers that load rarely or not at all behind clock gates, and a fresh layout. Its plan
was reviewed by reviewers outside the work before any change was made (rows P1 to P6).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The listed changes did not reach the target: 4,020 of 7,844 registers were gated
       already, the splat's bins and queue were among them, and the memories' 17.5 mW are
       nearly all needed, so the list saved 3.8 to 7.4 mW against the 6.8 mW needed.
     - serious
     - A breakdown comes first and gives each change its estimate. Pixel-path registers
       are gated on their stage's valid, stage 2 holds on the registered input valid in
       blanking, the read registers load only after a read, ``A_REN`` is high only on a
       read, and the spare flops sit behind a closed spare gate.
     - *Run 27: power breakdown of release 2.2*; the sign-off power check at both grades
       (run 28 and the sign-off runs of the README)
   * - P2
     - A blur datapath gate open only on the band's last line and its drain closes while
       the tail step is in flight, so words 1 and 2 of the last cell are written with
       frozen data and the next frame slices them for x >= 64.
     - serious
     - The gate is open while a registered busy flag sees the step window or any of the
       six contexts (edges S + 2 to S + 29 of a step that starts at S, the last grid word
       at S + 27), and on ``frame_start`` (specification, Clock gates).
     - The testbench's workload and grid runs on the RTL (both simulators) and on the
       synthesized and final netlists (sign-off ``gatesim``); ``make gating-cases``: the
       gate without its hold fails the workload from pixel 0 of frame 1
   * - P3
     - The table port and AXI slave gated on their access enables lose the closing edges
       of their handshakes: ``ack`` cannot fall after the request drops, and ``bvalid``
       cannot fall after the access ends.
     - serious
     - Each gate's enable is its unit's busy set: request, ack, the posted and waiting
       access for the table port; the accepted and held access, ``axi_bvalid`` and
       ``axi_rvalid`` for the slave.
     - The testbench's table and AXI runs on the RTL and at gate level; ``make
       gating-cases``: the table port on the request alone and the slave without
       ``axi_bvalid`` each fail the AXI run
   * - P4
     - Grid reads gated on grid-valid would drop the frame-start fetch, which runs before
       the next frame's grid-valid decision, so frame 1's first line slices an empty cache.
     - minor
     - The fetch and request gates open on their busy sets only, and ``A_REN`` follows the
       read alone.
     - ``make gating-cases``: the fetch held on grid-valid fails the workload at pixel 0 of
       frame 1
   * - P5
     - "Every goal of release 2.2" would take in the change configurations' frozen table
       and zero-cell goals, which a new mask set fails.
     - minor
     - Release 3.0 is signed off by the two grade configurations; the change
       configurations, change list and patches stay with release 2.2 (commit 6c35ae1).
     - ``make signoff`` runs the two grade configurations
   * - P6
     - The gating enable budget left out OCV and the gate's own delay.
     - minor
     - 5.2 to 5.9 ns at 140 MHz with both (run 28's insertion delays), and every enable
       comes from registers or a few levels of logic.
     - ``make path-classes``: the gate enables as a class at both grades; sign-off
       ``slack``

The gated RTL was then reviewed, before the closing run, by a reviewer who wrote none of
it, working from commit 44054a5 (rows G1 to G4).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The core's gates had no reset term. A simulator that starts with ``core_rst_n``
       already low sees no reset edge, so registers behind a gate closed in reset kept
       their power-up values: with random power-up values the workload read ``FRAMES`` as
       0x4F17 for 1 (5 of 40 seeds).
     - minor
     - ``hdr_clock_gate`` takes its unit's reset and is open while it is low, for every
       gate but the AXI clock gate; the units' own reset terms go.
     - The bench binary of the sign-off command run with random power-up values at seeds
       1 to 40: the 5 seeds now pass. Seeds 1, 3 and 11 fail at cycle 3 on an AXI ready
       or valid high in reset, as on release 2.2 (README, weaknesses)
   * - G2
     - A metal-only change could not use a spare flop: the connect stage counted the
       spare gate as used and refused moving its ``GATE`` onto a tie, and a list naming
       only the flop left it behind a gate tied low, which the timing does not show
       because the constraints hold the gate open.
     - serious
     - The connect stage moves the gate's ``GATE`` to its group's tie-high for a used flop
       and refuses any other connection of a spare gate; the floorplan check accepts the
       opened gate.
     - ``make change-list-cases`` (a base list that opens a gate, and a spare gate's clock
       or enable moved elsewhere, both refused); ``make check-floorplan-change-list-case``
   * - G3
     - Some enable terms cannot change an output (``access_done`` and ``table_request`` in
       the register file, ``frame_start`` in the blur datapath gate, the reset terms of
       the AXI units), so their mutants can only be argued.
     - minor
     - The reset terms are one in ``hdr_clock_gate``. The others stay as guards, and the
       blur's comment says that the contexts are already empty when the flag is low.
     - Sign-off ``mutants`` at the closing run; a survivor is listed in the README
   * - G4
     - The specification still said that gates front banks of 64 bits or more, that a
       spare group has 24 cells on the ``clk`` tree, and counted 34 clock gates; the README
       described release 2.2.
     - minor
     - The specification's Clocks and resets, Clock gates, Spare cells and Size sections
       and the README were rewritten for release 3.0.
     - Reading

The plan of release 4.0, the derivative ``etretat_hdr_xga`` with 256x64 macros and an
outline of its own, was reviewed before design work from the requirements, the plan, the
product's specification, interface, RTL, README and bench, the sign-off command's bench
rules and the kit's SRAM Liberty and LEF (rows X1 to X5). No flow or simulation was run
for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The splat writes the line buffer for every valid pixel up to x = 2047, inside
       ``WIDTH`` or not. With an 8-bit address ``x[9:2]`` and ``WIDTH`` 256, a 4,200-pixel
       line lands pixels 1024 to 2047 on words 0 to 255, so every pixel of the next line
       reads a wrong 2 x 2 luminance. Narrower counters break other cases: a 10-bit x lets
       stray pixels rewrite word 255, a narrower y stops a 1,536-line frame from
       completing, and a narrower idle counter raises ``VBLANK_ERROR`` at every
       ``in_sof``.
     - serious
     - The x, y and idle counters keep 11 bits and only memory addresses narrow. An access
       past the derivative's map is not made (``A_MEN`` low): no line-buffer access at
       x >= 1024, no band access for a cell of 8 or more, no grid access for a row of 6 or
       a column of 8 or more (specification, Word maps).
     - Bench runs in both parts: ``test=mute_reload,wide,long_lines`` (``WIDTH`` 256 with a
       1,100-pixel line, and in the derivative ``WIDTH`` 1024 with a 1,030-pixel line, each
       followed by a checked line) and ``test=reset_axi,bad_geometry,mute_resets`` (a
       1,536-line frame followed by good frames). The wrap copy
       (``tests/cases/linebuf_wrap.patch``) fails ``long_lines`` in the simulator (2,386
       errors) and the word-map simulation
   * - X2
     - The sign-off bench may not reach inside the block, and no port or register shows
       the grid, band or line-buffer words, so a bench run cannot check the word maps.
     - serious
     - A simulation of the project's own, beside the scan and reset simulations, watches
       every macro's ``A_MEN``, ``A_WEN`` and ``A_ADDR`` against the specification's map of
       each part through the bench's frames.
     - ``make word-map-sim`` in both parts and ``make word-map-sim-case`` (the wrap copy
       refused on the line buffer alone, and the slice's row-guard copy, the derivative's
       surviving sign-off mutant, on the grid macros alone), in CI and in ``make
       signoff`` (run 32)
   * - X3
     - A thin top module would put every instance under a new name (``u_core/...``), so
       the floorplan's macro queries and the constraints' clock-divider pins match
       nothing, and a top parameter cannot be set by the bench or the design
       description.
     - minor
     - One define, ``HDR_XGA``, chooses the part and names the top module, with no
       hierarchy added.
     - Run 32: the derivative's floorplan placed every macro by the product's instance
       names, and sign-off ``sdc``, ``constrained`` and ``clocks`` passed with the
       product's constraints
   * - X4
     - The whole CI for both parts takes about 28 minutes against 20.
     - minor
     - The derivative gets the whole CI. The product is held by the digest of its
       synthesized netlist against release 3.0's and by its bench runs, and ``make
       signoff`` compares its final DEF with release 3.0's digest.
     - CI: three lanes side by side, 13 minutes 24 seconds on a fresh clone of 7830147
       beside a sign-off run, every step passing
   * - X5
     - The plan gave 0.85 ns as the hold of address and data. Only ``A_ADDR`` is 0.85 ns;
       ``A_DIN`` is 1.05 ns on the 256x64 and 0.91 ns on the 256x32 in the slow Liberty.
     - minor
     - The SRAM clock window is derived again from these figures (specification,
       Derivative, SRAM clock lead): 0.85 to 1.2 ns, with hold buffers on the data pins.
     - ``make PART=xga sram-clock-offset`` (run 32: leads of 1.018 to 1.138 ns) and
       sign-off ``slack`` hold at the fast corner (+0.072 ns)

The review checked without fault the grid map (128 of 256 words), the band map (128 sum
and 128 slot words), that geometry-error frames stay inside the grid map, the macro
areas, the core and die estimates, the north and table row widths, the pin span west of
the line buffer and the power saving on the workload. It did not check the clock tree
and its power on the new floorplan, the spare count, or whether the product's netlist
stays the same once the variant code is in. The last is now covered by ``make
product-synth-digest``.

After the derivative's RTL freeze, the records of runs 32 and 33, the specification's
Derivative and Word maps sections and the README were read again (rows D1 to D3).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The blur's grid-write guard (no write past grid row 5 or column 7) had no bad copy,
       so nothing was seen to fail on it. A guard one too wide writes a frame past the
       range into row 0 or column 0 of the grid, and since that frame's output is zero
       and the next good frame writes the whole grid again, no bench run sees it.
     - minor
     - Two bad copies, the row limit and the column limit each raised by one, which the
       word-map simulation must refuse on the grid macros alone. No fault was found in the
       frozen RTL.
     - ``make word-map-sim-case`` (``blur_grid_row_guard`` and ``blur_grid_column_guard``,
       each refused in ``bad_geometry``, where the bench passes them), in CI and in
       ``make signoff`` (run 34)
   * - D2
     - The word-map simulation checked missing accesses only for the line buffer and the
       tables, and the slice's grid reads only against the rows and half being fetched. A
       skipped band-end slot write or grid write, or two columns of a fetch swapped, went
       unseen by it.
     - serious
     - The monitor predicts every band and grid access, with its order and due cycle: the
       sum read and write-back of each flush entry, the slot read and write of each
       band-end output, each grid word in the queue's order before ``grid_done``, and each
       fetch job word by word (specification, Word maps). Where the time cannot be
       predicted from the input stream, the order is checked and the time bounded. No
       fault was found in the frozen RTL.
     - ``make word-map-sim`` in both parts, every bench run passing, and ``make
       word-map-sim-case`` (``blur_slot_write_skip`` refused on the band memory,
       ``slice_grid_write_skip`` and ``slice_fetch_swap`` on the grid macros), in CI and
       in ``make signoff`` (run 34)
   * - D3
     - The specification gave the derivative's start utilization as 52.2% with the spares
       and 51.4% without, and run 32's record and the README as 52.0% and 51.2%. Neither
       said what it counted, and the outline derivation's scan area (877,652 um2) gives
       neither figure.
     - minor
     - Both pairs are the floorplan check's, on the placed layout (865,286 um2 of
       synthesized cells) and on the final layout (860,960 um2) of the same runs. The
       specification (Derivative, Outline) names the layout and runs of each, and traces
       the differences to the synthesized buffers and inverters that placement removes
       and the cells that the setup repair after the clock tree removes.
     - ``make PART=xga check-floorplan`` on the placed layout in CI on 7830147 (52.2% and
       51.4%), and with ``FLOORPLAN_STAGE=7_final`` in ``make signoff`` (runs 32 and 33:
       52.0% and 51.2%)
