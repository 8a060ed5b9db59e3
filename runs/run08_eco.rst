Run 8: release 1.1 ECO
======================

Run 8 is the first whole sign-off of the release 1.1 ECO: ``make signoff
SIGNOFF_ARGS=--record`` from a clean build at commit e771a51. It rebuilt the 1.0 layout
of run 6, applied the patches of ``eco/`` (the zero tags of ``hdr_frame_timing`` and the
bench and model of the new rule), and ran the ECO stages and every project check on the
ECO's layout. Every project check passed (own-check status 0), among them the four-state
bench check, in which every run of release 1.1's tests fails on the 1.0 RTL and passes on
the patched one. The sign-off command gave SIGNOFF FAIL: 29 checks passed and ``rtl``
failed. The verdict lines are in ``run08_eco_signoff.txt``.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1064 s
           fail registers: 36 of 7842 registers' next states differ from the RTL: u_frame_timing.zero_line[10], ...
           note: 2 registers of the RTL have no partner: u_frame_timing.zero_line[1], u_frame_timing.zero_line[0]
           note: 2 registers of the final netlist have no partner: eco_u_frame_timing.zero_line[22], eco_u_frame_timing.zero_line[23]

The check reads the RTL's unpacked array ``zero_line [2:23]`` with its words numbered from
0, so that it paired tag register k of the RTL with register k + 2 of the netlist. The
netlist itself was proved equal to the patched RTL in the same run by both equivalence
jobs of the project and by the sign-off ``equiv`` check. The patch now declares the tag and
the cut flags as packed vectors (commit e3d927b). On the ECO layout rebuilt from that
patch, ``signoff run --only rtl,frozen`` passed both checks (``rtl`` 7 of 7, 415 of 25,624
points on random simulation).

ECO figures and targets, from run 8:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Target
   * - cells added
     - 155 (144 of the netlist patch, 2 clock leaves, 9 repair buffers)
     - at most 200
   * - cells removed
     - 1
     - at most 1
   * - cells moved, resized
     - 0, 0
     - 0
   * - nets rerouted
     - 341
     - at most 430

Before and after, against run 6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (1.0)
     - Run 8 (1.1 ECO)
   * - Cells after synthesis
     - 37,655
     - 37,763
   * - Scan registers, longest chain
     - 7,808, 976
     - 7,844, 1,008
   * - Placed cells
     - 47,312
     - 47,466
   * - Cell area (um2)
     - 971,949
     - 975,688
   * - Setup slack, slow corner (ns)
     - +1.269
     - +1.269
   * - Hold slack, worst (ns)
     - +0.029
     - +0.029
   * - Power (mW)
     - 54.8
     - 55.0
   * - Static IR drop
     - 0.14%
     - 0.14%
   * - Mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The ECO's own repair found five hold endpoints under its 0.05 ns margin that it may not
touch (1.0 paths, held); the worst hold of the layout is the 1.0 one. Not checked: metal
density; a whole sign-off of the packed-vector patch, which was started after this run and
is not recorded here.
