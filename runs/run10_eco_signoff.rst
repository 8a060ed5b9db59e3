Run 10: whole sign-off of the release 1.1 ECO
=============================================

``make signoff SIGNOFF_ARGS=--record`` at commit 2ee8c2f, from a clean flow folder: the
1.0 layout rebuilt, the ECO of commit e3d927b's patches on it, every project check on the
ECO's layout, then ``signoff run signoff/etretat_hdr_eco.toml --record`` and the hand-off
folder. It is the run that run 9 left open, since there the project's checks were stopped
before they ended.

Every project check passed (own-check status 0): the approved-list audit of every ECO
netlist and DEF, equivalence of the ECO's synthesis and of its final netlist against the
patched RTL, the four-state reset simulation, the scan shift through all eight chains of
the final netlist, the floorplan and pin-order check, the SRAM clock lead, the hand-off
read-back (42 checks), each check's bad input, and ``bench-four-state`` (every run that
holds a release 1.1 test fails on the 1.0 RTL and passes on the patched RTL). The
sign-off command gave SIGNOFF PASS with 30 checks, and ``runs/signoff.csv`` came out
unchanged from run 9, since the layout is the same. The whole run took 50 minutes, 38 of
them in the DRC deck.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (e771a51)
     - Run 10 (2ee8c2f)
   * - cells after synthesis
     - 37,763
     - 37,917
   * - cells added, removed, moved, resized
     - 155, 1, 0, 0
     - 150, 1, 0, 0
   * - nets rerouted
     - 341
     - 334
   * - scan chains (registers)
     - 2: 1008, 3: 980, others 976
     - 2: 1000, 3: 984, 4: 980, others 976
   * - setup slack, slow corner (ns)
     - +1.269
     - +1.269
   * - hold slack, worst (ns)
     - +0.029
     - +0.029 (shift mode, fast corner)
   * - cell area (um2)
     - 975,688
     - 975,641
   * - static IR drop, VDD
     - 0.14%
     - 0.14%
   * - power (mW)
     - 55.0
     - 55.0
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The packed tag of commit e3d927b synthesizes to 154 more cells than run 8's unpacked
array, while the netlist patch needs five fewer cells on the layout. The new registers
also sit in other places, so they are stitched into three chains instead of two. The four
surviving mutants are the four that the README explains: blur ``step_count`` and the
splat's ``HEIGHT`` bit in the whole draw, the blur lane compare and the slice's
end-of-frame condition in the control draw.

The verdict lines and the project checks' summary lines are in ``run10_eco_signoff.txt``.

Not checked: metal density (the block is delivered without fill). The ``rtl`` check rests
415 of 25,624 compare points on random simulation. The bench of this run is the one before
test ``sof_eol`` was added.
