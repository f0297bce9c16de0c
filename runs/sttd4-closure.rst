Diversity derivative closure at four fingers
============================================

The ``sttd4`` derivative was built in the base revision's fixed outline,
with the same macro placement and the same pins, from the RTL of release
1.2 with both ``OVSF_RAKE_STTD`` and ``OVSF_RAKE_FOUR_FINGERS`` defined.
Make applies the ECO patch ``period_moves`` to a copy of the release 1.1
sources and synthesizes the copy, as for ``base4``. The specification's
section on the diversity derivative at four fingers estimated the routed
block at 64.1% of the L and derived the floorplan check's bound for it,
63.4%, before the first layout run.

Run ``sttd4-synth-1``
---------------------

Synthesis gave 49,657 cells (6,555 registers) and 725,592 um2 of cell
area, 58.8% of the L with the SRAMs, and met the clock by its estimate of
the layout with 0.18 ns to spare. Against ``sttd`` from the same patched
RTL that is 7,600 cells (18.1%) and 107,671 um2 more. The pair combiner's
fourth multiplier and queue bits, the fourth second estimate, FHT lane 3,
the fourth squarer and finger 3 hold the 874 added registers.

Run ``sttd4-flow-1``
--------------------

The first pass used the shipped scripts and settings unchanged. The
placement put 62.9% of the L in cells, with the lane channel, finger band,
bend and east leg at 0.527, 0.506, 0.532 and 0.452 of their usable area
(``scripts/region_density.py``). The placer spread the added logic into
the east leg far more than the plan's estimate had it (0.362 there), so
the three regions west of the notch came out below the estimate's 0.57 to
0.59. The clock tree added 1,850 cells and left setup +0.149 ns and hold
+0.048 ns.

Global routing overflowed on 13,954 gcell edges in its first routes, as
every block of this outline does, and its extra iterations brought that
to 54 edges over the adjusted capacity by 57 tracks, all with free tracks
left, against 18 for ``sttd`` and 6 for ``base4``. The hot spots are where
north-south wires must pass the strips, since Metal1 to Metal4 are blocked
over them:

===============================================  =====  =========
Place                                            Edges  Direction
===============================================  =====  =========
Column gap between the wide strips (x 824-854)   35     mostly vertical
East end of the strips in the bend (x 1,638)     8      both
Gap between the energy strips (x 723-753)        5      vertical
East end of the energy row (x 1,170)             2      vertical
Others                                           4      both
===============================================  =====  =========

The column gap carries the working banks' words between the lane channel
and the finger band, and the energy banks' words to the energy update in
the bend. The tightest place was in the east leg at (2,044.8, 360.0) um, at
112% of what detailed routing can fill, and 0.1% of the die was above
100%. Timing on the global routes, after hold and setup repair there, was
+0.037 ns and +0.031 ns.

The stage then stopped on two drivers over their load limit::

    rebuffer5513/X                          0.30    0.35   -0.05 (VIOLATED)
    max_cap10999/X                          0.30    0.35   -0.05 (VIOLATED)
    flow: FAIL pins stay over their slew, load or fanout limits on the global routes

Both had been added by the electrical repair that follows setup repair,
and their routes were then taken round the congestion and came out
longer. The repair ran once. It now runs again while faults remain, up to
three rounds, and the second round cleared both. The shipped blocks never
reach a second round, and their DEFs rebuilt with the same hashes
(``148b04c7``, ``ed957ae1`` and ``0509cd3c``).

Run ``sttd4-flow-2``
--------------------

With the repair repeated, the flow ran to the stream. Global routing ended
with 38 edges over the adjusted capacity by 40 tracks, all with free
tracks. Detailed routing began with 472 violations and ended with none
after its eighth pass (472, 96, 63, 44, 39, 9, 1, 0), with no antenna
violation. The congestion map of the routed block peaks at 0.99 of a
layer's tracks in one tile, with no full tile. No region needed a change
of density, padding or channel, and timing was met without an ECO.

===============================  ======  ===============  ==========  ==============  =====================
Stage                            Cells   Cell area (um2)  Over the L  Setup WNS (ns)  Hold WNS (ns)
===============================  ======  ===============  ==========  ==============  =====================
Synthesis                        49,657  725,592          58.8%       estimate met    not run
Global placement, scan stitched  54,259  854,142          62.9%       +0.526          -0.686 (ideal clocks)
Clock tree                       56,130  888,198          64.0%       +0.149          +0.048
Global route                     56,410  890,838          64.1%       +0.037          +0.031
Detailed route                   56,410  890,838          64.1%       +0.204          +0.035
===============================  ======  ===============  ==========  ==============  =====================

The routed regions hold 0.549 (lane channel), 0.523 (finger band), 0.565
(bend) and 0.471 (east leg) of their usable area, all above the densest
region of ``sttd`` (0.499 routed, 0.483 placed) on which the plan's bound
rests, and they routed with no violation.

Floorplan check
---------------

The routed block fails the floorplan check on utilization alone::

    check: FAIL placed_utilization: 64.1% of the L (890838 um2 of cells, 1088181 um2 of macros), at most 63.4%

Every other floorplan, keep-out, pin, layer, grid and scan item passes.
The bound was derived before the first run from the densest region that
had routed, so it shows a density that can route, not the most that can.
It stays as derived, because a bound taken from this result would be no
derivation, and the miss stands listed with its figure (64.1% against
63.4%, about 22,000 um2 of cells over). The layout's own additions are
those of ``sttd`` in kind: scan flops (95,147 um2), the timing-driven
placement's buffers (43,558 um2, which the area recovery record traces
in ``sttd`` to the fanout of the wide operand and product registers of
the pairwise multipliers) and the clock tree (33,710 um2). The settings that kept less of the
placement's buffering gave more area on ``sttd`` at release 1.1 (tools
notes), so no area recovery was tried here.

Run ``sttd4-1``
---------------

Sign-off of ``sttd4-flow-2`` with the logic, layout, timing and deck
groups, before the bench had cases at four fingers with diversity. Every
check of those groups passed except power and IR, which need the
workload's run on the final netlist and stopped on its missing case
files::

    ERROR power        0 of 1 items passed, 260 s
            error run: the workload test=sttd_workload fails on the final netlist: BENCH FAIL: 5 errors in run sttd_workload, after: %Warning: tests/cases/base4_sttd_workload/expected.hex:0: $readmem file not found

The worst paths of the sign-off's timing:

=====  ==========  ======  ==========  ===================================================  =====================================================
Mode   Corner      Check   Slack (ns)  From                                                 To
=====  ==========  ======  ==========  ===================================================  =====================================================
func   slow        setup   +0.350      ``u_block_seq.write_bank``                           ``u_capture0_ram`` (data in)
func   slow        hold    +0.185      ``u_pair_store.bank0_word[59]``                      ``u_fht_engine.g_lane[3].u_lane.capture0_word[11]``
func   fast        hold    +0.017      ``u_pair_combiner.g_place[1].second[56]``            ``u_fht_engine.g_lane[1].u_lane.first[24]``
shift  fast        hold    +0.017      the same path
=====  ==========  ======  ==========  ===================================================  =====================================================

Run ``bench-sttd4-1``
---------------------

The sign-off's lock, design, bench, coverage and mutant checks of ``sttd4``
passed once the model had generated the diversity cases at four fingers
(review finding S4-1, the verification notes, section on the four-finger
diversity derivative). The worst list took 5,767 cycles a block and the
workload 4,651, with no dropped symbol. Lines are covered to 99.7% and
branches to 98.3%. The mutant check caught 28 of 30 over all modules and 18
of 20 in control logic. Its four survivors change no port, and the
differential runs found no difference at any output in 32,000,000 cycles
each.

Run ``sttd4-2``
---------------

The whole sign-off of ``sttd4-flow-2`` with ``--record`` passed::

    SIGNOFF PASS ovsf_rake-sttd4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No violation was left for an ECO stage to fix, so ``sttd4`` ships the
routed database of ``sttd4-flow-2`` as it is. The project's own checks on
the routed block passed (clocks and SRAM hold at both corners, TopMetal2,
scan shift through all eight chains, the four-state reset of the RTL and
both netlists) except the floorplan check, on utilization alone, and the
pins equal those of ``base``.

====================================  ==========================  ==========================
Figure                                ``sttd`` (``sttd-6``)       ``sttd4`` (``sttd4-2``)
====================================  ==========================  ==========================
Synthesized cells (sign-off's count)  42,048                      49,648
Routed cells                          47,613                      56,410
Cell area, routed (um2)               756,661                     890,838
Utilization over the L, routed        59.8%                       64.1%
Setup slack (ns)                      +0.202                      +0.350
Hold slack (ns)                       +0.034                      +0.017
Block time, workload (cycles)         4,651                       4,651
Block time, worst list (cycles)       5,767                       5,767
Power, workload (mW)                  16.8                        18.9
Static IR drop                        0.098%                      0.143%
Wire length (m)                       3.26                        3.92
DRC, LVS                              clean                       clean
====================================  ==========================  ==========================

The fourth finger costs 2.1 mW on the workload. By the sign-off's split,
the clock tree takes 0.76 mW more (5.48 against 4.72 mW), the registers
0.77 mW (8.25 against 7.48), the logic 0.38 mW and the SRAMs 0.19 mW
(``sttd`` figures from ``sttd-9``).
