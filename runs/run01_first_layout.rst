Run 1: first layout of the full design
======================================

The synthesized netlist (39,386 cells, 8,836 registers, 823,337 um2) went through every
stage on the plan's core of 2245 x 1497 um. The sign-off command ran its timing, layout
and deck groups on the result.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  sdc          20 of 21 items passed
         fail input_delay/func: rst_axi_n, rst_n: no [[timing.port]] gives input_ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +1.285 ns
   * - Hold slack, worst (scan_shift, fast)
     - +0.023 ns
   * - Clock skew
     - 0.259 ns
   * - Cell area, utilization
     - 1,062,117 um2, 59.8%
   * - Power, IR drop
     - 54.2 mW, 0.78% (fed over every TopMetal1 pin shape)

Diagnosis. The design is larger than the plan assumed: 8,836 registers against 6,000 to
7,500, and 939,193 um2 of cells once every register is a scan register. On the plan's
core the starting utilization was 56.2%, against the 52% target.

Fix. The outline was frozen at RTL freeze from the scan-swapped cell area and the
macros: a core of 2336 x 1557 um, 3:2, 52% at the start. The resets got an input budget
of 3.5 ns on ``clk`` in the sign-off configuration, like the input stream, since both
pass a synchronizer on ``clk``.

Not checked in this run: the function group, and the IR drop from the chip's real feed
points.
