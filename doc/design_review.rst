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
