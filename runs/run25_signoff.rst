Run 25: whole sign-off of release 2.2
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 9c7e786, at 8
threads. It rebuilt release 2.1 in ``build/flow``, whose final DEF gave release 2.1's
digest (86e6ae896ebf0882ae989386a09acd13), made the change in ``build/eco``, ran every
project check on the changed layout (``make ECO=1 own-checks``, status 0), and then the
sign-off command on ``signoff/etretat_hdr_140_eco.toml`` and
``signoff/etretat_hdr_eco.toml``. Both gave SIGNOFF PASS on the one changed layout, and
``runs/signoff.csv`` was written from this run. The changed layout's final DEF is byte
for byte that of run 24 (672e6b7192660363c3b2db5caf24bdce). A CI run on a fresh clone of
the same commit shared the machine for its first 9 minutes.

.. code-block:: text

   SIGNOFF PASS etretat_hdr_140_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS etretat_hdr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release 2.1 against release 2.2
-------------------------------

Release 2.1's figures are those of run 21, release 2.2's those of this run. Setup and
hold are sign-off's; the new paths' figures are the flow's extraction in the change's
timing step, whose base is release 2.1 timed the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 21)
     - Release 2.2 (run 25)
   * - Spares used
     - none of 1,848
     - 12: 2 ``sdfrbpq_1``, 2 ``mux2_2``, 3 ``inv_2``, 2 ``a21oi_2``, 1 ``nand2_2``,
       1 ``nor2_2``, 1 ``and2_2``
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 34, the connect stage's count of changed nets
   * - Layers changed (GDS XOR)
     - 
     - Metal1 (38 shapes of XOR), Via1 (58), Metal2 (139), Via2 (159), Metal3 (71),
       Via3 (10), Metal4 (5); no base layer, nothing from Via4 up
   * - Setup, slow corner, 140 MHz
     - +0.369 ns
     - +0.369 ns
   * - Setup, slow corner, 115 MHz
     - +1.922 ns
     - +1.922 ns
   * - Hold, fast corner, functional and shift
     - +0.085 ns, +0.085 ns
     - +0.085 ns, +0.085 ns
   * - New paths, setup (140 MHz, 115 MHz)
     - 
     - +3.074 ns, +4.627 ns, ``u_frame_timing.side_s1[12]`` to ``zero_line[2]``
   * - New paths, hold, fast corner (functional, shift)
     - 
     - +0.331 ns, +0.331 ns, ``spare_regs_sdfrbpq_1_0`` to
       ``spare_frame_timing_sdfrbpq_1_0``
   * - Old endpoints whose hold fell (flow)
     - 
     - 16,897 of 96,208 checks, by 5.2 ps at most; none under +0.08 ns
   * - SRAM clock lead, slow corner
     - 0.882 to 0.950 ns
     - 0.882 to 0.950 ns
   * - Power on the workload, typical (140 MHz, 115 MHz)
     - 68.3 mW, 56.1 mW
     - 68.3 mW, 56.1 mW
   * - Static IR drop, 140 MHz (VDD, VSS)
     - 0.140%, 0.085%
     - 0.140%, 0.085%
   * - DRC, LVS, antennas
     - 0 markers, pass, 0
     - 0 markers (862 rules), pass, 0
   * - Bench cycles, time in the sign-off simulator
     - 8.97 million, 61 s
     - 9.46 million, 86 s (shared machine)
   * - Run time
     - 87 minutes
     - 106 minutes (6,384 s), the DRC deck 2,682 s and 2,622 s of it

The project's own checks on the changed layout all passed: the floorplan check with the
change list (12 used spares named, every other spare checked), the SRAM clock lead, the
scan shift simulation through all eight chains and the chain order against release 2.1,
the reset simulation of the synthesized and the final netlist, every bench run in four
states, ``hold-modes`` (release 2.1 against the change), the path classes at both grades
with the change's class, the hand-off read-back (48 checks), the GDS XOR, and every bad
input of the change (base digest, eight change lists, timing, splice, GDS) and of release
2.1's checks.

What was not run: metal density (no fill is delivered), test mode with ``MUTE`` set, and
the edges of a ``MUTE`` write near ``in_sof`` (README, weaknesses).
