Run 7: release 1.0
==================

Release 1.0 is commit 17eb036. After run 6 had recorded ``signoff.csv``, ``make signoff
SIGNOFF_ARGS=--release`` ran in a clean checkout of that commit, with an empty
``build/`` and an empty ``signoff/pending``. It gave SIGNOFF PASS: 30 checks passed,
among them ``record``, which held the main figures within 2% of run 6, and frozen,
rebuilt, levels and faults not applicable. Every project check passed in the same run
(own-check status 0), and the hand-off manifest carries the verdict with the commit and
a clean tree. The verdict lines are in ``run07_release_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS etretat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   manifest: commit 17eb0364cd771d4646a2ac248fc60005ad866714, tree clean
   manifest: signoff: SIGNOFF PASS etretat_hdr (build/signoff/etretat_hdr/report.json, 2026-12-24 06:25 UTC; checks 30 pass, 4 n/a)

The layout is the one of run 6, rebuilt from the checkout at the same thread counts, and
every figure repeated exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (7408f40)
     - Run 7 (17eb036)
   * - Cells after synthesis
     - 37,655
     - 37,655
   * - Cell area (um2)
     - 971,949
     - 971,949
   * - Setup slack, slow corner (ns)
     - +1.269
     - +1.269
   * - Hold slack, worst (ns)
     - +0.029
     - +0.029
   * - Power (mW)
     - 54.8
     - 54.8
   * - Die area (um2)
     - 3,727,035
     - 3,727,035

The whole run took 24 minutes on this machine.

Not checked: metal density (the block is delivered without fill); the sign-off ``rtl``
check rests 414 of 25,516 compare points on random simulation. The weaknesses that the
README lists stand for this release.
