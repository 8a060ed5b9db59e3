Etretat-HDR integration notes
=============================

Etretat-HDR is delivered as a hard block for the chip's ISP pipeline. These notes give
what the chip team needs to place it, clock it, feed it and test it. The function and
the register map are in *Etretat-HDR interface*.

Hand-off views
--------------

The delivered release is 3.0. One layout serves the 140 MHz and the 115 MHz grades,
and ``make handoff`` gathers its views into ``build/handoff``. ``make signoff`` runs it
once the sign-off command has judged the layout at both grades. Every file comes from
that one run, and the manifest names the release and the verdict of each grade. The pin
order and the outline are those of releases 1.0 to 2.2. Release 3.0 is a new layout on a
new mask set. Its RTL holds ``CONTROL.MUTE``, which release 2.2 added as a metal-only
change, and puts most registers behind clock gates to cut the block's power
(*Etretat-HDR specification*, sections Power and Release history). Its views replace
release 2.2's, and its netlist, scan chains, timing models and masks are all new.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Mode and corner
   * - ``etretat_hdr.lef``
     - abstract, with Metal1 to TopMetal1 blocked over the block, the signal pins on
       Metal2 at the south edge and VDD and VSS on TopMetal1
     - all
   * - ``etretat_hdr_slow.lib``
     - timing model, one cell ``etretat_hdr`` in library ``etretat_hdr_slow``
     - functional, slow (1.08 V, 125 C)
   * - ``etretat_hdr_typ.lib``
     - timing model, library ``etretat_hdr_typ``
     - functional, typical (1.20 V, 25 C)
   * - ``etretat_hdr_fast.lib``
     - timing model, library ``etretat_hdr_fast``
     - functional, fast (1.32 V, -40 C)
   * - ``etretat_hdr.v``
     - routed netlist, with the scan chains stitched
     - all
   * - ``etretat_hdr_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics of the routed layout
     - all, one file for each corner
   * - ``etretat_hdr_140_func.sdc``
     - constraints of the 140 MHz grade: ``clk`` 7.142 ns, ``clk_axi`` 14.284 ns
     - functional, all corners
   * - ``etretat_hdr_115_func.sdc``
     - constraints of the 115 MHz grade: ``clk`` 8.695 ns, ``clk_axi`` 17.39 ns
     - functional, all corners
   * - ``etretat_hdr_140_scan_shift.sdc``, ``etretat_hdr_115_scan_shift.sdc``
     - constraints of each grade in shift mode: ``scan_clk`` 40 ns, the same at both
       grades
     - scan shift, all corners
   * - ``etretat_hdr.gds``
     - layout, with the kit's cell and SRAM layouts merged in
     - all
   * - ``etretat_hdr_scan_chains.txt``
     - scan chain order
     - scan shift
   * - ``etretat_hdr_spares.txt``
     - every spare cell with its group, type, position and orientation, for the spare
       flops their clock and scan nets, and for the spare clock gates their ``GATE`` net,
       with the spares by type, generated from the final layout
     - all
   * - ``pin_order.tcl``, ``pin_order.txt``
     - pin-order script, and the order and positions that it gave in this run
     - all
   * - ``dont_use.tcl``, ``dont_use.txt``
     - script that derives the approved-list exclusions from the installed Liberty, and
       the list that it derived for this run
     - all
   * - ``etretat_hdr_manifest.sha256``
     - SHA-256 of every other file, with the commit and the sign-off verdict in comment
       lines
     - all

``sha256sum -c etretat_hdr_manifest.sha256``, run in the folder, verifies the files. The
comment lines give the commit of the checkout that built them, whether that checkout
held uncommitted changes, and the verdict line of the sign-off run on this layout. The
verdict is taken only from a sign-off report whose inputs, the GDS among them, are
unchanged since, and otherwise the manifest says that there is none.

The die, the abstract and the GDS share one outline, 2364.48 x 1576.26 um from the
origin.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that holds only its own corner, from the functional
constraints without their driving cells, because the model writer would otherwise count
the clock port's driver into every arc. Setup and hold arcs include the block's 5%
early and late derates. Clock-to-output arcs carry no derate, so the chip's own derates
apply to them as to any cell delay.

The clock-to-output arcs start at the registers' clock pins. The delay of the block's
clock tree is given by the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``clk``, which a timer adds only when ``clk`` is propagated. At zero slew on ``clk`` they
are as follows (run 28 layout).

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum tree delay
     - Maximum tree delay
   * - slow
     - 1.491 ns
     - 2.501 ns
   * - typical
     - 0.951 ns
     - 1.595 ns
   * - fast
     - 0.656 ns
     - 1.081 ns

The models are functional. They have no arc from ``scan_in``, which the functional
constraints cut, nor from ``test_mode`` and ``scan_en``, which those constraints hold at
0, nor from ``axi_awprot``, ``axi_arprot`` and bits 1:0 of ``axi_awaddr`` and
``axi_araddr``, which the block ignores, and no arc for ``axi_bresp[0]`` and
``axi_rresp[0]``, which are constant. The ``scan_out`` ports keep their clock-to-output
arcs. Shift mode is timed from the netlist, the parasitics and the shift-mode
constraints.

The models are written from the 140 MHz constraints and serve both grades: their arcs
are clock-to-output delays and setup and hold checks at the ports, which do not depend
on the period. The period enters only through the chip's own constraints.

In the functional constraints ``clk_axi`` is generated inside the block from ``clk``, so
every arc of an ``axi_*`` port in the models is related to ``clk``: setup and hold
checks on the inputs and clock-to-output arcs on the outputs. The block's AXI registers
load only at rising edges of ``clk_axi``, every other edge of ``clk`` in the phase that
``clk_axi_en`` sets, so each AXI port has two ``clk`` periods, as the port budgets give
it. A chip timed from the models applies, with the grade's ``clk`` period, a setup
multiplier of 2 and a hold multiplier of 1 on the paths into the block's AXI inputs,
counted on the end clock, and on the paths out of its AXI outputs, counted on the start
clock. With the block's instance named ``u_hdr`` in the chip, these are::

   set axi_in [get_pins {u_hdr/axi_awaddr[*] u_hdr/axi_awvalid u_hdr/axi_wdata[*]
     u_hdr/axi_wstrb[*] u_hdr/axi_wvalid u_hdr/axi_bready u_hdr/axi_araddr[*]
     u_hdr/axi_arvalid u_hdr/axi_rready}]
   set axi_out [get_pins {u_hdr/axi_awready u_hdr/axi_wready u_hdr/axi_bresp[*]
     u_hdr/axi_bvalid u_hdr/axi_arready u_hdr/axi_rdata[*] u_hdr/axi_rresp[*]
     u_hdr/axi_rvalid}]
   set_multicycle_path -setup 2 -end -to $axi_in
   set_multicycle_path -hold 1 -end -to $axi_in
   set_multicycle_path -setup 2 -start -through $axi_out
   set_multicycle_path -hold 1 -start -through $axi_out

Without these exceptions each AXI port is checked in one ``clk`` period, in which its
8.7 ns budget outside the block does not fit. A false path on these ports hides real
violations, and a setup multiplier without its hold multiplier moves the hold check one
``clk`` period later, where it reports violations that are not real. ``clk_axi_en`` and
``rst_axi_n`` are timed on ``clk`` in one period and take no exception.

Constraints
~~~~~~~~~~~

The four constraint files are written on the routed layout with propagated clocks, one
session for each grade and mode, from the block's own constraints with the grade's
``clk`` period. The grades differ only in the period: ``clk_axi`` follows as ``clk``
divided by 2, and the port delays are absolute times, the same at both. Each port
delay refers to the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), chosen over the three corners together, so one file serves every
corner. The driving cells name no library, so the cell is found in whichever corner's
Liberty is read.

The three SPEF files are equal, because the kit's extraction rules are nominal. Sign-off
scales their capacitance by 1.12 and 0.88 for the slow and fast corners.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the folder as the chip team would. It checks the manifest,
compares every port of the netlist with the abstract and each model by name, direction
and bus range, and matches the abstract's pins to the layout's. It loads the abstract
and the models in the router beside the kit's LEF and Liberty, reads the four
constraint files on the netlist at each corner and checks each grade's ``clk`` and
``clk_axi`` periods (shift mode: ``scan_clk`` alone), and compares the chain file with a trace of the
netlist. At each corner it compares every port's setup or clock-to-output arc with the
block's own timing from the netlist and its SPEF, and a port passes where the two differ
by at most 5% of the path that the arc stands for. On the release 2.1 layout (run 21) all
48 checks passed, and the largest difference was 7.1 ps (``axi_awvalid``, slow corner). Hold
arcs are not compared. ``make handoff-case`` scales one setup arc of the slow model by
1.2 and must see the check refuse that port alone, and gives the 115 MHz functional
file the 140 MHz text and must see the check refuse that file alone, at each corner.

Test interface
~~~~~~~~~~~~~~

``etretat_hdr_scan_chains.txt`` lists every scan register, one a line, in tab-separated
columns under a line of column names.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``chain``
     - chain number, 0 to 7
   * - ``position``
     - place in the chain, 0 for the register nearest the scan input
   * - ``instance``
     - register instance as named in the routed netlist, without Verilog's escape
   * - ``scan_in``
     - the chain's scan input port
   * - ``scan_out``
     - the chain's scan output port
   * - ``inverted``
     - 1 where the register holds the complement of the bit shifted in, else 0

The order is traced through the routed layout from each scan input, through the scan
data pin and output of each register in turn, to the scan output. The chain count and
each chain's length and last register are checked against what the flow stitched. No
chain inverts, and the last register drives its scan output through one buffer. A test
team generates patterns from the routed netlist and this file, in shift mode as the
section Test gives.

Outline and pins
----------------

The die is 2364.48 x 1576.26 um (3,727,035 um2), a 3:2 rectangle from the origin, with
the core inset 30.24 um at the west and east and 22.68 um at the north and south. Every signal pin lies on the south edge on
Metal2, 5.28 um apart, west to east in the order input stream, output stream, AXI4-Lite,
scan, with each bus from bit 0. The pins span x = 50.40 to 1145.76 um, west of the line
buffer (whose west edge is at x = 1549.44 um). Signals use Metal1 to TopMetal1. TopMetal2 is left to the chip.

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
     - 7.142 ns (140 MHz grade), 8.695 ns (115 MHz grade)
     - root of every register clock in functional mode
   * - ``clk_axi``
     - ``clk`` through the gate in ``u_clock_divider``
     - 14.284 ns or 17.39 ns
     - rises on edges 1 and 5 of ``clk``, falls on edge 2
   * - ``scan_clk``
     - port
     - 40 ns
     - selected when ``test_mode`` is 1

The chip's clock controller drives ``clk_axi_en`` high in the ``clk`` cycle before each
rising edge of its AXI clock, and never at two consecutive edges. The block then rises
``clk_axi`` on the same ``clk`` edge as the master's AXI clock, whatever the reset
history. ``clk_axi_en`` is timed on ``clk`` with 3.5 ns outside.

The register tree has a mean insertion delay of about 2.5 ns at the slow corner (2.541 ns
over the 7,865 registers in run 28, with the constraints' driving cell on ``clk``, which
the timing models leave out; their tree arcs above are taken at zero slew). The SRAM
clock pins are taken from their own trunk 0.85 to 1.0 ns ahead of it, which pays the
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
   * - ``out_*``; ``scan_out`` in functional mode
     - ``clk``
     - 3.9 ns output
   * - ``axi_*``
     - ``clk_axi``
     - 8.7 ns each way
   * - every port in shift mode
     - ``scan_clk``
     - 16 ns each way

Inputs are driven by sg13g2_buf_4, and outputs carry 20 fF. The ``axi_*`` budgets are
counted in the ``clk_axi`` period, two periods of ``clk``. The timing models relate these
ports to ``clk``, so a chip timed from the models applies the two-cycle exceptions of
section Timing models.

Resets
------

Both reset pins are active low and sampled on ``clk`` by two-register synchronizers.
Hold each one low for at least 8 cycles of ``clk`` while ``clk_axi_en`` toggles. They
may be asserted and released in any cycle, alone or together.

Power
-----

VDD and VSS come in on 30 and 31 upright TopMetal1 straps, 3 um wide at a 75.6 um pitch
and alternating, which are the block's supply pins. The SRAM array supply joins VDD. The
IR-drop analysis assumes that the chip's TopMetal2 supply straps cross the block every
150 um for each net, VDD and VSS 75 um apart, and land on every strap of their own net
(``signoff/etretat_hdr.power.toml``, written by ``scripts/power_sources.py``). The block's
own static drop is held to 2% of the supply on each net from those points (0.140% on VDD
at 140 MHz on the release 2.1 layout, run 21); the chip's TopMetal2 drop comes on top of
it.

The block is delivered without metal fill. The chip's fill covers it, so metal density
is checked at the chip, not in the block's sign-off.

On the testbench's workload at the typical corner the block draws 43.76 mW at 140 MHz and
35.95 mW at 115 MHz on the signed-off layout (run 30), against goals of at most
61.5 mW and 50.5 mW. Release 2.2 drew 68.3 mW and 56.1 mW. The workload, the way the
figure is measured and its split by group are in *Etretat-HDR specification*, section
Power.

Test
----

``test_mode`` high selects ``scan_clk`` for every register, opens the AXI clock gate,
lets the reset pins drive their domains directly and keeps the SRAMs from being
written. Hold ``rst_n`` and ``rst_axi_n`` high while shifting. ``scan_en`` selects the
scan inputs and opens every other clock gate of the block, the spare groups' gates among
them, so every register shifts. In capture, with ``scan_en`` low, each gate follows its
own enable as in functional use. There are eight chains, ``scan_in[i]`` to
``scan_out[i]``, with no lockup latches. In run 28 chains 2, 5 and 7 hold 1,003 registers
and the others 1,002, 8,019 in all with the 154 spare flops, so a shift takes 1,003
cycles. The chain order is in ``etretat_hdr_scan_chains.txt`` of the hand-off folder.
Functional use holds ``test_mode`` and ``scan_en`` at 0.

Spare cells
-----------

The layout carries 77 groups of spare cells for a metal-only change (*Etretat-HDR
specification*, section Spare cells), and ``etretat_hdr_spares.txt`` lists every one. The
two spare flops of a group hang on the group's own clock gate (sg13g2_slgcp_1), whose
``GATE`` pin is on the group's low tie and whose test input is on ``scan_en``. In
functional use the gate is closed and the flops stop, and in shift they shift with their
chains like any other register. A metal-only change that uses a spare flop moves the
``GATE`` pin of its group's gate to the group's high tie, which lets the flop load on
every edge of its clock, and leaves the clock tree as it is. The delivered constraints
hold the ``GATE`` pins of all 77 spare gates at 1 in both modes, so a chip-level timer
already times every spare flop as such a change leaves it.

Derivative
----------

``etretat_hdr_xga`` is the part for sensors up to 1024 x 768 (*Etretat-HDR interface*,
section Parts). It is built from the same RTL and flow as ``etretat_hdr`` and keeps its
ports, pin order and pin positions, routing layers, clocks, resets, port budgets, test
interface and spare-cell rules, so the sections above hold for it with the figures given
here. Release 4.0 is its first release, commit 055e2fc. Runs 32 and 33 built one layout
from its frozen RTL and outline, and the release run (run 34) rebuilt it to the digest in
``eco/release_4_0_xga_final_def.md5`` (md5 4a0da6fd78dbf3fa2a0b410fbda44e89) and signed it
off. The views that ``make PART=xga signoff`` gathers in ``build/xga/handoff`` are its
hand-off views, and the figures below are run 34's, which runs 32 and 33 gave as well.

Hand-off views
~~~~~~~~~~~~~~

The derivative has one speed grade, 115 MHz, and its layout is built for it. Its views have
the contents of the product's (section Hand-off views) and carry the part's name. The
timing models are written from the 115 MHz constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``etretat_hdr_xga.lef``
     - abstract, macro ``etretat_hdr_xga``
   * - ``etretat_hdr_xga_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, one cell ``etretat_hdr_xga`` in libraries ``etretat_hdr_xga_slow``,
       ``etretat_hdr_xga_typ`` and ``etretat_hdr_xga_fast``
   * - ``etretat_hdr_xga.v``
     - routed netlist, module ``etretat_hdr_xga``, with the scan chains stitched
   * - ``etretat_hdr_xga_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics
   * - ``etretat_hdr_xga_115_func.sdc``
     - functional constraints: ``clk`` 8.695 ns, ``clk_axi`` 17.39 ns
   * - ``etretat_hdr_xga_115_scan_shift.sdc``
     - shift-mode constraints: ``scan_clk`` 40 ns
   * - ``etretat_hdr_xga.gds``
     - layout, with the kit's cell and SRAM layouts merged in
   * - ``etretat_hdr_xga_scan_chains.txt``
     - scan chain order
   * - ``etretat_hdr_xga_spares.txt``
     - spare list
   * - ``pin_order.tcl``, ``pin_order.txt``, ``dont_use.tcl``, ``dont_use.txt``
     - pin-order and don't-use scripts with what they gave in the run
   * - ``etretat_hdr_xga_manifest.sha256``
     - manifest, with the commit and the sign-off verdict

``make PART=xga handoff-check`` reads the folder back with one grade. In run 34 its 42
checks passed, and the manifest carries SIGNOFF PASS, release 4.0 and commit 055e2fc.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table:: Outline of ``etretat_hdr_xga`` (run 34)
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2177.28 x 1451.52 um (3,160,365 um2), 3:2, from the origin
   * - core
     - 2116.80 x 1406.16 um, inset 30.24 um at the west and east and 22.68 um at the north
       and south
   * - signal pins
     - 197 on Metal2 at the south edge, 5.28 um apart, from x = 50.40 to 1145.76 um, west
       of the line buffer (west edge at x = 1362.24 um)
   * - supply pins
     - 28 TopMetal1 straps of VDD and 28 of VSS, 3 um wide and alternating, each net
       every 75.6 um, centred from x = 60.24 um (VSS) and x = 98.04 um (VDD)
   * - IR feed points
     - ``signoff/etretat_hdr_xga.power.toml``, 252 for each net, where the chip's
       TopMetal2 straps, at the product's pitch and offsets, cross the TopMetal1 straps
       of their own net

The pin order and positions are the product's. In run 34 both parts gave the same
``pin_order.txt``, and the derivative's DEF places every pin as it gives. Pins are numbered
west to east from 0, and each bus runs from bit 0.

.. list-table:: Pin groups on the south edge (run 34)
   :header-rows: 1

   * - Group
     - Pins
     - Ports, west to east
     - x (um)
   * - input stream
     - 0 to 40
     - ``clk``, ``rst_n``, ``in_valid``, ``in_sof``, ``in_eol``, ``in_raw0``,
       ``in_raw1``, ``in_raw2``
     - 50.40 to 261.60
   * - output stream
     - 41 to 59
     - ``out_valid``, ``out_sof``, ``out_eol``, ``out_pixel``
     - 287.04 to 382.08
   * - AXI4-Lite
     - 60 to 177
     - ``rst_axi_n``, ``clk_axi_en``, ``axi_awaddr``, ``axi_awprot``, ``axi_awvalid``,
       ``axi_awready``, ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``,
       ``axi_bresp``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr``, ``axi_arprot``,
       ``axi_arvalid``, ``axi_arready``, ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``,
       ``axi_rready``
     - 407.52 to 1025.28
   * - scan
     - 178 to 196
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1050.72 to 1145.76

Frames and registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``etretat_hdr_xga``
   * - ``WIDTH``
     - 256 to 1024, a multiple of 4, 0x400 (1024) after reset
   * - ``HEIGHT``
     - 128 to 768, even, 0x300 (768) after reset
   * - ``ID``
     - 0x48445801 (0x48445201 in the product)
   * - grid
     - at most 8 x 6 cells

A frame whose ``WIDTH`` or ``HEIGHT``, taken at its ``in_sof``, lies outside this range
(a ``WIDTH`` of 2048, for example) sets ``STATUS.GEOMETRY_ERROR`` (bit 0), which stays
set until software writes 1 to it. Every pixel of that frame leaves with ``out_pixel`` =
0, with its markers, ``out_valid`` and latency as usual, and the next frame slices no
grid. The x and y counters count to 2047 as in the product, so the frame runs to its end,
and no memory is accessed past the derivative's word map. Lines longer than ``WIDTH`` and
the other broken streams are handled as in the product (*Etretat-HDR interface*, section
Broken streams).

Memories
~~~~~~~~

.. list-table:: Macros of ``etretat_hdr_xga`` (netlist and DEF of run 34)
   :header-rows: 1

   * - Instance
     - Master
     - Contents
   * - ``u_linebuf.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - previous line, 1024 x 16 bits
   * - ``u_band.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - band sums and counts, two normalized bands
   * - ``u_grid0.u_macro``, ``u_grid1.u_macro``, ``u_grid2.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - grid rows r mod 3, two halves
   * - ``u_lin0.u_macro``, ``u_lin1.u_macro``, ``u_lin2.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - linearization table of brackets 0, 1 and 2
   * - ``u_ocurve.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - output curve

The five 256x64 macros stand in place of the product's 512x64 strips. Each wrapper ties
the macro's BIST inputs inactive (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,
``A_BIST_WEN`` and ``A_BIST_REN`` low, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``
at 0), sets every bit of ``A_BM`` and ``A_DLY`` to 1, and holds ``A_MEN`` low while
``test_mode`` is 1. In the routed netlist every one of these ties is a tie cell, and no
port of the block reaches the BIST inputs. The four tables can be written and read back
over AXI4-Lite (*Etretat-HDR interface*, section Table access), and no port or register
reaches the line buffer, band or grid words.

Figures
~~~~~~~

.. list-table:: Figures of the derivative's layout at 115 MHz
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - SRAM clock lead, slow corner
     - 1.018 to 1.138 ns, in a window of 0.85 to 1.2 ns
     - 34
   * - clock tree arcs of ``clk``, rising edge at zero slew, minimum and maximum
     - 1.357 and 2.550 ns slow, 0.867 and 1.624 ns typical, 0.599 and 1.094 ns fast
     - 34
   * - power on the workload, typical corner
     - 35.22 mW, against a goal of at most 36.0 mW
     - 34
   * - power by group
     - clock 8.63, sequential 10.74, combinational 7.10, macros 8.75, leakage 0.06 mW
     - 34
   * - static IR drop
     - 0.129% of the supply, against 2%
     - 34
   * - scan chains
     - eight. Chains 3 and 7 hold 998 registers and the others 997, 7,978 in all with the
       122 spare flops, so a shift takes 998 cycles.
     - 34
   * - spare cells
     - 61 groups of 1,525 cells, and the constraints hold the ``GATE`` pins of the 61
       spare gates at 1 in both modes
     - 34

The SRAM clock window is wider than the product's because the 256-word macros read faster
(*Etretat-HDR specification*, section Derivative). Power is measured as for the product
(*Etretat-HDR specification*, section Power).
