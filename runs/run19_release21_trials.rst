Run 19: release 2.1 layout trials
=================================

The release 2.1 flow (spare groups, hold repaired in shift mode, decaps before detailed
routing) was brought up in a build folder of its own, with the release 2.0 synthesis
(38,164 cells), at 8 threads. A trial is the flow from floorplan to the final layout, about
1.5 minutes, followed by the project's checks and parts of the sign-off command. The last
trial is the layout of commit d3cb7ea with the decap keep-out fix of 2332298, and it is
byte for byte the layout that run 20 rebuilt from a clean checkout.

Causes and fixes
----------------

- The first spare groups, laid one site apart, failed ``check_placement`` on 1,428
  padding faults: each neighbour keeps one free site on its side, so cells of a group
  now stand two sites apart.
- The sign-off command's netlist reader stopped on ``spare_axi_slave_tiehi_0``, a tie cell
  and its output net of one name (``structure``, ``equiv`` and ``crossings`` could not
  run). Tie nets now end in ``_out``.
- With the 40 um keep-clear from the macros, 9 tiles got no group: each holds only one or
  two rows at its edge (12 to 69 cells), too few for a group of three rows. Such a tile now
  takes the rows of its neighbour, and the keep-clear gives way where the tile has no
  other room. Groups went from 68 to 77.
- The review of the plan (design review, R6) foresaw a chain ending on a spare flop;
  the first stitch did end chain 4 on one. Spares are now excluded from chain ends.
- The decaps' port keep-outs, found through the fanout of each port in shift mode, took
  in every register behind the reset ports (8,036 keep-outs, 31,937 decaps). Reset ports
  are now left out like the clocks and test ports (389 keep-outs, 74,411 decaps).
- The routed repair left one ``decap_4`` of its own fill (``FILLER_82_3365``) after
  routing. Fill that the repair leaves is now removed by name.
- The decap check found five decaps 29.98 um from an SRAM clock pin: the keep-out was
  measured from the pin's centre. It is now measured from the pin's edge.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare groups
     - Decaps
     - Setup, flow (ns)
     - Hold, sign-off, both modes (ns)
   * - first routed trial
     - 68
     - 31,937
     - +0.333
     - not run
   * - with the port keep-outs fixed
     - 68
     - 75,023
     - +0.371
     - +0.097 (partial sign-off, 140 MHz)
   * - last trial, the layout of run 20
     - 77
     - 74,411
     - +0.340
     - +0.085 (partial sign-off, 140 MHz)

The partial sign-off of the last trial ran ``structure``, ``equiv``, ``crossings``,
``placement``, ``antenna``, ``electrical``, ``slack``, ``clocks`` and ``goals``; all passed
but ``goals``, which lacked the bench figures that the run left out. Every project check
of ``make own-checks`` passed on it. The trials ran no DRC or LVS deck.
