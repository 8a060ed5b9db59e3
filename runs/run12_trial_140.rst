Run 12: release 1.1 RTL at 140 MHz
===================================

The first run of the 140 MHz grade took the release 1.1 RTL unchanged through synthesis
and the whole layout at a clock of 7.142 ns, with the SRAM clock lead raised to at least
0.85 ns (aim 0.925 ns). It was made to read the worst paths by class before any RTL
change, since the specification's budget expected the slice y and x interpolation, the
merge's reciprocal product and the exp2 mantissa to miss the period by 0.26 to 0.76 ns.
Its inputs were commit c7e1ce3, which the main line does not hold: the main line's
commit 5723947 carries the same change and differs from it only in one tool hook of the
release 1.1 ECO, which the trial did not run. The flow ran in ``build/flow`` at 8 threads.

Synthesis at 7.142 ns gave 38,164 cells (37,917 at 8.695 ns in release 1.1) and
770,396 um2 of standard cells (766,062 um2), about 4,300 um2 more. With ideal clocks and
wires by fanout, synthesis reported -0.180 ns at ``u_slice.base_s15`` and -0.125 ns at
``u_merge.product_s5``, and -0.086 ns on the 512x64 reads before the SRAM clock lead. The
start utilization after the scan swap is 51.6% (872,817 um2 of cells, 948,466 um2 of
macros), inside the frozen outline's 52 +- 1%.

Placement, with ideal clocks, failed only on the 512x64 reads (-0.33 ns, 320 endpoints),
which the SRAM clock lead pays for. The classes named by the budget kept slack:

.. list-table::
   :header-rows: 1

   * - Class (start to end at placement)
     - Placement, ideal clocks (ns)
     - Final layout, extracted, slow corner (ns)
   * - merge ``sum_s6`` to ``upper_s7`` (reciprocal product)
     - +0.272
     - +0.644 (from ``reciprocal_s6``)
   * - slice ``row_s14`` to ``base_s15`` (x interpolation)
     - +0.361
     - +0.580
   * - slice ``bin_fraction_s12`` to ``intensity_s13`` (intensity)
     - +0.365
     - +0.548
   * - compress ``out_log_s18`` to ``mantissa_s19`` (exp2 mantissa)
     - +0.396
     - +0.519
   * - slice ``row_fraction_s13`` to ``row_s14`` (y interpolation)
     - +0.397
     - +0.625
   * - 512x64 ``A_DOUT`` to its pin-edge register
     - -0.332
     - +0.380

The clock tree put the register tree behind four delay buffers so that every SRAM clock
pin leads its registers by 0.88 to 0.98 ns after routing. Global routing left no overflow,
the router ended with 0 violations and antenna repair with 0. The flow's final report gave
setup +0.38 ns and hold +0.02 ns.

The sign-off command's timing groups then ran on this layout at each grade (``--only
sdc,slack,clocks,electrical,constrained,exceptions`` for 140 MHz, ``sdc,slack,clocks`` for
115 MHz):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 72 s
   figures: period_ns=7.142 setup_slack_ns=0.44647 hold_slack_ns=0.035327 timed_endpoints=47788
   PASS  slack        42 of 42 items passed, 62 s
   figures: period_ns=8.695 setup_slack_ns=1.9995 hold_slack_ns=0.035327

Decision: the 140 MHz grade closes with the release 1.1 RTL. The synthesis at 7.142 ns
maps the arithmetic for speed where the 8.695 ns run had mapped it for area, which the
budget did not allow for. The classes that the budget expected to miss keep +0.519 ns or
more after routing; the path-class report, written later and run on run 16's layout of
the same RTL and flow, puts the worst logic class, the blur's divider, at +0.495 ns
(table below). The
exact rewrites of the slice, merge and compress stages are therefore not made, and no
stage is rebalanced. The one RTL source serves both grades.

Not checked in this run: the function, layout and deck checks of the sign-off command,
and the project's own checks. They ran in the whole sign-off that followed.

Every class of the budget
-------------------------

The table above holds the classes that the budget expected to miss. The path-class
report (``make path-classes``, written after this run) reads the worst setup path of
every class that the budget names, in functional mode at the slow corner and 7.142 ns. It
was run on the placement (ideal clocks, wires estimated from the placement) and on the
final layout (built tree, the flow's extraction) of the layout that run 16 rebuilt from
the same RTL and flow, which gave the same sign-off slack and hold as this run to the last
digit (+0.44647 and +0.035327 ns).

.. list-table::
   :header-rows: 1

   * - Class
     - Placement (ns)
     - Final layout (ns)
     - Worst path on the final layout
     - Fix
   * - splat single-cycle accumulate
     - +1.157
     - +0.897
     - ``u_splat.b_bin`` to ``g_bin[6].stored_sum``
     - none needed: the bin is registered a stage ahead
   * - slice bin selects and their fanout
     - +1.298
     - +1.802
     - ``scaled_low_s10`` to ``grid_s11``
     - none needed: one copy of the index for each select
   * - slice intensity interpolation
     - +0.365
     - +0.548
     - ``bin_fraction_s12`` to ``intensity_s13``
     - none needed
   * - slice y interpolation
     - +0.397
     - +0.625
     - ``intensity_s13`` to ``row_s14``
     - none needed
   * - slice x interpolation
     - +0.361
     - +0.580
     - ``column_fraction_s14`` to ``base_s15``
     - none needed
   * - merge weight products
     - +0.488
     - +0.619
     - ``weight_s4`` to ``product_s5``
     - none needed
   * - merge reciprocal product
     - +0.272
     - +0.644
     - ``reciprocal_s6`` to ``upper_s7``
     - none needed
   * - merge reciprocal table
     - +1.029
     - +1.403
     - ``weight_sum_s3`` to ``reciprocal_s4``
     - none needed
   * - exp2 mantissa and shift
     - +0.396
     - +0.519
     - ``out_log_s18`` to ``mantissa_s19``
     - none needed
   * - exp2 to linear
     - +3.950
     - +3.915
     - ``shift_s19`` to ``linear_s20``
     - none needed
   * - output curve interpolation
     - +0.540
     - +0.637
     - ``u_ocurve.read_data`` to ``pixel_s23``
     - none needed
   * - blur divider
     - +0.370
     - +0.495
     - ``fresh_product`` to ``remainder[0]``
     - none needed
   * - SRAM inputs
     - +2.941
     - +2.177
     - ``u_frame_timing.side_s1`` to ``u_lin0`` ``A_MEN``
     - none needed; the lead takes 0.85 to 1.0 ns from them
   * - SRAM reads (``A_DOUT`` to the pin-edge registers)
     - -0.332
     - +0.380
     - ``u_grid1`` ``A_DOUT`` to ``read_data``
     - SRAM clock lead of 0.85 to 1.0 ns (flow settings), which placement with ideal
       clocks does not see
   * - AXI4-Lite through the gated clock
     - +2.383
     - +2.156
     - ``u_core_reset.stage2_n`` to ``u_regs.access_read_data``
     - none needed

The sign-off command's worst setup path, +0.446 ns, is the 512x64 read into
``u_linebuf.read_data`` on its own extraction; the flow's extraction puts that class at
+0.380 ns on ``u_grid1``.
