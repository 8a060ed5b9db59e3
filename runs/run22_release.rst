Run 22: release 2.1
===================

Release 2.1 is commit 84bdbb5, the commit that records run 21 and names itself the release
candidate. ``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of that commit,
with an empty ``build/`` and an empty ``signoff/pending``. The run rebuilt the layout at
7.142 ns, ran every project check on it (own-check status 0), then the sign-off command
with the release bars at 140 MHz and at 115 MHz on that one layout, and gathered the
hand-off folder. Both grades gave SIGNOFF PASS with 30 checks each, among them ``lock``,
``goals`` (the hold goal of +0.05 ns in both modes) and ``record``, which held every
recorded figure to run 21. The hand-off manifest carries both verdicts with the commit and
a clean tree. The check lines are in the run's verdict excerpt beside this record.

.. code-block:: text

   SIGNOFF PASS etretat_hdr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS etretat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   manifest: commit 84bdbb5cc6ca13db61d4ee9535898e3be8ad31da, tree clean
   manifest: signoff: SIGNOFF PASS etretat_hdr_140 (build/signoff/etretat_hdr_140/report.json, 2026-12-25 07:09 UTC; checks 30 pass, 4 n/a)
   manifest: signoff: SIGNOFF PASS etretat_hdr (build/signoff/etretat_hdr/report.json, 2026-12-25 07:26 UTC; checks 30 pass, 4 n/a)

The layout repeated run 21 exactly: the final DEF is byte for byte that of run 21, and all
89 figures of each grade's report are equal but the ``rtl`` check's simulation time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (8acff4a)
     - Run 22 (84bdbb5)
   * - cells after synthesis, spare cells
     - 38,164, 1,848
     - 38,164, 1,848
   * - cell area (um2)
     - 1,010,532
     - 1,010,532
   * - setup slack, slow corner (ns)
     - +0.369 at 140 MHz, +1.922 at 115 MHz
     - +0.369, +1.922
   * - hold slack, both modes, fast (ns)
     - +0.085
     - +0.085
   * - power, workload at typical (mW)
     - 68.28 at 140 MHz, 56.09 at 115 MHz
     - 68.28, 56.09
   * - decaps
     - 74,411
     - 74,411
   * - timed endpoints, excepted endpoints
     - 48,104, 8
     - 48,104, 8

Every project check passed, the spare, decap, mode-timing and hold-by-class checks and
their bad inputs among them, and ``make hand-mutants`` gave the same catch and the same
nine listed misses. ``make handoff-check`` passed 48 checks. ``make readme-picture`` on
this run's layout gave the README's picture byte for byte. The whole run took 44 minutes;
the DRC deck took 805 s at 140 MHz and 714 s at 115 MHz, against 2,344 and 2,241 s in run
21 on the same GDS, a spread whose cause was not found.

CI (``bash .ci/run``) passed on a fresh clone of 84bdbb5 with an empty home folder in
511 s ("3 passed, 0 failed"), run beside this sign-off.

In release 2.1, ``signoff lock`` ran in clean checkouts of the three earlier release
commits against the present lock, which holds only the limits:

.. code-block:: text

   17eb036: fail files: 2 of 2 locked files are missing or changed: signoff/etretat_hdr.limits.toml, signoff/etretat_hdr_140.limits.toml
   8a23e41: fail files: 1 of 2 locked files are missing or changed: signoff/etretat_hdr_140.limits.toml
   514f01f: pass files: 0 of 2 locked files are missing or changed

No other check ran at those commits in release 2.1.

Not checked: metal density (the block is delivered without fill). The sign-off ``rtl``
check rests 415 of 25,624 compare points on random simulation. The weaknesses that the
README lists stand for this release.
