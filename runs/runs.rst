Runs
====

Each row is a run that decided something. The record named in the last
column gives its paths, diagnosis and fix. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 250 ps setup uncertainty, before the
clock tree with ideal clocks unless the stage says otherwise. Area is the
standard-cell area without fill. Utilization counts cells and macros over
the L.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - synth-f4
     - synthesis, FINGERS 4
     - 0.14 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 37,200
     - 538,343
     - :doc:`first-synthesis`
   * - synth-f3
     - synthesis, FINGERS 3
     - 0.11 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 34,221
     - not recorded
     - :doc:`first-synthesis`
   * - synth-f2
     - synthesis, FINGERS 2
     - 0.06 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 31,124
     - not recorded
     - :doc:`first-synthesis`
   * - place-1
     - global placement, scan stitched, FINGERS 4
     - +0.604
     - 0
     - -0.680 (ideal clocks)
     - not run
     - not run
     - 42,673
     - 645,373
     - :doc:`first-synthesis`
   * - r11-100
     - floorplan, FINGERS 3, 51%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 34,221
     - 487,513
     - :doc:`west-leg-fit`
   * - r11-85
     - floorplan failed on purpose, 85% of the cell area
     - not run
     - not run
     - not run
     - not run
     - not run
     - 34,221
     - 487,513
     - :doc:`west-leg-fit`
   * - cts-stock
     - clock tree by the tree builder alone, FINGERS 4
     - +0.62 (estimate)
     - 0
     - +0.02, with 0.86 ns of skew spent on it
     - not run
     - not run
     - not recorded
     - not recorded
     - :doc:`clock-tree`
   * - route-1
     - sign-off, FINGERS 4, drawn trunk
     - +0.673
     - 0
     - +0.035
     - 1 gcell edge one track over the adjusted capacity, none over the tracks
     - 0
     - 43,077
     - 664,417
     - :doc:`first-signoff`
   * - route-2
     - sign-off, FINGERS 3, drawn trunk
     - +0.803
     - 0
     - +0.049
     - 1 gcell edge one track over the adjusted capacity, none over the tracks
     - 0
     - 39,732
     - 602,070
     - :doc:`first-signoff`
   * - signoff-3
     - sign-off of route-2's layout with the configuration's new entries, PASS
     - +0.803
     - 0
     - +0.049
     - as route-2
     - 0
     - 39,732
     - 602,070
     - :doc:`first-signoff`
   * - signoff-4
     - sign-off with reordered scan chains, electrical failed, stopped in drc
     - not recorded
     - 0
     - not recorded
     - 3 gcell edges one track over the adjusted capacity, none over the tracks
     - not run
     - not recorded
     - not recorded
     - :doc:`first-signoff`
   * - signoff-5
     - sign-off with reordered chains and design rules repaired on the global routes, PASS
     - +1.002
     - 0
     - +0.030
     - 1 gcell edge one track over the adjusted capacity, after 3 at the first route, none over the tracks
     - 0
     - 39,971
     - 607,178
     - :doc:`first-signoff`
   * - scan-ends
     - global placement, chains ending on reset registers
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 34,114
     - not recorded
     - :doc:`rtl-freeze`
   * - signoff-6
     - sign-off after the RUN fix from the review of the changes, notch at 0.295, PASS
     - +0.760
     - 0
     - +0.046
     - none over the tracks, busiest tile 0.95 of a layer's tracks
     - 0
     - 40,017
     - 604,121
     - :doc:`first-signoff`
   * - signoff-7-pre
     - sign-off of the base closure layout before the testbench knew ``BLOCK_CYCLES``, failed in bench and record
     - +0.757
     - 0
     - +0.066
     - none over the tracks, busiest tile 0.87 of a layer's tracks
     - 0
     - 40,157
     - 610,085
     - :doc:`base-closure`
   * - signoff-7
     - base closure at the fixed outline with the evidence periods, the stop fix and ``BLOCK_CYCLES``, PASS
     - +0.757
     - 0
     - +0.066
     - none over the tracks, busiest tile 0.87 of a layer's tracks
     - 0
     - 40,157
     - 610,085
     - :doc:`base-closure`
   * - synth-sttd
     - synthesis of the diversity revision, base netlist unchanged
     - -1.34 (estimate before repair, base -1.21)
     - -154.5 (estimate)
     - not run
     - not run
     - not run
     - 41,790
     - 615,744
     - :doc:`diversity-rtl`
   * - place-sttd
     - global placement of the diversity revision, stopped at scan stitching
     - not run
     - not run
     - not run
     - not run
     - not run
     - 41,790
     - 615,744
     - :doc:`diversity-rtl`
   * - place-sttd-2
     - global placement of the diversity revision with chain ends lent between strips
     - +0.560
     - 0
     - -0.671 (ideal clocks)
     - not run
     - not run
     - 47,578
     - 739,061
     - :doc:`sttd-closure`
   * - sttd-1
     - whole sign-off of the diversity revision in the base outline, recording its figures, PASS
     - +0.536
     - 0
     - +0.046
     - none after rerouting, busiest tile 0.96 of a layer's tracks
     - 0
     - 49,499
     - 778,149
     - :doc:`sttd-closure`
   * - signoff-7-release
     - first release run of the base revision, failed the record check on power (16.9 against 16.2 mW)
     - +0.757
     - 0
     - +0.066
     - as signoff-7
     - 0
     - 40,157
     - 610,085
     - :doc:`release-1.0`
   * - base-power
     - bench and power checks alone, recording the base power after the bench's changes
     - not run
     - not run
     - not run
     - not run
     - not run
     - 40,157
     - 610,085
     - :doc:`release-1.0`
   * - signoff-8
     - release run of the base revision, after the power figure was recorded again, PASS
     - +0.757
     - 0
     - +0.066
     - as signoff-7
     - 0
     - 40,157
     - 610,085
     - :doc:`release-1.0`
   * - sttd-2
     - release run of the diversity revision, PASS
     - +0.536
     - 0
     - +0.046
     - as sttd-1
     - 0
     - 49,499
     - 778,149
     - :doc:`release-1.0`
   * - ledger-1.0
     - clean build of release 1.0's files with the cell ledger, both revisions to GDS; same layouts as ``signoff-8`` and ``sttd-2`` (figures of ``sttd``)
     - as sttd-2
     - 0
     - as sttd-2
     - as sttd-2
     - not run
     - 49,499
     - 778,149
     - :doc:`area-recovery`
   * - recovery-1
     - ``sttd`` routed with synthesis buffers removed, shared SRAM ties, no wire-length cut and narrow setup and hold repairs; flow's extracted timing (base: 38,588 cells, 600,490 um2)
     - +0.319 (flow)
     - 0
     - +0.025 (flow)
     - none over the tracks, busiest tile 0.92 of a layer's tracks
     - not run
     - 47,442
     - 765,817 (60.07% of the L)
     - :doc:`area-recovery`
   * - recovery-2
     - ``recovery-1`` with power and area recovery on the ``sttd`` global routes, judged there; changed no cell
     - +0.063 (global route)
     - 0
     - +0.017 (global route)
     - not run
     - not run
     - 47,443
     - 765,824
     - :doc:`area-recovery`
   * - recovery-3
     - ``recovery-1`` with the register clusters driven by 4x buffers, ``sttd`` routed; flow's extracted timing (base: 38,683 cells, 595,508 um2); the layouts of ``c0f552b``
     - +0.258 (flow)
     - 0
     - +0.027 (flow)
     - none over the tracks, busiest tile 0.92 of a layer's tracks
     - not run
     - 47,609
     - 756,637 (59.77% of the L)
     - :doc:`area-recovery`
   * - slew-200
     - ``recovery-1`` with a leaf slew aim of 200 ps in place of ``recovery-3``'s change, ``sttd`` routed, left out
     - +0.252 (flow)
     - 0
     - +0.026 (flow)
     - none over the tracks, busiest tile 0.91 of a layer's tracks
     - not run
     - 47,313
     - 762,904 (59.98% of the L)
     - :doc:`area-recovery`
   * - try-1
     - sign-off slack, clocks, electrical, power, equivalence and structure on the ``recovery-3`` layouts, both revisions, PASS (figures of ``sttd``)
     - +0.202
     - 0
     - +0.034
     - not run
     - not run
     - 47,609
     - 756,637
     - :doc:`area-recovery`
   * - signoff-9
     - whole run with ``--record`` on the base layout of ``c0f552b``, PASS
     - +0.606
     - 0
     - +0.057
     - none over the tracks, busiest tile 0.87 of a layer's tracks
     - 0
     - 38,683
     - 595,508
     - :doc:`area-recovery`
   * - sttd-3
     - whole run with ``--record`` on the ``sttd`` layout of ``c0f552b``, PASS; floorplan check 45 of 45 at 59.8% of the L
     - +0.202
     - 0
     - +0.034
     - none over the tracks, busiest tile 0.92 of a layer's tracks
     - 0
     - 47,609
     - 756,637
     - :doc:`area-recovery`
   * - signoff-10
     - release run of the base revision on the layout of ``c0f552b``, PASS
     - +0.606
     - 0
     - +0.057
     - as signoff-9
     - 0
     - 38,683
     - 595,508
     - :doc:`release-1.1`
   * - sttd-4
     - release run of the diversity revision on the layout of ``c0f552b``, PASS
     - +0.202
     - 0
     - +0.034
     - as sttd-3
     - 0
     - 47,609
     - 756,637
     - :doc:`release-1.1`
   * - signoff-11
     - ``make signoff`` with the release bars in a clean clone of ``c69dad1``, base, PASS
     - +0.606
     - 0
     - +0.057
     - as signoff-9
     - 0
     - 38,683
     - 595,508
     - :doc:`release-1.1`
   * - sttd-5
     - the same run's diversity revision, PASS, then the pin comparison, PASS
     - +0.202
     - 0
     - +0.034
     - as sttd-3
     - 0
     - 47,609
     - 756,637
     - :doc:`release-1.1`
   * - eco-base-1
     - whole run of the ECO ``period_moves`` on the base block, first bench; 30 passed, record missing (no row yet)
     - +0.606
     - 0
     - +0.057
     - none (ECO's changed nets)
     - 0
     - 38,683
     - 595,501
     - :doc:`eco-period-moves`
   * - eco-sttd-1
     - the same on the ``sttd`` block; 30 passed, record missing
     - +0.202
     - 0
     - +0.034
     - none (ECO's changed nets)
     - 0
     - 47,613
     - 756,661
     - :doc:`eco-period-moves`
   * - signoff-12
     - whole run with ``--record`` of the base ECO configuration, before the tests of cut accesses and the commit sweep, PASS; own checks PASS
     - +0.606
     - 0
     - +0.057
     - none (ECO's changed nets)
     - 0
     - 38,683
     - 595,501
     - :doc:`eco-period-moves`
   * - sttd-6
     - the same for ``sttd``, PASS; own checks PASS, 59.8% of the L
     - +0.202
     - 0
     - +0.034
     - none (ECO's changed nets)
     - 0
     - 47,613
     - 756,661
     - :doc:`eco-period-moves`
   * - signoff-13
     - ``make signoff`` with the release bars in a clean clone of ``b4aa732``, base, PASS (31 passed); the long bench runs took the release 1.1 RTL by a Makefile fault and failed
     - +0.606
     - 0
     - +0.057
     - none (ECO's changed nets)
     - 0
     - 38,683
     - 595,501
     - :doc:`release-1.2`
   * - sttd-7
     - the same run's diversity revision, PASS (31 passed), then the pin comparison, PASS
     - +0.202
     - 0
     - +0.034
     - none (ECO's changed nets)
     - 0
     - 47,613
     - 756,661
     - :doc:`release-1.2`
   * - signoff-14
     - ``make signoff`` with the release bars in a clean clone of ``ab400e2``, base, PASS (31 passed); own checks, pins and long runs PASS
     - +0.606
     - 0
     - +0.057
     - none (ECO's changed nets)
     - 0
     - 38,683
     - 595,501
     - :doc:`release-1.2`
   * - sttd-8
     - the same run's diversity revision, PASS (31 passed)
     - +0.202
     - 0
     - +0.034
     - none (ECO's changed nets)
     - 0
     - 47,613
     - 756,661
     - :doc:`release-1.2`
   * - base4-synth-1
     - synthesis of ``base4``, the patched RTL at four fingers
     - estimate met
     - 0
     - not run
     - not run
     - not run
     - 37,497
     - 541,092
     - :doc:`base4-closure`
   * - base4-flow-1
     - ``base4`` through every stage to the stream, scripts unchanged (detailed route, flow's own timing)
     - +0.476
     - 0
     - +0.048
     - none (6 edges over the adjusted capacity, with free tracks)
     - 0
     - 42,433
     - 658,489
     - :doc:`base4-closure`
   * - base4-1
     - sign-off of ``base4-flow-1``, FAIL: layout, timing and decks pass (22 passed), the bench still at three fingers
     - +0.749
     - 0
     - +0.044
     - none
     - 0
     - 42,433
     - 658,489
     - :doc:`base4-closure`
   * - bench-base4-1
     - the sign-off's lock, design, bench, coverage and mutant checks of ``base4`` at four fingers, FAIL on mutants (25 of 30 against 26)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`base4-closure`
   * - base4-2
     - whole sign-off of the same layout with ``--record`` after the bench at four fingers, OPEN (28 passed, mutants 25 of 30 on the pending list); own checks and pins PASS
     - +0.749
     - 0
     - +0.044
     - none
     - 0
     - 42,433
     - 658,489
     - :doc:`base4-closure`
   * - signoff-15
     - ``make signoff`` with the release bars in a clean clone of ``851ad40``, base, PASS (31 passed); own checks, pins and long runs PASS
     - +0.606
     - 0
     - +0.057
     - none (ECO's changed nets)
     - 0
     - 38,683
     - 595,501
     - :doc:`release-1.3`
   * - sttd-9
     - the same run's diversity revision, PASS (31 passed)
     - +0.202
     - 0
     - +0.034
     - none (ECO's changed nets)
     - 0
     - 47,613
     - 756,661
     - :doc:`release-1.3`
   * - base4-3
     - the same run's ``base4``, FAIL on the mutants' pending row alone (29 passed); own checks and pins PASS
     - +0.749
     - 0
     - +0.044
     - none
     - 0
     - 42,433
     - 658,489
     - :doc:`release-1.3`
   * - base4-4
     - the sign-off's mutant check of ``base4`` alone with ``patience = 20``, OPEN: the same 25 of 30, each analysis stopped at the same limit as in ``base4-3``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`base4-closure`
   * - sttd4-synth-1
     - synthesis of ``sttd4``, the patched RTL with diversity at four fingers
     - estimate met
     - 0
     - not run
     - not run
     - not run
     - 49,657
     - 725,592
     - :doc:`sttd4-closure`
   * - sttd4-flow-1
     - ``sttd4`` to global route with the shipped scripts, stopped there on two drivers over their load limit
     - +0.037 (global routes)
     - 0
     - +0.031
     - none (54 edges over the adjusted capacity by 57 tracks, with free tracks)
     - not run
     - 56,409
     - 890,821
     - :doc:`sttd4-closure`
   * - sttd4-flow-2
     - ``sttd4`` through every stage to the stream, the electrical repair on the repaired routes repeated (detailed route, flow's own timing); floorplan check FAIL at 64.1% against 63.4%, other own checks and pins PASS
     - +0.204
     - 0
     - +0.035
     - none (38 edges over the adjusted capacity by 40 tracks, with free tracks)
     - 0
     - 56,410
     - 890,838
     - :doc:`sttd4-closure`
   * - sttd4-1
     - sign-off of ``sttd4-flow-2`` with the logic, layout, timing and deck groups, FAIL: 20 passed, power and IR without the four-finger diversity cases
     - +0.350
     - 0
     - +0.017
     - none
     - 0
     - 56,410
     - 890,838
     - :doc:`sttd4-closure`
   * - bench-sttd4-1
     - the sign-off's lock, design, bench, coverage and mutant checks of ``sttd4``, PASS (mutants 28 of 30 and 18 of 20)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`sttd4-closure`
   * - sttd4-2
     - whole sign-off of ``sttd4-flow-2`` with ``--record``, PASS (29 passed); own checks PASS but the floorplan check (64.1% against 63.4%), pins PASS
     - +0.350
     - 0
     - +0.017
     - none
     - 0
     - 56,410
     - 890,838
     - :doc:`sttd4-closure`
   * - signoff-16
     - ``make signoff`` with the release bars in a clean clone of ``34eb89b``, base, PASS (31 passed); own checks, pins and long runs PASS
     - +0.606
     - 0
     - +0.057
     - none (ECO's changed nets)
     - 0
     - 38,683
     - 595,501
     - :doc:`release-1.4`
   * - sttd-10
     - the same run's diversity revision, PASS (31 passed)
     - +0.202
     - 0
     - +0.034
     - none (ECO's changed nets)
     - 0
     - 47,613
     - 756,661
     - :doc:`release-1.4`
   * - base4-5
     - the same run's ``base4``, FAIL on the mutants' pending row alone (29 passed); own checks and pins PASS
     - +0.749
     - 0
     - +0.044
     - none
     - 0
     - 42,433
     - 658,489
     - :doc:`release-1.4`
   * - sttd4-3
     - the same run's ``sttd4``, PASS (30 passed); own checks PASS but the floorplan check (64.1% against 63.4%), pins PASS
     - +0.350
     - 0
     - +0.017
     - none
     - 0
     - 56,410
     - 890,838
     - :doc:`release-1.4`
   * - frozen-base-1
     - the frozen release 1.1 configuration, ``base``: lock, design and bench, FAIL on ``run/test=scheduler`` alone (case ``evidence_moves``, finding L1)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.4`
   * - frozen-sttd-1
     - the same for ``sttd``, FAIL on ``run/test=scheduler`` alone (case ``evidence_moves``, finding L1)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.4`
   * - frozen-base-2
     - ``frozen-base-1`` again with the pending row, OPEN on that item alone
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.4`
   * - frozen-sttd-2
     - ``frozen-sttd-1`` again with the pending row, OPEN on that item alone
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.4`
   * - base-flow-1
     - ``base`` of commit ``2881a91`` (the three mends) through every stage to the stream (detailed route, flow's own timing)
     - +0.362
     - 0
     - +0.045
     - none (1 edge over the adjusted capacity by 1 track, with free tracks)
     - 0
     - 39,592
     - 604,375
     - :doc:`release-1.5`
   * - sttd-flow-1
     - ``sttd`` of ``2881a91`` to the stream; floorplan check FAIL at 60.1% against 60%
     - +0.190
     - 0
     - +0.011
     - none, with free tracks
     - 0
     - 48,222
     - 766,121
     - :doc:`release-1.5`
   * - sttd4-flow-3
     - ``sttd4`` of ``2881a91`` to the stream
     - +0.231
     - 0
     - +0.043
     - none, with free tracks
     - 0
     - 56,941
     - 897,063
     - :doc:`release-1.5`
   * - base4-flow-2
     - ``base4`` of ``2881a91`` to the stream
     - +0.167
     - 0
     - +0.039
     - none, with free tracks
     - 0
     - 43,115
     - 666,520
     - :doc:`release-1.5`
   * - pre-base-1
     - whole sign-off of ``base-flow-1`` with ``--record``, PASS (29 passed); the four-state reset check of the routed netlist FAIL, ``scan_out[1]`` unknown after reset
     - +0.545
     - 0
     - +0.038
     - none
     - 0
     - 39,592
     - 604,375
     - :doc:`release-1.5`
   * - sttd-flow-2
     - ``sttd`` of ``59a4971`` (reset of the held read's flag), stopped at global route on ``pclk``'s fanout of 14 against 8
     - +0.053 (global routes)
     - 0
     - +0.033
     - none (141 edges over the adjusted capacity, with free tracks)
     - not run
     - 48,413
     - 766,867
     - :doc:`release-1.5`
   * - sttd4-flow-4
     - ``sttd4`` of ``59a4971`` to the stream
     - +0.203
     - 0
     - +0.022
     - none, with free tracks
     - 0
     - 57,309
     - 899,781
     - :doc:`release-1.5`
   * - mut-base-1
     - the sign-off's bench and mutant checks of ``base`` on ``59a4971``, PASS; control survivor 96 (rule 3's fixed-code compare) left
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.5`
   * - sttd-flow-3
     - ``sttd`` of ``5e830e5`` (``pclk``'s net split at the clock tree) to the stream; floorplan check FAIL at 60.1% against 60%
     - +0.279
     - 0
     - +0.036
     - none (141 edges over the adjusted capacity by 179 tracks, with free tracks)
     - 0
     - 48,397
     - 766,784
     - :doc:`release-1.5`
   * - base4-flow-3
     - ``base4`` of ``5e830e5`` to the stream
     - +0.509
     - 0
     - +0.046
     - none (1 edge over by 1 track, with free tracks)
     - 0
     - 43,006
     - 665,134
     - :doc:`release-1.5`
   * - base-flow-2
     - ``base`` of ``5e830e5`` to the stream
     - +0.494
     - 0
     - +0.029
     - none (1 edge over by 1 track, with free tracks)
     - 0
     - 39,374
     - 602,847
     - :doc:`release-1.5`
   * - sttd4-flow-5
     - ``sttd4`` of ``5e830e5`` to the stream, the same block as ``sttd4-flow-4``; floorplan check FAIL at 64.4% against 63.4%
     - +0.203
     - 0
     - +0.022
     - none (69 edges over the adjusted capacity by 73 tracks, with free tracks)
     - 0
     - 57,309
     - 899,781
     - :doc:`release-1.5`
   * - pre-sttd-1
     - whole sign-off of ``sttd-flow-3`` with ``--record`` and the bench of ``a56df38``, PASS (29 passed); own checks PASS but the floorplan check and the clock check's refusal of the placed block, whose grep looked for W0 alone
     - +0.474
     - 0
     - +0.031
     - none
     - 0
     - 48,397
     - 766,784
     - :doc:`release-1.5`
   * - mut-t3-base
     - the sign-off's bench and mutant checks of ``base`` with the case ``split_parent``, PASS; mutant 96 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.5`
   * - base4-6
     - whole sign-off of ``base4-flow-3`` with ``--record``, OPEN on the mutants' pending row alone (28 passed); own checks PASS
     - +0.581
     - 0
     - +0.047
     - none
     - 0
     - 43,006
     - 665,134
     - :doc:`release-1.5`
   * - sttd4-4
     - whole sign-off of ``sttd4-flow-5`` with ``--record``, PASS (29 passed); own checks PASS but the floorplan check (64.4% against 63.4%)
     - +0.338
     - 0
     - +0.021
     - none
     - 0
     - 57,309
     - 899,781
     - :doc:`release-1.5`
   * - sttd-11
     - whole sign-off of ``sttd-flow-3`` with ``--record``, PASS (29 passed); own checks PASS but the floorplan check (60.1% against 60%)
     - +0.474
     - 0
     - +0.031
     - none
     - 0
     - 48,397
     - 766,784
     - :doc:`release-1.5`
   * - signoff-17
     - whole sign-off of ``base-flow-2`` with ``--record``, PASS (29 passed); own checks PASS
     - +0.643
     - 0
     - +0.052
     - none
     - 0
     - 39,374
     - 602,847
     - :doc:`release-1.5`
   * - pins-15
     - ``make check-pins`` on the four routed blocks, PASS (172 pins equal), the moved pin refused
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.5`
   * - long-15
     - ``make signoff-long``: bench in the simulator and from random starts in Verilator on all four, the 19 first-draw ``sttd`` mutants, the differential runs of the survivors, PASS (every check and every damaged copy)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.5`
   * - views-15
     - ``make views`` on the four routed blocks, PASS (27 checks each), the damaged abstract refused
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.5`
   * - ci-15
     - ``.ci/run`` in a clean clone of ``4b3eb32`` with an empty home folder, PASS in 17.9 minutes; the four bench, coverage and mutant checks PARTIAL, ``base4`` open on its mutants row
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.5`
