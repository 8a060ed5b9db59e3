Run 11: release 1.1
===================

Release 1.1 is commit 8a23e41. After run 10 had passed with every project check, ``make
signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of that commit, with an empty
``build/`` and an empty ``signoff/pending``. The run rebuilt the 1.0 layout, made the ECO
on it, ran every project check on the ECO's layout and then the sign-off command on the
ECO's configuration with the release bars. It gave SIGNOFF PASS: 31 checks passed, among
them ``frozen``, ``goals``, ``rtl`` and ``record``, which held every recorded figure to
run 9's, and rebuilt, levels and faults not applicable. Every project check passed
(own-check status 0), and the hand-off manifest carries the verdict with the commit and a
clean tree. The verdict lines are in ``run11_release_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS etretat_hdr_eco: 31 passed; not applicable: rebuilt, levels, faults
   manifest: etretat_hdr release 1.1 hand-off from build/eco
   manifest: commit 8a23e41e0629d567a38fe7c2d3be4dc7f27e4ec3, tree clean
   manifest: signoff: SIGNOFF PASS etretat_hdr_eco (build/signoff/etretat_hdr_eco/report.json, 2026-12-24 16:59 UTC; checks 31 pass, 3 n/a)

This is the first sign-off with the bench's test ``sof_eol`` (review item V1), joined to
run ``test=axi,early_sof,sof_eol``. The run passed in Verilator and in the four-state
simulator on the patched RTL, and failed on the 1.0 RTL with 529 errors. The layout is
run 10's, rebuilt from the checkout at the same thread counts, and every figure repeated
exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (2ee8c2f)
     - Run 11 (8a23e41)
   * - cells after synthesis
     - 37,917
     - 37,917
   * - cells added, removed, moved, resized
     - 150, 1, 0, 0
     - 150, 1, 0, 0
   * - nets rerouted
     - 334
     - 334
   * - cell area (um2)
     - 975,641
     - 975,641
   * - setup slack, slow corner (ns)
     - +1.269
     - +1.269
   * - hold slack, worst (ns)
     - +0.029
     - +0.029
   * - power (mW)
     - 55.0
     - 55.0
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - lines and branches covered
     - 100%, 99.8%
     - 100%, 99.8%

The README's small picture, made again from this run's layout by ``make ECO=1
readme-picture``, is byte for byte the committed one. The whole run took 30 minutes on
this machine.

Not checked: metal density (the block is delivered without fill). The sign-off ``rtl``
check rests 415 of 25,624 compare points on random simulation. The weaknesses that the
README lists stand for this release.
