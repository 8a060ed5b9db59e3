Run 15: first release 2.0 candidate
===================================

The first release 2.0 candidate was commit 885e60c. ``make signoff SIGNOFF_ARGS=--release`` ran in a clean
checkout of that commit, with an empty ``build/`` and an empty ``signoff/pending``. The
run rebuilt the layout at 7.142 ns, ran every project check on it, then the sign-off
command with the release bars at 140 MHz and at 115 MHz, and gathered the hand-off
folder. Both grades gave SIGNOFF PASS with 30 checks each, among them ``lock``, ``goals``
and ``record``, which held every recorded figure to runs 13 and 14. Every project check
passed (own-check status 0), and the hand-off manifest carries both verdicts with the
commit and a clean tree. The check lines are in the run's verdict excerpt beside this record.

.. code-block:: text

   SIGNOFF PASS etretat_hdr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS etretat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   manifest: commit 885e60c78c023761d1007e36b3d9e3e2b85214f8, tree clean
   manifest: signoff: SIGNOFF PASS etretat_hdr_140 (build/signoff/etretat_hdr_140/report.json, 2026-12-24 22:59 UTC; checks 30 pass, 4 n/a)
   manifest: signoff: SIGNOFF PASS etretat_hdr (build/signoff/etretat_hdr/report.json, 2026-12-24 23:17 UTC; checks 30 pass, 4 n/a)

The layout repeated runs 13 and 14 exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 13 and 14 (f5150cd)
     - Run 15 (885e60c)
   * - cells after synthesis
     - 38,164
     - 38,164
   * - cell area (um2)
     - 977,288
     - 977,288
   * - setup slack, slow corner (ns)
     - +0.446 at 140 MHz, +2.000 at 115 MHz
     - +0.446, +2.000
   * - hold slack, worst (ns)
     - +0.035
     - +0.035
   * - power, workload at typical (mW)
     - 66.91 at 140 MHz, 54.96 at 115 MHz
     - 66.91, 54.96

The README's small picture, made again from this run's layout by ``make
readme-picture``, is byte for byte the committed one. The whole run took 43 minutes on
this machine. CI (``bash .ci/run``) passed on a fresh clone of 885e60c with an empty home
folder in 10 minutes ("3 passed, 0 failed").

Not checked: metal density (the block is delivered without fill). The sign-off ``rtl``
check rests 414 of 25,624 compare points on random simulation. The weaknesses that the
README lists stand for this release.

This commit was not kept as release 2.0. The review of the release 2.0 changes that
followed (design review, items C1 to C7) changed the hand-off constraints, the functional
constraints' treatment of ``scan_out`` and the project's checks, so run 16 recorded the
sign-off again and run 17 made the release from a later commit. The layout is the same.
