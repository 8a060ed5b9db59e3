Run 33: the derivative's RTL freeze, recorded
=============================================

At the freeze commit 7830147, a clean checkout ran ``make PART=xga signoff
SIGNOFF_ARGS=--record`` and, beside it, the product's ``make finish`` followed by ``make
product-synth-digest product-def-digest product-digest-case``. The derivative's run took
60 minutes beside a CI run, and the product's build 2 minutes.

The product gave release 3.0's synthesized netlist (md5 0eddef8e9f81415f1c8c7dfa04695586)
and final DEF (md5 80e09f907a4f0ca811616811f1660d68), and a digest file of zeros was
refused. Release 3.0's sign-off therefore stands for the product at this commit.

The derivative rebuilt run 32's final DEF (md5 4a0da6fd78dbf3fa2a0b410fbda44e89): the RTL,
flow and outline are those of run 32. Between the two commits only the bench, the
word-map case and its bad copy, two make targets (the README picture of each part and the
log folder of the product's digest), documents and the configuration's die goals changed. Every project check passed (own-check status
0), the word-map simulation among them with both bad copies refused for their own macros.
The sign-off command gave **SIGNOFF PASS** for ``signoff/etretat_hdr_xga.toml``: 29 checks
passed, ``goals`` with 8 of 8 (latency, throughput, power, hold and the derived die width
and height among them), and ``record`` wrote the derivative's 15 figures to
``runs/signoff.csv`` without comparing them. Frozen, rebuilt, levels and faults had
nothing to judge. The derivative's closure still comes next: its die-area goal is not yet
in its locked limits.

.. list-table:: Differences from run 32
   :header-rows: 1

   * - Figure
     - Run 32 (2ba6095)
     - Run 33 (7830147)
   * - bench
     - 12 runs, 91 s in the sign-off command's simulator
     - 12 runs with the whole 1024 x 768 frames, 109 s
   * - mutants
     - 27 of 30 and 16 of 20
     - 26 of 30 and 16 of 20: ``cfg_s8`` never reset was set aside by rule in run 32
       and survives in this draw
   * - goals
     - 4 of 4
     - 8 of 8, with the die goals
   * - record
     - failed, no row
     - written

Every other figure is run 32's: setup +1.006 ns, hold +0.072 ns, 35.22 mW, IR drop
0.129%, coverage 100% of lines and 99.6% of branches, DRC 0 and LVS passing.

.. code-block:: text

   base digest: build/flow/1_synth.v is the released one (0eddef8e9f81415f1c8c7dfa04695586)
   base digest: build/flow/7_final.def is the released one (80e09f907a4f0ca811616811f1660d68)
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS etretat_hdr_xga: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
