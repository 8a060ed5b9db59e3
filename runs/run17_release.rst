Run 17: release 2.0
===================

Release 2.0 is commit 514f01f, the commit that records run 16. ``make signoff
SIGNOFF_ARGS=--release`` ran in a clean checkout of that commit, with an empty
``build/`` and an empty ``signoff/pending``. The run rebuilt the layout at 7.142 ns, ran
every project check on it (own-check status 0), then the sign-off command with the
release bars at 140 MHz and at 115 MHz on that one layout, and gathered the hand-off
folder. Both grades gave SIGNOFF PASS with 30 checks each, among them ``lock``, ``goals``
and ``record``, which held every recorded figure to run 16. The hand-off manifest carries
both verdicts with the commit and a clean tree. The check lines are in the run's verdict
excerpt beside this record.

.. code-block:: text

   SIGNOFF PASS etretat_hdr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS etretat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   manifest: commit 514f01f0c94db93077f377443869a3de853a970b, tree clean
   manifest: signoff: SIGNOFF PASS etretat_hdr_140 (build/signoff/etretat_hdr_140/report.json, 2026-12-25 02:14 UTC; checks 30 pass, 4 n/a)
   manifest: signoff: SIGNOFF PASS etretat_hdr (build/signoff/etretat_hdr/report.json, 2026-12-25 02:29 UTC; checks 30 pass, 4 n/a)

The layout repeated run 16 exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (2f51cb7)
     - Run 17 (514f01f)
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
   * - timed endpoints, excepted endpoints
     - 47,796, 8
     - 47,796, 8

Every project check passed, the new bad-input cases among them (the SRAM clock lead of
0.825 ns, the unmatched path class, the structure breakdown's four cases, the 115 MHz
constraints with the 140 MHz period, and the four-state bench without the output zero
tag). ``make handoff-check`` passed 48 checks. ``make readme-picture`` on this run's
layout gave the README's picture byte for byte. The whole run took 38 minutes.

CI (``bash .ci/run``) passed on a fresh clone of 514f01f with an empty home folder in
468 s ("3 passed, 0 failed"), run beside this sign-off.

Not checked: metal density (the block is delivered without fill). The sign-off ``rtl``
check rests 414 of 7,844 registers' next states on random simulation. The weaknesses that
the README lists stand for this release.
