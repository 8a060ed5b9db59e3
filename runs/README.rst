Runs
====

One row for each layout run that decided something. From run 12 on, slack is at the
140 MHz grade unless the row names the grade. Run 5 is the synthesis survey of
the bin counts (*Run 5: bin count survey and RTL freeze at 12 bins*) and placed nothing.
Run 18 is ``make synth-units`` at commit 66487ad, the release 2.0 RTL synthesized at
7.142 ns with each unit kept as a module: 38,296 cells and 771,015 um2, the figures of the
specification's unit table; it placed nothing and has no row below.
Slack is from the sign-off command where it ran, otherwise from the flow's own report after the final stage.
Area is the placed standard-cell area without fill; from run 19 on it includes the spare
cells and leaves out the decaps. Overflow is global-route
overflow before detailed routing, and DRC counts router and deck markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - before 06dab6f
     - sign-off (timing, layout, decks)
     - +1.285
     - 0
     - +0.023
     - 0
     - 0
     - 1,062,117
     - *Run 1: first layout of the full design*
   * - 2
     - 06dab6f
     - sign-off (timing, layout, logic)
     - +1.40 (flow)
     - 0
     - +0.03 (flow)
     - 0
     - 0
     - see record
     - *Run 2: frozen outline*
   * - 2b
     - 08fbf3e
     - whole sign-off (FAIL: ir, goals, record)
     - +0.955
     - 0
     - +0.005
     - 0
     - 0
     - 1,060,500
     - *Run 3: clean rebuild and whole sign-off*
   * - 3
     - e63d54d
     - whole sign-off, SIGNOFF PASS
     - +0.792
     - 0
     - +0.009
     - 0
     - 0
     - 1,070,779
     - *Run 3: clean rebuild and whole sign-off*
   * - 4
     - d102aca
     - whole sign-off, SIGNOFF PASS
     - +1.298
     - 0
     - +0.008
     - 0
     - 0
     - 1,064,645
     - *Run 4: luminance slice, whole sign-off*
   * - 6
     - 7408f40
     - whole sign-off, SIGNOFF PASS (12 bins)
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 971,949
     - *Run 6: closure at 12 bins, whole sign-off*
   * - 7
     - 17eb036
     - release 1.0: whole sign-off with ``--release``, SIGNOFF PASS
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 971,949
     - *Run 7: release 1.0*
   * - 8
     - e771a51
     - release 1.1 ECO on run 6's layout: whole sign-off, SIGNOFF FAIL on ``rtl`` alone
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 975,688
     - *Run 8: release 1.1 ECO*
   * - 9
     - e3d927b
     - release 1.1 ECO: sign-off command with ``--record``, SIGNOFF PASS
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - see record
     - *Run 9: release 1.1 ECO sign-off*
   * - 10
     - 2ee8c2f
     - release 1.1 ECO: whole sign-off with ``--record``, SIGNOFF PASS, every project check
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 975,641
     - *Run 10: whole sign-off of the release 1.1 ECO*
   * - 11
     - 8a23e41
     - release 1.1: whole sign-off with ``--release``, SIGNOFF PASS
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 975,641
     - *Run 11: release 1.1*
   * - 12
     - c7e1ce3 (off the main line; 5723947 holds the same inputs)
     - 140 MHz trial with the release 1.1 RTL: whole layout, sign-off timing groups at both grades
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - *Run 12: release 1.1 RTL at 140 MHz*
   * - 13
     - f5150cd
     - whole sign-off with ``--record``: SIGNOFF PASS at 140 MHz, FAIL at 115 MHz on ``power`` and ``ir`` alone
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - *Run 13: first whole sign-off of release 2.0*
   * - 14
     - f5150cd and the 115 MHz workload
     - sign-off of the 115 MHz grade with ``--record`` on run 13's layout, SIGNOFF PASS
     - +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - *Run 13: first whole sign-off of release 2.0*
   * - 15
     - 885e60c
     - first release 2.0 candidate: whole sign-off with ``--release`` at both grades, SIGNOFF PASS; the release then moved to run 17's commit after the review of the release 2.0 changes
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - *Run 15: first release 2.0 candidate*
   * - 16
     - 2f51cb7
     - whole sign-off with ``--record`` after the review of the release 2.0 changes: SIGNOFF PASS at 140 MHz and at 115 MHz on one layout, every project check passing
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - *Run 16: whole sign-off of release 2.0 after the review of its changes*
   * - 17
     - 514f01f
     - release 2.0: whole sign-off with ``--release`` at both grades, SIGNOFF PASS, every figure of run 16 repeated
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - *Run 17: release 2.0*
   * - 19
     - d3cb7ea to 2332298
     - release 2.1 layout trials: spares, shift-mode hold repair and decaps; project checks and a partial sign-off at 140 MHz
     - +0.369 (140 MHz)
     - 0
     - +0.085
     - 0
     - 0 (router; no deck run)
     - 1,010,532
     - *Run 19: release 2.1 layout trials*
   * - 20
     - 142be34
     - whole sign-off with ``--record`` of the release 2.1 flow: SIGNOFF PASS at 140 MHz, every project check passing; stopped in the 115 MHz sign-off to rebuild with the new bench test
     - +0.369 (140 MHz)
     - 0
     - +0.085
     - 0
     - 0
     - 1,010,532
     - *Run 21: whole sign-off of release 2.1*
   * - 21
     - 8acff4a
     - whole sign-off with ``--record`` of release 2.1: SIGNOFF PASS at 140 MHz and at 115 MHz on one layout, every project check passing
     - +0.369 (140 MHz), +1.922 (115 MHz)
     - 0
     - +0.085
     - 0
     - 0
     - 1,010,532
     - *Run 21: whole sign-off of release 2.1*
   * - 22
     - 84bdbb5
     - release 2.1: whole sign-off with ``--release`` at both grades, SIGNOFF PASS, every figure of run 21 repeated
     - +0.369 (140 MHz), +1.922 (115 MHz)
     - 0
     - +0.085
     - 0
     - 0
     - 1,010,532
     - *Run 22: release 2.1*
   * - 23
     - 514f01f
     - release 2.0 rebuilt with ``--release`` against the present lock: SIGNOFF PASS at both grades, every figure of run 16 repeated
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - *Run 23: release 2.0 rebuilt against the present lock*
   * - 24
     - df041bf to 9c7e786
     - release 2.2 change trials on a rebuild of release 2.1: connect, scratch routing, splice, finish, timing; partial sign-off at 140 MHz
     - +0.369 (140 MHz)
     - 0
     - +0.085
     - 0
     - 0
     - 1,010,532
     - *Run 24: release 2.2 change trials*
   * - 25
     - 9c7e786
     - whole sign-off with ``--record`` of release 2.2: release 2.1 rebuilt and checked against its digest, the change made, SIGNOFF PASS at 140 MHz and at 115 MHz on the changed layout, every project check passing
     - +0.369 (140 MHz), +1.922 (115 MHz)
     - 0
     - +0.085
     - 0
     - 0
     - 1,010,532
     - *Run 25: whole sign-off of release 2.2*
   * - 26
     - 6c35ae1
     - release 2.2: whole sign-off with ``--release`` of both change configurations, SIGNOFF PASS, every figure of run 25 repeated
     - +0.369 (140 MHz), +1.922 (115 MHz)
     - 0
     - +0.085
     - 0
     - 0
     - 1,010,532
     - *Run 26: release 2.2*
   * - 27
     - 6c35ae1
     - power breakdown of release 2.2: run 26's power checks summed by unit, register class and tree level, and the power check alone in three windows of the workload at 140 MHz
     - 
     - 
     - 
     - 
     - 
     - 
     - *Run 27: power breakdown of release 2.2*
   * - 28
     - 44054a5
     - first release 3.0 layout: 103 clock gates, 43.03 mW at 140 MHz and 35.36 mW at 115 MHz; sign-off at 140 MHz without the decks, all 25 checks passing
     - +0.338 (140 MHz)
     - 0
     - +0.102
     - 0
     - 0
     - 1,026,461
     - *Run 28: first release 3.0 layout*
   * - 29
     - c51055b
     - gates open in reset: sign-off at 140 MHz without the decks (25 checks passing), power and slack at 115 MHz, project checks (three mended before the closing run)
     - +0.289 (140 MHz), +1.842 (115 MHz)
     - 0
     - +0.069
     - 0
     - 0
     - 1,019,568
     - *Run 29: gates open in reset, trial of the closing layout*
   * - 30
     - 66dba06
     - whole sign-off with ``--record`` of release 3.0: SIGNOFF PASS at 140 MHz and at 115 MHz on one layout, power goals included (43.76 and 35.95 mW), every project check passing
     - +0.289 (140 MHz), +1.842 (115 MHz)
     - 0
     - +0.069
     - 0
     - 0
     - 1,019,568
     - *Run 30: whole sign-off of release 3.0*
   * - 31
     - e256f3e
     - release 3.0: whole sign-off with ``--release`` at both grades, SIGNOFF PASS (30 checks each, lock, goals and record included), every figure of run 30 repeated
     - +0.289 (140 MHz), +1.842 (115 MHz)
     - 0
     - +0.069
     - 0
     - 0
     - 1,019,568
     - *Run 31: release 3.0*
   * - 32
     - 2ba6095
     - derivative ``etretat_hdr_xga``, first full pass: ``make PART=xga signoff``, every project check passing, SIGNOFF FAIL on ``record`` alone (no row yet), 29 checks passed
     - +1.006 (115 MHz)
     - 0
     - +0.072
     - 5 edges before detailed routing, 0 after
     - 0
     - 1,001,032
     - *Run 32: first full pass of the derivative*
   * - 33
     - 7830147
     - derivative's RTL freeze: ``make PART=xga signoff SIGNOFF_ARGS=--record``, run 32's final DEF rebuilt, every project check passing, SIGNOFF PASS (29 checks, goals 8 of 8, record written); the product's netlist and final DEF equal release 3.0's
     - +1.006 (115 MHz)
     - 0
     - +0.072
     - 5 edges before detailed routing, 0 after
     - 0
     - 1,001,032
     - *Run 33: the derivative's RTL freeze, recorded*
   * - 34
     - 055e2fc
     - release 4.0 of the derivative: ``make PART=xga signoff SIGNOFF_ARGS=--release``, run 33's final DEF rebuilt and held by its digest, every project check passing with the extended word-map simulation, SIGNOFF PASS (30 checks, goals 10 of 10 with the die area, record compared); the product's netlist and final DEF equal release 3.0's
     - +1.006 (115 MHz)
     - 0
     - +0.072
     - 5 edges before detailed routing, 0 after
     - 0
     - 1,001,032
     - *Run 34: release 4.0 of the derivative*
