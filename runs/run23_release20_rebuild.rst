Run 23: release 2.0 rebuilt against the present lock
====================================================

With the bench no longer locked, the lock holds only the limits of both grades, which
release 2.1 left unchanged. ``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout
of 514f01f, the release 2.0 commit, beside this repository so that the sign-off command
read the present lock. The run rebuilt the release 2.0 layout, passed every project check
of that commit (own-check status 0), and gave SIGNOFF PASS at both grades with 30 checks
each, ``lock`` and ``record`` among them. All 89 figures of each grade's report equal run
16's but the ``rtl`` check's simulation time. The whole run took 32 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS etretat_hdr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS etretat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   manifest: commit 514f01f0c94db93077f377443869a3de853a970b, tree clean

Releases 1.0 and 1.1 were not rebuilt; ``signoff lock`` alone fails at their commits
(run 22's record).
