Run 6: closure at 12 bins, whole sign-off
=========================================

With the bin count set to 12 by the survey of run 5 and the outline frozen again, ``make
signoff SIGNOFF_ARGS=--record`` at commit 7408f40 rebuilt the block from a clean
``build/flow`` and gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record not applicable. Every project check passed in the same run (own-check
status 0). The verdict lines are in ``run06_signoff.txt`` and the figures in
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (d102aca, 16 bins)
     - Run 6 (7408f40, 12 bins)
   * - Cells after synthesis
     - 39,435
     - 37,655
   * - Logic cells without buffers
     - 38,217
     - 36,579
   * - Registers
     - 8,916
     - 7,808
   * - Placed cells
     - 50,269
     - 47,312
   * - Cell area (um2)
     - 1,064,645
     - 971,949
   * - Die (um)
     - 2396.16 x 1597.36
     - 2364.48 x 1576.26
   * - Start and final utilization
     - 52.0%, 55.3%
     - 51.4%, 54.4%
   * - Setup slack, slow corner (ns)
     - +1.298
     - +1.269
   * - Hold slack, worst (ns)
     - +0.008 (scan_shift, fast)
     - +0.029 (scan_shift, fast)
   * - Hold slack, functional, fast (ns)
     - +0.080
     - +0.058
   * - IR drop
     - 0.14%
     - 0.14%
   * - Power on the workload, typical (mW)
     - 54.8
     - 54.8
   * - SRAM clock lead (ns)
     - 0.878 to 0.969
     - 0.889 to 0.962
   * - Coverage, lines and branches
     - 99.8%, 99.3%
     - 100%, 99.8%
   * - Mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Before this run the flow was taken through once at the new outline and judged with
the sign-off command's ``slack`` check alone. Hold in shift mode at the fast corner was
+2 ps, on ``scan_in[6]`` into its chain's first register one buffer behind the port:

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by scan_clk)
   ...
                    0.0188    0.0003    1.3206 v u_splat.linebuf_write_data[28]$_DFFE_PN0P_/SCD
                             -0.0912    1.3186   library hold time
                                        0.0020   slack (MET)

The flow had estimated more, because sign-off's fast corner uses wires 12% lighter than
the nominal extraction. Each chain head's clock pin now gets the SRAM hold margin in the
flow (commit 82207a4), and the worst shift hold became +29 ps, on ``axi_wdata[3]`` into
the AXI slave. A first try of this run also stopped on the SRAM clock offset check's
refusal case, which timed the placed layout's unbuffered clock nets as propagated and
found one macro inside the window by chance; the check now reads ideal clocks before
the tree is built (commit 7408f40), and all nine macros fail there as they should.

Both equivalence jobs passed with the reference's unknowns refused rather than taken
as don't-care (``tools/log_excerpts.rst``). The hand-off views were gathered and read
back (42 checks), and the damaged model was refused.

Not checked: metal density (the block is delivered without fill). The sign-off ``rtl``
check notes that 414 of 25,516 compare points rest on 20,000 random cycles rather than a
proof. Four mutants survive, as in run 4; the README gives each with its reason and the
test that tried it.
