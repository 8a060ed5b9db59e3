Run 29: gates open in reset, trial of the closing layout
=======================================================

The outside review (design review, G1) showed that a simulator starting with the core
reset already low left the registers behind the core's gates at their power-up values.
Commit c51055b opens every gate but the AXI clock gate while its unit's reset is low, and
the layout was rebuilt by ``make finish`` at 8 threads. The sign-off command ran on it at
140 MHz with ``--only function,logic,timing,layout`` (25 checks, all passed; decks, lock,
goals and record not run) and at 115 MHz with ``--only power,slack,ir``, and ``make
own-checks`` ran on it.

.. list-table:: Run 28 against run 29
   :header-rows: 1

   * - Figure
     - Run 28 (44054a5)
     - Run 29 (c51055b)
   * - Synthesis cells
     - 37,830
     - 37,877
   * - Power, 140 MHz
     - 43.03 mW
     - 43.76 mW
   * - Power, 115 MHz
     - 35.36 mW
     - 35.95 mW
   * - Setup, 140 MHz
     - +0.338 ns
     - +0.289 ns
   * - Setup, 115 MHz
     - not run
     - +1.842 ns
   * - Hold, fast corner, both modes
     - +0.102 ns
     - +0.069 ns
   * - IR drop, 140 MHz
     - 0.143%
     - 0.190%

The reset terms add 47 cells. The workload's power rises by 0.7 mW, most of it clock
power (10.14 to 10.87 mW at 140 MHz). The few cycles of reset in which the gates now pass
the clock cannot account for it; the tree was built afresh on the new netlist, and the
difference was not traced further.

The bench binary of the sign-off command, run on the workload with random power-up
values at seeds 1 to 40, now passes 37 seeds; seeds 9, 20, 22, 27 and 36, which failed on
``FRAMES`` before, pass. Seeds 1, 3 and 11 fail at cycle 3 on an AXI ready or valid high
while the AXI domain is in reset, as release 2.2 does.

Project checks
--------------

Three project checks failed on this layout, and each was mended before the closing run:

- ``structure-breakdown`` matched 14 new registers to no structure (the memory wrappers'
  read strobes, the slice's stage valid bits 11 to 14 and the blur's busy flag). They now
  belong to their structures.
- ``handoff-check`` failed its timing comparison at every corner on the timer's warning
  that each spare gate's enable, held at 1 by the constraints, is driven 0 by its tie.
  The check now takes exactly that warning on ``spare_*_slgcp_*/GATE`` as expected, and
  48 checks pass; both hand-off cases are refused as before.
- ``check-decap-final`` found two decaps within the 10 um port keep-out of a hold buffer
  that the routed shift repair put at the head of chain 6 (``scan_in[6]``), whose first
  register is a spare flop now behind its group's gate. The routed stage now removes the
  decaps round a cell that it adds on a port's net (2 here), the final check accepts
  exactly those removals, and ``decap-removed-case`` shows that a decap gone where no cell
  came is still refused.

Every other project check passed, the gating cases among them: each of the four RTL
copies with an early-closing gate fails the bench with its own message.
