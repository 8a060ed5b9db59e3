Run 4: luminance slice, whole sign-off
======================================

The second review's case S1 (``doc/design_review.rst``) changed the slice to take the
pixel's 2 x 2 log luminance from the splat as its intensity coordinate and as the base
without a grid. ``make signoff SIGNOFF_ARGS=--record`` at commit d102aca rebuilt the
block from a clean ``build/flow`` and gave SIGNOFF PASS, 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable. The verdict lines are in
``run04_signoff.txt`` and the figures in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (e63d54d)
     - Run 4 (d102aca)
   * - Setup slack, slow corner (ns)
     - +0.792
     - +1.298
   * - Hold slack, worst (ns)
     - +0.009 (scan_shift, fast)
     - +0.008 (scan_shift, fast)
   * - Hold slack, functional, fast (ns)
     - +0.029
     - +0.080
   * - Registers
     - 8,836
     - 8,916
   * - Cells after synthesis
     - 39,451
     - 39,435
   * - Cell area (um2)
     - 1,070,779
     - 1,064,645
   * - IR drop, VDD
     - 0.15%
     - 0.14%
   * - Power (mW)
     - 55.1
     - 54.8
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

The 80 added registers carry the luminance from stage 10 to stage 15. Setup slack moved
by half a nanosecond with the new placement, not with the change: the worst path is in
the slice's y interpolation in both runs. The project's own checks all passed in the same
run: audit, both equivalence jobs, reset simulation, scan shift on the placed and routed
netlists (chains of 1114 and 1115), floorplan check (start utilization 52.0%) and SRAM
clock lead (0.878 to 0.969 ns).

Not checked: metal density. The hold slack in shift mode at the fast corner stays small.
