Run 5: bin count survey and RTL freeze at 12 bins
=================================================

The requirements plan about 32,000 cells and let the intensity bin count set the size,
from 12 to 16. After the grid path was made to build at each value, ``make synth-bins``
at commit 29760ab synthesized the RTL once at each bin count with the flow's own
settings and counted each netlist with the sign-off command's ``size`` check
(``synth_cells``). Registers, cells without buffers and cell area are from the
synthesis summary, and the slack is synthesis's own estimate.

.. code-block:: text

   bins synth_cells no_buffers registers   area_um2  wns_ns
     12       37655      36581      7808     762498  -0.087
     13       38631      37524      8099     785962   0.082
     14       38568      37448      8372     795908   0.043
     15       39413      38230      8657     817095   0.039
     16       39847      38540      8918     830672   0.101
   nearest to 32000 cells: 12 bins (37655 cells)

Twelve bins come nearest, 18% above the plan. A bin costs about 280 registers, so no
count in range reaches 32,000. The negative estimate at 12 bins lies in the compress
unit, away from the changed logic, and is gone after placement.

RTL freeze was declared again at 12 bins, and the outline derived from the scan-swapped
cell area (875,833 um2) and the macros (948,466 um2) at 52%: a 3:2 die of 2364.48 x
1576.26 um (3,727,035 um2) with its origin at (0, 0) and a core of 2304.00 x 1530.90 um.
The die now starts at the origin, because the abstract that the views write starts
there; the earlier die began at (0.24, 2.68) um and its abstract was larger than the die.
A first layout at that outline (``make finish``, flow report) reached the end with no
router or antenna violation, setup +1.29 ns and hold +0.02 ns, start utilization 51.7%
and SRAM clock leads of 0.882 to 0.957 ns.

Not done here: the survey was not placed at any other bin count.

The parameter stays buildable: ``make bench-bins BENCH_BINS=16`` at commit d1bebca ran
the bench at 16 bins in the four-state simulator and passed both of its runs.

.. code-block:: text

   bins 16, test extremes: BENCH PASS
   bins 16, test bin_edges: BENCH PASS
