Run 26: release 2.2
===================

Release 2.2 is commit 6c35ae1, the commit that records run 25 and names itself the release
candidate. ``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of that commit,
with an empty ``build/`` and an empty ``signoff/pending``. The run rebuilt release 2.1 in
``build/flow``, whose final DEF gave release 2.1's digest, made the change in
``build/eco``, ran every project check on the changed layout (own-check status 0), then the
sign-off command with the release bars on both change configurations on that one layout,
and gathered the hand-off folder. Both gave SIGNOFF PASS with 31 checks each, among them
``lock``, ``frozen``, ``goals`` (no cell added, removed, moved or resized, at most 34 nets
rerouted, hold of +0.05 ns in both modes) and ``record``, which held every recorded figure
to run 25. The check lines are in the run's verdict excerpt beside this record.

.. code-block:: text

   SIGNOFF PASS etretat_hdr_140_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS etretat_hdr_eco: 31 passed; not applicable: rebuilt, levels, faults
   manifest: etretat_hdr release 2.2 hand-off from build/eco
   manifest: commit 6c35ae1c6609ffcb20b8485b5b01e265fe290109, tree clean
   manifest: signoff: SIGNOFF PASS etretat_hdr_140_eco (build/signoff/etretat_hdr_140_eco/report.json, 2026-12-25 12:36 UTC; checks 31 pass, 3 n/a)
   manifest: signoff: SIGNOFF PASS etretat_hdr_eco (build/signoff/etretat_hdr_eco/report.json, 2026-12-25 12:55 UTC; checks 31 pass, 3 n/a)

The run repeated run 25 exactly: the rebuilt release 2.1 DEF gave the released digest, the
changed layout's final DEF is byte for byte that of runs 24 and 25
(672e6b7192660363c3b2db5caf24bdce), and all 94 figures of each configuration's report are
equal to run 25's but the ``rtl`` check's simulation time. The run took 57 minutes (3,408 s),
against 106 for run 25, since the DRC deck took 916 s and 819 s here against 2,682 s and
2,622 s there on the same GDS content.

A CI run on a fresh clone of 6c35ae1 with an empty home folder passed in 520 s ("3
passed, 0 failed") while the release run worked.
