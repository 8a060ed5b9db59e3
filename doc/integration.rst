Etretat-HDR integration notes
=============================

Etretat-HDR is delivered as a hard block for the chip's ISP pipeline. These notes give
what the chip team needs to place it, clock it, feed it and test it. The function and
the register map are in *Etretat-HDR interface*.

Hand-off views
--------------

``make`` builds every view from the checkout. They come from one run of the flow and
lie in ``build/flow/views`` and ``build/flow``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``views/etretat_hdr.lef``
   * - Timing models
     - ``views/etretat_hdr_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Netlist
     - ``views/etretat_hdr.v`` (routed, with the scan chains)
   * - Parasitics
     - ``views/etretat_hdr_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - Constraints
     - ``views/etretat_hdr.sdc`` (functional mode)
   * - Layout
     - ``7_final.gds``
   * - Pin order
     - ``scripts/pin_order.tcl``, which writes ``pin_order.txt`` and places the pins
   * - Don't-use list
     - ``scripts/dont_use.tcl``, which derives the list from the installed Liberty

The three SPEF files are equal, because the kit's extraction rules are nominal. Sign-off
scales their capacitance by 1.12 and 0.88 for the slow and fast corners.

Outline and pins
----------------

The die is 2396.16 x 1597.36 um, a 3:2 rectangle with the core inset 30 um at the west
and east and 20 um at the north and south. Every signal pin lies on the south edge on
Metal2, 5.28 um apart, west to east in the order input stream, output stream, AXI4-Lite,
scan, with each bus from bit 0. The pins span x = 50.6 to 1146.1 um, west of the line
buffer. Signals use Metal1 to TopMetal1. TopMetal2 is left to the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Note
   * - ``clk``
     - port
     - 8.695 ns
     - root of every register clock in functional mode
   * - ``clk_axi``
     - ``clk`` through the gate in ``u_clock_divider``
     - 17.39 ns
     - rises on edges 1 and 5 of ``clk``, falls on edge 2
   * - ``scan_clk``
     - port
     - 40 ns
     - selected when ``test_mode`` is 1

The chip's clock controller drives ``clk_axi_en`` high in the ``clk`` cycle before each
rising edge of its AXI clock, and never at two consecutive edges. The block then rises
``clk_axi`` on the same ``clk`` edge as the master's AXI clock, whatever the reset
history. ``clk_axi_en`` is timed on ``clk`` with 3.5 ns outside.

The register tree has a mean insertion delay of about 3.2 ns at the slow corner. The
SRAM clock pins are taken from their own trunk 0.8 to 1.0 ns ahead of it, which pays the
macros' read time and most of their input hold.

Port budgets
------------

All delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``in_*``, ``rst_n``, ``rst_axi_n``, ``clk_axi_en``
     - ``clk``
     - 3.5 ns input
   * - ``out_*``
     - ``clk``
     - 3.9 ns output
   * - ``axi_*``
     - ``clk_axi``
     - 8.7 ns each way
   * - every port in shift mode
     - ``scan_clk``
     - 16 ns each way

Inputs are driven by sg13g2_buf_4, and outputs carry 20 fF.

Resets
------

Both reset pins are active low and sampled on ``clk`` by two-register synchronizers.
Hold each one low for at least 8 cycles of ``clk`` while ``clk_axi_en`` toggles. They
may be asserted and released in any cycle, alone or together.

Power
-----

VDD and VSS come in on 31 upright TopMetal1 straps each, 3 um wide at a 75.6 um pitch
and alternating, which are the block's supply pins. The SRAM array supply joins VDD. The
IR-drop analysis assumes that the chip's TopMetal2 supply straps cross the block every
150 um for each net, VDD and VSS 75 um apart, and land on every strap of their own net
(``signoff/etretat_hdr.power.toml``, written by ``scripts/power_sources.py``). The block's
own static drop is held to 2% of the supply on each net from those points; the chip's
TopMetal2 drop comes on top of it.

Test
----

``test_mode`` high selects ``scan_clk`` for every register, opens the AXI clock gate,
lets the reset pins drive their domains directly and keeps the SRAMs from being
written. Hold ``rst_n`` and ``rst_axi_n`` high while shifting. ``scan_en`` selects the
scan inputs. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``, of 1114 or 1115
registers, and no lockup latches. The chain order is in the routed netlist. Functional
use holds ``test_mode`` and ``scan_en`` at 0.
