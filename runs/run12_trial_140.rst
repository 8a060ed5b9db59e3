Run 12: release 1.1 RTL at 140 MHz
===================================

The first run of the 140 MHz grade took the release 1.1 RTL unchanged through synthesis
and the whole layout at a clock of 7.142 ns, with the SRAM clock lead raised to at least
0.85 ns (aim 0.925 ns). It was made to read the worst paths by class before any RTL
change, since the specification's budget expected the slice y and x interpolation, the
merge's reciprocal product and the exp2 mantissa to miss the period by 0.26 to 0.76 ns.
Commit c7e1ce3 holds its inputs; the flow ran in ``build/flow`` at 8 threads.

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

   * - Class (start to end)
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
budget did not allow for, and the worst logic class keeps +0.495 ns after routing. The
exact rewrites of the slice, merge and compress stages are therefore not made, and no
stage is rebalanced. The one RTL source serves both grades.

Not checked in this run: the function, layout and deck checks of the sign-off command,
and the project's own checks. They ran in the whole sign-off that followed.
