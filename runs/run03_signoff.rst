Run 3: clean rebuild and whole sign-off
=======================================

``make signoff SIGNOFF_ARGS=--record`` at commit e63d54d removed ``build/flow``, rebuilt
synthesis through GDS and views, ran the project's own checks and then the sign-off
command. The command gave SIGNOFF PASS with 29 checks passed, and frozen, rebuilt,
levels, faults and record not applicable (record wrote ``runs/signoff.csv``). The
verdict lines are in ``run03_signoff.txt``.

Before it, run 2b, the first whole sign-off of the same flow, had failed three checks.

.. code-block:: text

   FAIL  ir     fail drop/VDD: 4.5763 % (at most 2), 54.9 mV at _50614_ (45.471, 351.946)
   FAIL  goals  fail bench_min_pixels_per_clock_pct: 94.69 (at least 100)
   ERROR record runs/signoff.csv has no row for etretat_hdr

Diagnosis and fixes.

- IR drop. The rail of the row just under the table macros lay inside the macro grid's
  20 um halo, where the core grid placed no vias to the TopMetal1 straps, so it was fed
  only from its ends. The core grid now stops 5 um from a macro, and row pieces that
  cross no strap of each net are removed.
- Throughput. The figure was the minimum over all runs, and some runs offer the stream
  with gaps on purpose. The bench now counts only lines that it offered at one pixel per
  clock.
- Record. This run wrote the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2b
     - Run 3
   * - Setup slack, slow corner (ns)
     - +0.955
     - +0.792
   * - Hold slack, worst (ns)
     - +0.005 (scan_shift, fast)
     - +0.009 (scan_shift, fast)
   * - IR drop, VDD
     - 4.58%
     - 0.15%
   * - Minimum pixels per clock
     - 94.69%
     - 100%
   * - Cell area (um2)
     - 1,060,500
     - 1,070,779
   * - Power (mW)
     - 54.5
     - 55.1

The project's own checks in the same run all passed: the approved-list audit (no
instance off the list in any netlist or DEF), both equivalence jobs, the four-state
reset simulation, the scan shift simulation on the placed and the routed netlists, the
floorplan check (start utilization 51.9%), the SRAM clock lead (0.853 to 0.965 ns) and
every refusal case.

Not checked: metal density (the sign-off command's DRC left it out), and the hold slack
in shift mode at the fast corner is small (+0.009 ns).
