Run 13: first whole sign-off of release 2.0
===========================================

``make signoff SIGNOFF_ARGS=--record`` at commit f5150cd, from a clean flow folder: the
layout rebuilt at 7.142 ns, every project check on the final layout, then the sign-off
command at 140 MHz and at 115 MHz, one after the other, and the hand-off folder. The
layout is run 12's, rebuilt from the same inputs at the same thread counts, and every
figure of the flow repeated.

Every project check passed (own-check status 0): the approved-list audit of every
netlist and DEF, equivalence of the synthesized and placed netlists with the RTL, the
four-state reset simulation, the scan shift through all eight chains of the placed and
the final netlist, the floorplan and pin-order check, the SRAM clock lead (0.891 to
0.964 ns against 0.85 to 1.0 ns), the hand-off read-back (42 checks), each check's bad
input, the cell count by unit's bad inputs, and every bench run in four states with no
unknown output pixel.

The 140 MHz grade gave SIGNOFF PASS with 29 checks, and its figures were written to
``runs/signoff.csv``. The 115 MHz grade failed two checks:

.. code-block:: text

   FAIL  power        2 of 3 items passed, 705 s
           fail period/clk: the workload test=workload runs clk at 7.142 ns, and the mode func signs it off at 8.695 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 705 s
   SIGNOFF FAIL etretat_hdr (not signed off): 27 passed; failed: power, ir; not applicable: frozen, rebuilt, levels, faults, record

The bench runs at the first clock's period in ``design.json``, which is the 140 MHz
grade's, and the power check refuses activity taken at another period than the one it
signs off; the static drop needs that power. The 115 MHz configuration now names its own
workload run at 8.695 ns (``[power]`` in ``signoff/etretat_hdr.toml``). Every other check
of that grade passed, among them ``slack`` with setup +2.000 ns and hold +0.035 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 10, 115 MHz)
     - Run 13, 140 MHz grade
   * - cells after synthesis
     - 37,917
     - 38,164
   * - cell area (um2)
     - 975,641
     - 977,288
   * - setup slack, slow corner (ns)
     - +1.269 at 8.695 ns
     - +0.446 at 7.142 ns (+2.000 at 8.695 ns)
   * - hold slack, worst (ns)
     - +0.029 (shift mode, fast)
     - +0.035 (shift mode, fast); +0.072 functional, fast
   * - SRAM clock lead (ns)
     - 0.889 to 0.962
     - 0.891 to 0.964
   * - static IR drop, VDD and VSS
     - 0.14%
     - 0.166% and 0.083%
   * - power, workload at typical (mW)
     - 55.0 at 115 MHz
     - 66.9 at 140 MHz
   * - scan chains (registers)
     - 1000, 984, 980, others 976
     - 980 or 981
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - lines and branches covered
     - 100%, 99.8%
     - 100%, 99.8%

The whole run took 83 minutes, of which the sign-off command took about 35 minutes a
grade, most of it in the DRC deck. Not checked: metal density (the block is delivered
without fill). The sign-off ``rtl`` check rests 414 of 25,624 compare points on random
simulation.

Run 14: the 115 MHz grade again
-------------------------------

With the workload at 8.695 ns, ``signoff run signoff/etretat_hdr.toml --record`` ran on
run 13's layout, unchanged, and gave SIGNOFF PASS with 29 checks. Its figures replaced the
release 1.0 rows of ``etretat_hdr`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  power        3 of 3 items passed, 642 s
   figures: ... power_mw=54.956 period_ns=8.695 setup_slack_ns=1.9995 hold_slack_ns=0.035327 ...
   SIGNOFF PASS etretat_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Power on the workload is 54.96 mW at 115 MHz, against 66.91 mW at 140 MHz, and the static
drop is 0.137% on VDD and 0.068% on VSS. The run took 38 minutes. The check lines of both
sign-off runs are in ``run13_signoff.txt``.
