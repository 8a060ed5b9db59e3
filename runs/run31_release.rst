Run 31: release 3.0
===================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of e256f3e, the release
3.0 candidate, with its build folder empty. It rebuilt the layout, whose final DEF gave
run 30's digest (80e09f907a4f0ca811616811f1660d68, ``eco/release_3_0_final_def.md5``),
passed every project check (own-check status 0), and ran the sign-off command with the
release bars at 140 MHz and then at 115 MHz. It took 76 (DRC 643 s and 688 s) minutes.

- ``signoff/etretat_hdr_140.toml``: SIGNOFF PASS, 30 checks passed with the release bars, lock, goals (power_mw at most 61.5) and record among them; not applicable: frozen, rebuilt, levels, faults.
- ``signoff/etretat_hdr.toml``: SIGNOFF PASS, 30 checks passed, goals (power_mw at most 50.5) and record among them; the same four not applicable.

Of the 89 figures of each grade's report, all but the bench's simulation time equal run 30's: power 43.76 mW and 35.95 mW, setup +0.289 ns and +1.842 ns, hold +0.069 ns, IR drop 0.190% and 0.156%, 37,877 synthesis cells. The ``record`` check compared the 17 recorded figures of each grade with ``runs/signoff.csv`` from run 30 and passed. ``tb/pending`` held the locked row ``*``, under which nothing failed.

Short excerpts of its output are in ``runs/run31_release_signoff.txt``.
