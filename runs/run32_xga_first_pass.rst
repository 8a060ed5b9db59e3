Run 32: first full pass of the derivative
=========================================

``make PART=xga signoff`` ran in a clean checkout of 2ba6095, the derivative's RTL, the
bench before its whole 1024 x 768 frame was added, the flow with the derivative's settings
and the derived outline. It rebuilt the layout from synthesis, ran every project check on
the final layout (own-check status 0) and then ``signoff run signoff/etretat_hdr_xga.toml``
in full. It took 59 minutes beside a CI run. The final DEF has md5
4a0da6fd78dbf3fa2a0b410fbda44e89, the same as the flow's two earlier builds of this RTL.

The sign-off verdict was SIGNOFF FAIL with 29 checks passed and one failed: ``record``,
because ``runs/signoff.csv`` had no row for the derivative yet. Every other check,
``drc``, ``lvs``, ``ir``, ``power``, ``gatesim``, ``mutants`` and the goals on latency,
throughput and power among them, passed. The configuration of 2ba6095 did not yet hold
the die goals.

.. list-table:: First full pass of ``etretat_hdr_xga`` at 115 MHz
   :header-rows: 1

   * - Figure
     - Run 32
     - Product, release 3.0 at 115 MHz (run 30)
   * - cells after synthesis (sign-off count)
     - 37,549
     - 37,877
   * - die
     - 2177.28 x 1451.52 um, 3,160,365 um2
     - 2364.48 x 1576.26 um, 3,727,035 um2
   * - start utilization, with and without spares
     - 52.0% and 51.2%
     - 52.4% and 51.6%
   * - final utilization
     - 55.9%
     - 55.8%
   * - setup, slow corner, functional
     - +1.006 ns
     - +1.842 ns
   * - hold, fast corner, functional and shift
     - +0.088 ns and +0.072 ns
     - +0.069 ns in both
   * - global-route overflow before detailed routing
     - 5 gcell edges of one track above ``u_grid2``, none after detailed routing
     - 6 gcell edges
   * - router and deck DRC, antennas
     - 0, 0 (density not checked), 0
     - 0, 0, 0
   * - power on the workload, typical corner
     - 35.22 mW (goal 36.0)
     - 35.95 mW
   * - static IR drop
     - 0.129%
     - 0.156%
   * - SRAM clock lead, slow corner
     - 1.018 to 1.138 ns (window 0.85 to 1.2 ns)
     - 0.867 to 0.954 ns (window 0.85 to 1.0 ns)
   * - coverage, mutants
     - 100% lines, 99.6% branches; 27 of 30 and 16 of 20
     - 100% lines, 99.6% branches; 27 of 30 and 16 of 20

The setup margin is smaller than the product's at the same period because the product's
layout is built for 7.142 ns and the derivative's for 8.695 ns, so the flow repaired the
derivative's paths less. Its worst path runs from the output curve's read register to the
compress stage: the read registers stand at their ``A_DOUT`` pins (specification,
Derivative, Floorplan), so the register drives the long wire instead.

Power falls by 0.73 mW, not the 1 to 2 mW of the plan. The macros draw 8.75 mW against
9.20 mW, since the grid, band and line buffer are read rarely and their idle power
dominates, and the clock falls from 8.93 to 8.63 mW. The registers and logic draw as the
product's (10.74 and 7.10 mW against 10.63 and 7.19 mW).

Floorplan trials
----------------

Before run 32 the floorplan was judged on five layouts of the same netlist, each read at
placement and global route (slow-corner timing with scan, gates, OCV and uncertainty, the
congestion report and the picture) before it was routed. Figures are the sign-off
command's ``slack`` and ``electrical`` checks on each routed layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Hold (ns)
     - Result
   * - 1
     - the product's arrangement and rules on the new core
     - +1.509
     - +0.060
     - ``electrical`` failed: ``u_lin1`` ``A_DOUT[16]`` drove 65.02 fF against 64 fF, and
       ``u_band`` ``A_ADDR[2]`` had a 0.79 ns slew at global route
   * - 2
     - read registers that the placer drew away moved back to their pins after repair
     - +1.506
     - +0.078
     - passed, but 168 pins still sat behind placement buffers
   * - 3
     - the move before repair
     - not signed off
     -
     - the buffers still hid 168 of 448 pins
   * - 4
     - read registers traced through buffers, which are taken out (401 of 448 moved)
     - +1.304
     - +0.071
     - passed
   * - 5
     - ``u_band`` turned to face south (R0)
     - +1.006
     - +0.072
     - passed; mean ``A_ADDR`` net 214 to 96 um, total wire 3.051 to 2.966 m

Trial 5 is the layout of run 32. At 115 MHz a 5.15 ns read leaves about 3 ns of slack, so
timing no longer holds the read registers at their macros. The band's readers, input
registers and their sources all lie in the middle band south of the macro, so a north
pin edge sent every band net round it.

Project checks
--------------

Every project check ran on the final layout and passed, and every bad input was refused
for its own reason: the floorplan check (macro turned, macro of the other part's master,
spare groups, gate test input), SRAM clock offset, path classes at 8.695 ns, the timing
of both modes around each shift repair, decaps, the clock-gate table of the derivative,
hand-off views (42 checks, one grade), scan and reset simulations, both equivalence jobs,
the four-state bench, the gating cases and the word-map simulation (12 runs, 259 s), whose
wrap copy was refused on the line buffer alone. The outline derivation printed the frozen
outline again.

Not run in this pass: the product's sign-off (its netlist and final DEF are checked
against release 3.0's digests instead), the word-map case of the slice's row guard, which
was added after 2ba6095, and the hand-made mutants of release 1.x, which stay with the
product. The clock tree was not compared with the product's.

.. code-block:: text

   sram clock offset at the slow corner, extracted parasitics, stage 7_final: limits 0.85 to 1.20 ns, 0 failed
   pass start utilization 52.0% (cells 860960 um2, spares 23685 um2 or 0.80%, macros 663857 um2), target 52.0%
   pass start utilization without the spares 51.2%, target 52.0% within 1.0
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for etretat_hdr_xga: run once with --record, and commit it
   SIGNOFF FAIL etretat_hdr_xga (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
