Four-finger derivative closure
==============================

The ``base4`` derivative was built in the base revision's fixed outline,
with the same macro placement and the same pins, from the RTL of release
1.2 at four fingers. Make applies the ECO patch ``period_moves`` to a copy
of the release 1.1 sources, as for the ECO's blocks, and synthesizes the
copy with ``OVSF_RAKE_FOUR_FINGERS`` defined. The floorplan, placement,
clock tree and routing scripts are the base's, and none of them changed.
The three-finger netlists of ``base`` and ``sttd`` synthesize byte for byte
as before the define was added, and the routed DEFs of release 1.1 and of
the ECO hash as in ``signoff-14`` and ``sttd-8``.

Run ``base4-flow-1``
--------------------

The first pass ran through every stage without a stop and without a
change to the scripts. The four FHT lanes line up along the channel
between the two rows of working banks, from west to east, and lane 3 sits
at the channel's east end beside the east leg (median cell at x 1,447 um,
against 987 um for lane 2). The estimator (median x 1,595 um, y 707 um)
and the combiner (x 1,610 um, y 344 um) fill the east leg below the notch,
as in ``base``. The placement picture shows the channels filled at low
density, with no cluster that blocks one.

Global routing met the usual pattern of this outline. The first pass
overflowed on 2,247 gcell edges, and
the extra iterations and the incremental passes brought that to 6 edges
over the adjusted capacity by 6 tracks, all with free tracks left, against
12 edges and 16 tracks for ``base`` and 18 and 18 for ``sttd``.

Detailed routing began with 321 violations and ended with none after its
sixth pass (321, 25, 12, 9, 8, 0). The congestion map of the routed block peaks at 0.90 of a
layer's tracks in one tile, with no full tile on any layer.

===============================  ======  ===============  ==========  ==============  =====================
Stage                            Cells   Cell area (um2)  Over the L  Setup WNS (ns)  Hold WNS (ns)
===============================  ======  ===============  ==========  ==============  =====================
Synthesis                        37,497  541,092          52.8%       estimate met    not run
Global placement, scan stitched  41,054  635,443          55.8%       +0.692          -0.604 (ideal clocks)
Clock tree                       42,188  656,127          56.5%       +0.482          +0.047
Global route                     42,433  658,489          56.6%       +0.045          +0.039
Detailed route                   42,433  658,489          56.6%       +0.476          +0.048
===============================  ======  ===============  ==========  ==============  =====================

Setup reads worse at global route than before and after it, as it does
for the other revisions, because the router's estimate of the wires is
pessimistic. The layout went on to detailed routing with all timing met.

Run ``base4-1``
---------------

The first whole sign-off of this layout passed every layout, timing and
deck check. The bench, its gate-level runs, coverage, mutants and the power
and IR checks failed, because the testbench then still checked three
fingers (the ID register, ``DELAY3`` and every case's expected symbols).
This is finding F4-1 of the design review. The goals and the record had
no figure from the bench and no row yet::

    ERROR [apb] cycle 94: read 0x000 (ID): 0x4f565204, expected 0x4f565203 under mask 0xffffffff
    SIGNOFF FAIL ovsf_rake-base4 (not signed off): 22 passed; failed: bench, coverage, mutants,
    gatesim, power, ir, goals, record

Worst paths
~~~~~~~~~~~

From the sign-off's timing reports of ``base4-1``.

=====  ======  =====  =========================================  =====================================================  ======
Mode   Corner  Check  Start point                                End point                                              Slack
=====  ======  =====  =========================================  =====================================================  ======
func   slow    setup  ``u_combiner.operand_weight[17]``          ``u_combiner.product_ii[0][29]``                       +0.749
func   slow    hold   ``u_combiner.queue_count[1]``              ``u_fht_engine.g_lane[3].u_lane.pair_b_word[28]``      +0.252
func   fast    hold   ``u_combiner.queue_count[1]``              ``u_fht_engine.g_lane[3].u_lane.pair_b_word[28]``      +0.045
shift  fast    hold   (the same path)                                                                                   +0.044
=====  ======  =====  =========================================  =====================================================  ======

The worst setup path is the combiner's multiplier, as in ``base``, and
the fourth finger does not lengthen it: its weight takes the second pass
of the second multiplier, which is idle at three fingers. The worst hold
path ends in the new lane 3, whose pair registers hold while the combiner
stalls the FHT side. It meets by 45 ps at the fast corner, between the
base revision's 57 ps and the ``sttd`` revision's 34 ps, so no fix was
made.

Run ``base4-2``
---------------

After the bench learned four fingers (finding F4-1) and the two new
interface tests were added, the whole sign-off of the same layout ran again
with ``--record``, through ``make signoff-revision REVISION=base4``. Every
check passed but the mutants::

    OPEN  mutants      1 of 2 items passed, 420 s
    SIGNOFF OPEN ovsf_rake-base4 (not signed off): 28 passed; open: mutants; not
    applicable: frozen, rebuilt, levels, faults, record

The mutant check over all modules caught 25 of 30 against 26. The five
survivors are equivalent at the ports at four fingers, and the check's
bounded proof leaves them undecided. The row stands in ``signoff/pending``
as a tool item, and the verification notes (section on the four-finger
derivative) give each survivor's reason and the differential runs that
stand in. The project's own checks passed on the routed block: the
floorplan check (56.6% of the L against 60%), the clock and SRAM hold
report at both corners, the empty TopMetal2, scan shift through every chain
and the four-state reset of the RTL and both netlists. The pins equal those
of ``base``.

Beside the base revision
~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ==========================  ==========================
Figure                                ``base`` (``signoff-12``)   ``base4`` (``base4-2``)
====================================  ==========================  ==========================
Synthesized cells (sign-off's count)  34,444                      37,488
Routed cells                          38,683                      42,433
Cell area, routed (um2)               595,501                     658,489
Utilization over the L, routed        54.6%                       56.6%
Setup slack (ns)                      +0.606                      +0.749
Hold slack (ns)                       +0.057                      +0.044
Block time, workload (cycles)         4,651                       4,651
Block time, worst list (cycles)       5,667                       5,667
Power, workload (mW)                  16.1                        18.0
Static IR drop                        0.051%                      0.072%
Wire length (m)                       2.34                        2.67
DRC, LVS                              clean                       clean
====================================  ==========================  ==========================

No fix was needed
~~~~~~~~~~~~~~~~~

Timing met at every corner and mode on the first pass, so nothing was
changed. The flow's own report after detailed routing (+0.476 ns) reads
0.27 ns worse than the sign-off's extraction (+0.749 ns), as it does for
``base``.

Run ``base4-4``
---------------

The mutant check of ``base4`` was run alone again with ``patience = 20`` in
its configuration, since a time-out had stopped the set-aside analysis of
four survivors in ``base4-3``. The command lines of that run carried the
same processor limits as before, ``prlimit --cpu=13`` for the set-aside
analysis and ``prlimit --cpu=20`` for the bounded proof, and each analysis
stopped where it had, for example for mutant 15::

    Output 0 of miter "proof_proof_miter" was asserted in frame 0. Time =     0.01 sec
    154 : ... 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 2 3 41 155    237    89     12.26 sec

The first line is the bounded proof, refuted because the SRAM's read
enable is an output of the cut design. The second is the last line of the
set-aside analysis before its limit. The verdict stayed at 25 of 30, so
the setting was not kept. The verification notes, section on the
four-finger derivative, give the analyses of all five survivors.
