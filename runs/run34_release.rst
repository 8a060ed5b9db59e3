Run 34: release 4.0 of the derivative
=====================================

At the release commit 055e2fc, a clean checkout ran ``make PART=xga signoff
SIGNOFF_ARGS=--release`` and, beside it, the product's ``make finish`` followed by ``make
product-synth-digest product-def-digest product-digest-case``. The derivative's run took
56 minutes beside a CI run, and the product's build 2 minutes.

The product gave release 3.0's synthesized netlist (md5 0eddef8e9f81415f1c8c7dfa04695586)
and final DEF (md5 80e09f907a4f0ca811616811f1660d68), and a digest file of zeros was
refused. Release 3.0's sign-off therefore stands for the product at this commit.

The derivative rebuilt run 33's final DEF (md5 4a0da6fd78dbf3fa2a0b410fbda44e89), which
``eco/release_4_0_xga_final_def.md5`` now holds: between 7830147 and 055e2fc the RTL,
constraints, flow and outline did not change. The locked limits gained the die-area goal,
and the word-map monitor, its bad copies and make targets, the derivative's digest check,
CI's lanes and documents changed. Every project check passed (own-check status 0):

- the word-map simulation passed every bench run with the extended monitor, and its seven
  bad copies were each refused on their own macros alone;
- the derivative's digest check passed, and refused a digest file of zeros and a final DEF
  with one cell moved by a site;
- the outline was derived again to the same die, and the floorplan check read 52.0% with
  the spares and 51.2% without on the final layout;
- the hand-off check passed 42 checks.

The sign-off command gave **SIGNOFF PASS** for ``signoff/etretat_hdr_xga.toml`` with
``--release``: 30 checks passed, ``lock`` on the limits with the die-area goal, ``goals``
10 of 10 (latency, throughput, die area, power, hold and the derivation's die width and
height), and ``record`` 17 of 17 figures within their tolerance of run 33's row in
``runs/signoff.csv``. Frozen, rebuilt, levels and faults had nothing to judge. The
hand-off folder was gathered again after the command, and its manifest carries the
verdict, release 4.0 and the clean commit.

.. list-table:: Release run against run 33
   :header-rows: 1

   * - Figure
     - Run 33 (7830147)
     - Run 34 (055e2fc)
   * - final DEF md5
     - 4a0da6fd78dbf3fa2a0b410fbda44e89
     - the same
   * - sign-off
     - 29 passed, ``record`` written, not compared
     - 30 passed, ``record`` compared (17 of 17)
   * - goals
     - 8 of 8
     - 10 of 10, with the die area of 3,160,365 um2 (3,159,300 to 3,161,400)
   * - bench
     - 12 runs, 109 s in the sign-off command's simulator
     - 12 runs, 107 s
   * - mutants
     - 26 of 30 and 16 of 20
     - 26 of 30 and 16 of 20, the same eight survivors
   * - word-map simulation
     - line buffer and tables checked for missing accesses, two bad copies
     - every access checked, grid writes taken within 81 cycles of their step, 101
       band and grid accesses let go at restarts over the twelve runs, seven bad copies

Every other figure is run 33's: setup +1.006 ns, hold +0.072 ns in shift mode and +0.088
ns in functional mode (fast corner), 35.22 mW on the workload (clock 8.63, sequential
10.74, combinational 7.10, macros 8.75, leakage 0.06 mW), IR drop 0.129%, coverage 100% of
lines and 99.6% of branches, 0 DRC markers (density not checked), LVS passing, 37,549
cells after synthesis, final utilization 55.9%.

CI on a fresh clone of 055e2fc with an empty home folder, beside this run, took 13 minutes
51 seconds and every step passed ("7 passed, 0 failed").

.. code-block:: text

   base digest: build/xga/flow/7_final.def is the released one (4a0da6fd78dbf3fa2a0b410fbda44e89)
   word-map-sim-case: 7 bad copies, exit 0
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS etretat_hdr_xga: 30 passed; not applicable: frozen, rebuilt, levels, faults
