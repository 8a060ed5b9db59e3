Run 24: release 2.2 change trials
=================================

The metal-only change of release 2.2 was brought up on a rebuild of release 2.1 in
``build/flow`` at commit df041bf, whose final DEF gave release 2.1's digest
(86e6ae896ebf0882ae989386a09acd13). The change stages (connect, scratch routing, splice,
finish, timing) take about 40 s together at 8 threads, the views and picture another 20 s,
and the GDS XOR about 2.5 minutes.

Causes and fixes
----------------

- The first choice of read-back tapped ``_01742_``, ``register_value[1]`` itself, and the
  address bits ``u_axi_slave.word_address[0..2]``. All four carry wires on Metal5 and
  TopMetal1, which the change may not touch. The term now joins one level earlier, at
  ``_32013_``/B1 in place of ``_01741_``, and decodes the index from the buffered and
  inverted address nets ``_01766_``, ``net7694`` and ``_01703_``, all on Metal1 to Metal3.
- The first core reset tap, ``net6358``, had 8 loads, so one more would pass the Liberty
  limit of 8. The connect stage refused it, and ``net6394`` (6 loads) took its place.
- With the rule that no old endpoint may lose hold, the timing step failed on 16,897 of
  96,208 endpoint checks, each 0.1 to 5.2 ps lower. The base timed from its database and
  from its DEF gave identical figures, so the fall is the change's own: the extraction
  moved the capacitance of 425 nets, the tapped nets and the neighbours of the new wires,
  ``clk`` and ``clk_axi`` leaves and the ``clk`` branch ``clknet_6_2_0__00456_`` among them.
  The rule became the one of the specification (section Release 2.2 change): an old path
  may fall while it keeps the new paths' floor of +0.08 ns.
- The review of the change list (design review, V11 to V14) found four refusals missing
  from the connect stage and a reload sequence that cleared ``GRID_ENABLE``; each has a
  fix and a bad input.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 21)
     - Change, run 24
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (sign-off ``frozen``)
   * - Nets rerouted
     - 
     - 34 (sign-off ``frozen``), the connect stage's count
   * - Setup at 140 MHz, sign-off
     - +0.369 ns
     - +0.369 ns
   * - Hold, sign-off, both modes
     - +0.085 ns
     - +0.085 ns (0.08457)
   * - New paths, flow: setup at 140 MHz, hold at the fast corner
     - 
     - +3.074 ns, +0.331 ns (``spare_regs_sdfrbpq_1_0`` to ``spare_frame_timing_sdfrbpq_1_0``)
   * - Layers changed (GDS XOR)
     - 
     - Metal1 to Metal4 and Via1 to Via3; no base layer
   * - Router and antenna violations
     - 0
     - 0

The partial sign-off of the trial layout at 140 MHz ran ``structure``, ``placement``,
``crossings``, ``antenna``, ``grid``, ``parasitics``, ``electrical``, ``corners``,
``slack``, ``macros``, ``frozen``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``,
``routing`` and ``goals``. All passed but ``goals``, which lacked the bench figures that
the run left out. ``equiv`` and ``rtl`` passed on the connected netlist before routing:
they pair the spare flops with ``set_mute`` and ``frame_muted``, and ``rtl`` left 420 of
25,630 compare points to random simulation, none of them in the change.
