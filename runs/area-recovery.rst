Area recovery for release 1.1
=============================

Release 1.0 signed off both revisions, but the routed ``sttd`` block took
60.5% of the L against the floorplan check's bound of 60%, and the layout
added far more cells than the function and the scan need: 117,807 um2 on
the base netlist and 162,162 um2 on the ``sttd`` netlist. These runs found
where that area went, removed it at its causes in the fixed outline, and
signed both revisions off again. The die, notch, macro places, pins, power
grid, scan chains, constraints, uncertainty and derates are those of
release 1.0, and so are the clock tree's trunk, heads, gates, pads and
levels. The RTL and the testbench did not change.

Every layout here was built with eight threads. The flow from the netlist
to the stream takes under a minute and a half a revision.

How the area was counted
------------------------

Each layout step now leaves every instance with its master in the stage's
ledger, and ``scripts/area_ledger.py`` (``make area``) compares each
snapshot with the one before and books each added, removed and resized
cell to a class. Fill cells are left out, as the floorplan check leaves
them out. The classes add up to the routed block's cell area, or the script
fails; it also fails on a damaged ledger, which ``make area`` shows on a
copy with a line cut short. The synthesized netlist's area here is that of
the netlist as the floorplan reads it (492,278 and 615,987 um2), which
differs from the synthesis report's 492,068 and 615,744 um2 by its own count
of the same cells.

The tables below were written by that script. The "before" table comes from
a clean build of commit ``59d3605`` (release 1.0's files) with only the
ledger added (run ``ledger-1.0``): base's routed DEF hashes as in release
1.0, and ``sttd``'s routed block has the same 49,499 cells and 778,149 um2.
The "after" table comes from the layouts of commit ``c0f552b``, which the
runs ``signoff-9``, ``sttd-3``, ``signoff-10`` and ``sttd-4`` read.

In each cell of the count columns, + is cells added, - removed and ~
resized (with how many of those went to a larger size). The area is the
class's net change.

Before, release 1.0 (``ledger-1.0``)::

    ====================================  =========================  ===========================  ========  ========
    class                                 base cells                 sttd cells                   base um2  sttd um2
    ====================================  =========================  ===========================  ========  ========
    scan flops                            ~4375 (4375 up)            ~5681 (5681 up)              +63,504   +82,461
    synthesis buffers                     -1440                      -1639                        -10,712   -12,066
    tie cells                             +1622                      +1590                        +11,772   +11,540
    port buffers                          +162                       +164                         +1,176    +1,190
    scan enable trees                     +1                         +2                           +15       +29
    timing-driven placement               +4224 ~797 (134 up)        +5241 ~991 (320 up)          +29,246   +38,854
    design repair: wire length            +1317                      +2120                        +9,894    +15,606
    design repair: slew, load and fanout  +324 -393 ~164 (14 up)     +438 -373 ~404 (36 up)       -1,843    -2,832
    setup repair                          +1003 -2170 ~602 (400 up)  +1399 -3166 ~1688 (1130 up)  -8,718    -11,511
    hold buffers                          +12 ~20 (20 up)            +496 ~30 (27 up)             +279      +4,135
    clock tree                            +955                       +1353                        +22,070   +34,098
    design repair on global routes        +142 ~34 (14 up)           +93 ~87 (71 up)              +1,125    +884
    final sizing before detailed routing  0                          ~506 (196 up)                +0        -225
    antenna diodes                        0                          0                            +0        +0
    synthesized netlist                   34,398                     41,781                       492,278   615,987
    routed block                          40,157                     49,499                       610,085   778,149
    added by the layout                   +5,759                     +7,718                       +117,807  +162,162
    ====================================  =========================  ===========================  ========  ========

After, release 1.1 (layouts of ``c0f552b``)::

    ====================================  =======================  =========================  ========  ========
    class                                 base cells               sttd cells                 base um2  sttd um2
    ====================================  =======================  =========================  ========  ========
    scan flops                            ~4375 (4375 up)          ~5681 (5681 up)            +63,504   +82,461
    synthesis buffers                     -2106                    -2071                      -16,497   -16,348
    tie cells                             +271 -1                  +267 -1                    +1,960    +1,931
    port buffers                          +162                     +164                       +1,176    +1,190
    scan enable trees                     +2                       +2                         +29       +29
    timing-driven placement               +4581 ~252 (147 up)      +5527 ~670 (452 up)        +33,677   +43,165
    design repair: wire length            0                        0                          +0        +0
    design repair: slew, load and fanout  +309 ~25 (7 up)          +307 ~91 (41 up)           +2,322    +2,250
    setup repair                          +491 -680 ~444 (160 up)  +1025 -1145 ~944 (381 up)  -3,402    -4,084
    hold buffers                          +15 ~18 (18 up)          +67 ~28 (28 up)            +267      +793
    clock tree                            +1023                    +1486                      +18,331   +27,470
    design repair on global routes        +218 ~53 (29 up)         +200 ~101 (71 up)          +1,863    +1,735
    final sizing before detailed routing  0                        ~17 (17 up)                +0        +60
    antenna diodes                        0                        0                          +0        +0
    synthesized netlist                   34,398                   41,781                     492,278   615,987
    routed block                          38,683                   47,609                     595,508   756,637
    added by the layout                   +4,285                   +5,828                     +103,230  +140,650
    ====================================  =======================  =========================  ========  ========

``make area`` also prints the table step by step for each revision.

Where ``sttd``'s extra area went
--------------------------------

In release 1.0 the layout added 44,355 um2 more to ``sttd`` than to the
base. The scan flops of its 1,306 more registers explain 18,957 um2 of it.
The rest, by the same classes:

==================================  ========  ====================================================
Class                               um2       Why ``sttd`` took more
==================================  ========  ====================================================
Clock tree                          +12,028   34 clock gates against 15 and 1,306 more registers,
                                              spread over the combiner area: 1,109 leaf-tree cells
                                              against 709, 318 of them 16x buffers against 169
Timing-driven placement             +9,608    the diversity logic's wide operand and product
                                              registers fan out to the pairwise multipliers: 5,241
                                              buffers against 4,224
Design repair: wire length          +5,712    2,120 buffers at 400 um against 1,317, on the longer
                                              nets between the pair store, the estimator and the
                                              pair combiner
Hold buffers                        +3,856    the global-route stage, which ran its repairs since
                                              setup read -0.122 ns there, padded 487 ends near the
                                              hold margin; the base ran no repair there
Setup repair and the others         -5,806    more synthesis buffers to take out, and tie, design
                                              and final sizing differences
==================================  ========  ====================================================

Causes and changes
------------------

The layout tool's messages that pointed at each cause are quoted in the
Tools notes, section "Area recovery: the messages that named the causes".
Every change below went into one run, ``recovery-1``, judged at placement
and global route before detailed routing, and then the two further attempts
that the ``sttd`` figure called for.

Synthesis buffers
    The placement reported about 1,400 buffers that synthesis had chosen
    before the cells had places, which pull the first placement and, with
    it, the scan order. The placement stage now removes them before the
    first global placement (1,439 base, 1,292 ``sttd``). The later repairs
    buffer again on real places. On the ``sttd`` placement this saved 511
    um2 alone and 1,524 um2 together with the wire change below.

Tie cells
    Every tie cell drove one pin: the SRAM wrappers tie each SRAM's bit
    masks high and its BIST inputs and unused data bits low, about 170 pins
    an SRAM side by side along its pin edge, and the design repair gave each
    pin a tie cell of its own (1,622 and 1,590). The placement now shares a
    tie cell among up to eight pins of one value within 40 um along the edge
    (``flow/ties.tcl``), which covers four bits of the widest SRAM, places it
    just outside the edge and sets it and its net dont_touch. 271 and 267
    tie cells remain: 9,812 and 9,609 um2 less.

Wire buffering at a fixed length
    The design repair after placement cut every wire at 400 um and warned
    that a limit under about 2,960 um only adds delay: 1,317 and 2,120
    buffers went in for length alone. Without the limit the repair buffers
    for slew, load and fanout only: 9,894 and 15,606 um2 less. The setup
    repair then takes out fewer buffers (5,316 and 7,427 um2 less removed),
    and the timing-driven placement buffers what the synthesis buffers did
    (4,431 and 4,311 um2 more).

Upsizing on paths that met
    The setup repair after the clock tree and the one on the global routes
    resized 1,904 and 758 ``sttd`` cells, most on paths that met, as the
    tool reported. Both now change the cells of failing paths alone (a hook
    in ``tools/``). The placement's own setup repair keeps the full repair:
    with the narrow one the ``sttd`` placement stayed 2.78 ns short, since
    its worst path, in the pair combiner, needs hundreds of cells sized up.

Hold buffers beyond what the fast corner needs
    On the ``sttd`` global routes 38 ends missed hold by at most 6 ps, and
    the repair added 487 buffers and left 0.087 ns of hold slack, against a
    margin of 0.03 ns. Tried alone on the same clock tree stage, a repair
    that pads only the ends below the margin needed 39 buffers and left
    0.033 ns. The clock-tree and global-route stages now repair so (a hook
    in ``tools/``), and the global-route stage repairs hold and setup each
    only where that slack is negative. The margins stay as the run records
    derived them, 0.05 ns after the tree and 0.03 ns on the global routes;
    the sign-off hold slack of +0.057 and +0.034 ns below shows that they
    still hold. The ``sttd`` hold buffers fell from 4,135 to 793 um2.

The global-route stage also repairs slew and load once more where the
repaired routes left a driver under its load: with the narrow setup repair,
one buffer of ``sttd`` drove 0.34 pF against its limit of 0.30 pF after the
incremental route.

Attempts at ``sttd``'s utilization
----------------------------------

============  ======================================================  ===========  ============  ========
Run           Change                                                  sttd (um2)   Over the L    base um2
============  ======================================================  ===========  ============  ========
ledger-1.0    release 1.0 with the ledger                             778,149      60.47%        610,085
recovery-1    the five changes above                                  765,817      60.07%        600,490
recovery-2    power and area recovery on paths with slack             765,824      60.07%        not run
recovery-3    register clusters driven by the smallest leaf cell      756,637      59.77%        595,508
============  ======================================================  ===========  ============  ========

``recovery-2`` gave the spare setup slack back for area and power on the
global routes of ``recovery-1``: the repair found nothing to take back
(setup slack 0.063 ns, every move taken back), and on the placement it
saved 1,397 um2. The cells outside the clock tree are almost all of the
smallest size (44,742 of the 46,283 ``sttd`` cells outside the clock tree
after the global route, tie cells counted with them), so sizing holds
little. It was left out. Two settings of the timing-driven
placement, one that keeps none of its buffering and one that keeps only the
buffering of its later pass, gave 2,300 and 2,900 um2 more on ``sttd``, and
a sizing that spends slack for area 700 um2 more; they were left out too.

``recovery-3`` looked at the clock tree, which had grown from 34,098 to
36,896 um2 in ``recovery-1``. Its leaves drive clusters of up to eight
register clock pins, 7.5 on average over 83 to 118 um of wire, and the tree
builder had given 248 of them a 16x buffer and 422 an 8x one, to even out
loads. Driven by the 4x buffer, the smallest cell of the leaf list, the
clusters meet the tree's slew aim of 103.6 ps (105 ps at most at a register
on the placement estimate), with 916 leaf drivers in place of 759. The
trunk, the heads, the gates, the pads and the levels stay; only the cell
that drives each cluster changed. A slew aim of 200 ps instead, tried on the
same placement, gave 762,904 um2 (59.98%) and was left out, since it leaves
almost no room under the bound and moves the register clock slew towards
the sign-off's limit of 150 ps at the typical corner.

Sign-off
--------

``signoff-9`` and ``sttd-3`` were whole runs with ``--record`` on the
layouts of ``c0f552b``, and ``signoff-10`` and ``sttd-4`` the release runs
that followed (the record Release 1.1 gives those). ``signoff-9`` and
``sttd-3`` passed::

    SIGNOFF PASS ovsf_rake-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ovsf_rake-sttd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed after each: the floorplan check 45 of 45
(``sttd``: ``placed_utilization: 59.8% of the L (756637 um2 of cells,
1088181 um2 of macros), at most 60%``), the clock and SRAM hold report 30
of 30 at each corner, the empty TopMetal2, scan shift through every chain
of the routed netlist and the four-state reset, each refusing its damaged
input. Before them, a partial run of both (``try-1``: slack, clocks,
electrical, power, equivalence and structure) passed on the same layouts.

Worst paths
~~~~~~~~~~~

From ``signoff-9`` and ``sttd-3``, with extracted parasitics and 5% derates.
The shift mode's worst setup is the reset's path to a clock gate's enable at
the 25 MHz scan clock. The sign-off's setup figure is the worst of setup and
recovery, and recovery from ``rst_n`` into the reset synchronizer (+0.606
ns) sets it for the base.

====  =====  =====  ======  ==============================================================  ========================================================  ======
Rev.  Mode   Check  Corner  Start point                                                     End point                                                 Slack
====  =====  =====  ======  ==============================================================  ========================================================  ======
base  func   setup  slow    ``u_fht_engine.from_capture1``                                  ``u_fht_engine.g_lane[2].u_lane.difference[15]``          +0.762
base  func   setup  fast    ``sym_ready``                                                   ``u_sym_queue.sym_i[14]``                                 +2.494
base  shift  setup  slow    ``rst_n``                                                       ``u_delay_line.u_sequence_gate.u_cell/GATE``              +12.08
base  shift  setup  fast    ``rst_n``                                                       ``u_delay_line.u_sequence_gate.u_cell/GATE``              +16.78
base  func   hold   slow    ``u_chan_est.update_finger[0]``                                 ``u_chan_est.pilot_q[2]/SCD``                             +0.113
base  func   hold   fast    ``u_chan_est.select_finger[0]``                                 ``u_combiner.queue_data[2][44]/SCD``                      +0.057
base  shift  hold   slow    ``u_chan_est.update_finger[0]``                                 ``u_chan_est.pilot_q[2]/SCD``                             +0.113
base  shift  hold   fast    ``u_chan_est.select_finger[0]``                                 ``u_combiner.queue_data[2][44]/SCD``                      +0.057
sttd  func   setup  slow    ``u_block_seq.write_bank``                                      ``u_capture0_ram.u_macro/A_DIN[7]``                       +0.202
sttd  func   setup  fast    ``sym_ready``                                                   ``u_sym_queue.stored[2]``                                 +2.437
sttd  shift  setup  slow    ``rst_n``                                                       ``g_finger[1].u_rake_finger.u_capture_gate.u_cell/GATE``  +13.41
sttd  shift  setup  fast    ``rst_n``                                                       ``g_finger[1].u_rake_finger.u_capture_gate.u_cell/GATE``  +17.38
sttd  func   hold   slow    ``u_sym_queue.store[4][21]``                                    ``u_combiner.g_pairwise.u_pair_combiner.out_i[11]/SCD``   +0.182
sttd  func   hold   fast    ``u_combiner.g_pairwise.u_pair_combiner.g_place[0].first[12]``  ``u_fht_engine.g_lane[0].u_lane.pair_b_word[24]/SCD``     +0.034
sttd  shift  hold   slow    ``u_sym_queue.store[4][21]``                                    ``u_combiner.g_pairwise.u_pair_combiner.out_i[11]/SCD``   +0.182
sttd  shift  hold   fast    ``u_combiner.g_pairwise.u_pair_combiner.g_place[0].first[12]``  ``u_fht_engine.g_lane[0].u_lane.pair_b_word[24]/SCD``     +0.034
====  =====  =====  ======  ==============================================================  ========================================================  ======

The worst hold paths of both revisions are scan shift paths into a scan
flop's ``SCD``, which function mode times too since ``scan_en`` is free in
the flow's constraints. ``sttd``'s worst setup path now ends at a capture
bank's data input: the capture banks are clocked about 1.3 ns ahead of the
registers, and the bank write select reaches the SRAM's far data pins. In
release 1.0 its worst path was in the pair combiner at +0.536 ns.

Before and after
~~~~~~~~~~~~~~~~

==============================  =============  =============  ==========  ==========
Figure                          ``signoff-8``  ``signoff-9``  ``sttd-2``  ``sttd-3``
==============================  =============  =============  ==========  ==========
Routed cells                    40,157         38,683         49,499      47,609
Cell area, routed (um2)         610,085        595,508        778,149     756,637
Added by the layout (um2)       117,807        103,230        162,162     140,650
Utilization over the L, routed  55.0%          54.6%          60.5%       59.8%
Setup slack (ns)                +0.757         +0.606         +0.536      +0.202
Hold slack (ns)                 +0.066         +0.057         +0.046      +0.034
Power, workload (mW)            16.92          16.07          17.62       16.77
Clock power (mW)                5.11           4.25           5.46        4.71
Clock latency, slow (ns)        2.48           2.34           2.22        2.32
Clock skew, sign-off (ns)       0.182          0.294          0.254       0.278
Clock slew at typical (ps)      56.2           59.9           58.6        68.3
Static IR drop                  0.066%         0.051%         0.117%      0.098%
Wire length (m)                 2.30           2.34           3.35        3.26
Block time, workload (cycles)   4,651          4,651          4,651       4,651
DRC, LVS                        clean          clean          clean       clean
==============================  =============  =============  ==========  ==========

Power fell by 5.0% (base) and 4.8% (``sttd``), most of it in the clock
tree, whose smaller leaf drivers load the clock less. Cell area fell by
2.4% and 2.8%. The clock skew that the sign-off reports grew by 0.11 and
0.02 ns, within its limits; the flow's own clock report gives a register
skew of 0.215 ns (base) and 0.226 ns (``sttd``) at the slow corner, and its
latency by level is in the clock tree record.

Pictures
~~~~~~~~

Drawn by ``flow/image.tcl`` (``make route``) from the routed DEFs and reduced
to 1,000 pixels wide with 256 colours.

The routed base block of ``signoff-9``:

.. image:: ../doc/images/route_base.png
   :width: 100%

The routed ``sttd`` block of ``sttd-3``:

.. image:: ../doc/images/route_sttd.png
   :width: 100%

Not run
-------

No ECO stage was needed: both layouts passed without one. The sign-off's
density check is left out by its deck, and the IR check feeds the supplies
ideally at the TopMetal1 pins. ``recovery-2`` and the placement settings
that were left out were judged on the flow's own timing and area, not
signed off. The 200 ps slew aim was taken to detailed routing but not
signed off. The base was not built with the power recovery of
``recovery-2``.
