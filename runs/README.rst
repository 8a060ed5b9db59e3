Runs
====

One row for each layout run that decided something. From run 12 on, slack is at the
140 MHz grade unless the row names the grade. Run 5 is the synthesis survey of
the bin counts (``run05_bin_survey.rst``) and placed nothing. Slack is from the sign-off
command where it ran, otherwise from the flow's own report after the final stage.
Area is the placed standard-cell area without fill. Overflow is global-route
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
     - ``run01_first_layout.rst``
   * - 2
     - 06dab6f
     - sign-off (timing, layout, logic)
     - +1.40 (flow)
     - 0
     - +0.03 (flow)
     - 0
     - 0
     - see record
     - ``run02_frozen_outline.rst``
   * - 2b
     - 08fbf3e
     - whole sign-off (FAIL: ir, goals, record)
     - +0.955
     - 0
     - +0.005
     - 0
     - 0
     - 1,060,500
     - ``run03_signoff.rst``
   * - 3
     - e63d54d
     - whole sign-off, SIGNOFF PASS
     - +0.792
     - 0
     - +0.009
     - 0
     - 0
     - 1,070,779
     - ``run03_signoff.rst``
   * - 4
     - d102aca
     - whole sign-off, SIGNOFF PASS
     - +1.298
     - 0
     - +0.008
     - 0
     - 0
     - 1,064,645
     - ``run04_luminance_slice.rst``
   * - 6
     - 7408f40
     - whole sign-off, SIGNOFF PASS (12 bins)
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 971,949
     - ``run06_closure_12_bins.rst``
   * - 7
     - 17eb036
     - release 1.0: whole sign-off with ``--release``, SIGNOFF PASS
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 971,949
     - ``run07_release.rst``
   * - 8
     - e771a51
     - release 1.1 ECO on run 6's layout: whole sign-off, SIGNOFF FAIL on ``rtl`` alone
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 975,688
     - ``run08_eco.rst``
   * - 9
     - e3d927b
     - release 1.1 ECO: sign-off command with ``--record``, SIGNOFF PASS
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - see record
     - ``run09_eco_signoff.rst``
   * - 10
     - 2ee8c2f
     - release 1.1 ECO: whole sign-off with ``--record``, SIGNOFF PASS, every project check
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 975,641
     - ``run10_eco_signoff.rst``
   * - 11
     - 8a23e41
     - release 1.1: whole sign-off with ``--release``, SIGNOFF PASS
     - +1.269
     - 0
     - +0.029
     - 0
     - 0
     - 975,641
     - ``run11_release.rst``
   * - 12
     - c7e1ce3
     - 140 MHz trial with the release 1.1 RTL: whole layout, sign-off timing groups at both grades
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - ``run12_trial_140.rst``
   * - 13
     - f5150cd
     - whole sign-off with ``--record``: SIGNOFF PASS at 140 MHz, FAIL at 115 MHz on ``power`` and ``ir`` alone
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - ``run13_signoff.rst``
   * - 14
     - f5150cd and the 115 MHz workload
     - sign-off of the 115 MHz grade with ``--record`` on run 13's layout, SIGNOFF PASS
     - +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - ``run13_signoff.rst``
   * - 15
     - 885e60c
     - release 2.0: whole sign-off with ``--release`` at both grades, SIGNOFF PASS
     - +0.446 (140 MHz), +2.000 (115 MHz)
     - 0
     - +0.035
     - 0
     - 0
     - 977,288
     - ``run15_release.rst``
