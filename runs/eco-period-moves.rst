ECO period_moves
================

The review of the later changes found that a finger moved more often than an
evidence period lasts keeps every period after the first from closing
(design review finding L1). The scheduler then never runs again, and a
channel that comes on air is never listed, so its symbols are lost in
automatic mode. The model and the RTL of release 1.1 agreed with each other,
so the fault lay in the rule. The fix takes the moved finger out of the
events that open a period. The estimator and the ``sttd`` weight rule still
restart a moved finger.

The RTL of release 1.1 is frozen, so the change is the functional ECO
``period_moves`` on the routed databases of both revisions. The patch,
``eco/period_moves.patch``, drops the ``finger_moved`` term of
``period_first`` in ``block_seq`` and the signal that carried it from
``chan_est``. ``make eco`` applies it to a copy of the RTL, synthesizes the
copy, gives the netlist the scan chains of the routed block and takes it
into the routed database with every placed cell held (see the flow notes,
section Functional ECO).

The failing test
----------------

Bench case ``evidence_moves`` (run ``scheduler``, both revisions) moves
finger 2 by a half chip for every third block, with windows of 1, N of 8
and SF 128 code 50 on air from block 5. The model, with the fix, closes
periods after blocks 3, 7 and 11 and lists the code from block 8 on. On the
RTL of release 1.1 the run fails in both revisions::

    ERROR [scheduler] cycle 892397: symbol 169 of block 8: tag 4 I 14622 Q 16688, expected tag 5 I -17421 Q 16167
    ERROR [scheduler] cycle 899462: ACTIVE5 in block 8: 0x00000000, expected 0x80070032
    bench: 11 of 12 runs passed

On the ECO's RTL all twelve runs of each revision pass, and the sign-off's
bench check of ``signoff-12`` and ``sttd-6`` gives ``run/test=scheduler
BENCH PASS``. The new model checks fail on the model of release 1.1 with
``AssertionError: Lists differ: [3] != [3, 7, 11]`` (periods that close).

What the ECO changed
--------------------

The patched netlist of each revision was taken into its routed database.
Every register kept its name and kind, and no register, SRAM or port input
took another signal; the router's netlist step proved the rest of the nets
equal and changed only the period rule's gates. The sign-off's frozen check
then compared each block with its release 1.1 DEF:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (frozen check)
     - ``base``
     - ``sttd``
   * - Cells added
     - 1 (``sg13g2_buf_1``)
     - 4 (a tie-low cell and 3 inverters)
   * - Cells removed
     - 1 (``_30851_``, ``sg13g2_and4_1``)
     - 0
   * - Cells resized or moved
     - 0
     - 0
   * - Nets routed again
     - 5
     - 10
   * - Gate inputs moved
     - 27
     - 5
   * - Fill cells taken, added
     - 3, 6
     - 7, 4 (and 3 resized)

Ports, pins, pin order, outline, clock tree and the placement of every
start cell are unchanged (frozen check, 7 of 7 and 6 of 6 items). The
removed gate of ``base`` fed only the removed term, and is the one
exception of the base configuration's ``[frozen]`` table. No antenna
violation followed the route, so no diode was added. The equivalence proof
of each routed ECO netlist against the patched RTL (``make eco-equiv``)
ended ``EQUIVALENT``.

Timing and area
---------------

===============================  ===============  ===============  ===============  ===============
Figure                           base, 1.1        base, ECO        sttd, 1.1        sttd, ECO
===============================  ===============  ===============  ===============  ===============
Runs                             ``signoff-10``   ``signoff-12``   ``sttd-4``       ``sttd-6``
Setup slack (ns)                 +0.606           +0.606           +0.202           +0.202
Hold slack (ns)                  +0.057           +0.057           +0.034           +0.034
Cells, routed                    38,683           38,683           47,609           47,613
Cell area, routed (um2)          595,508          595,501          756,637          756,661
Utilization over the L, routed   54.6%            54.6%            59.8%            59.8%
Power, workload (mW)             16.07            16.07            16.77            16.77
Static IR drop                   0.051%           0.051%           0.098%           0.098%
Wire length (um)                 2,338,853        2,338,846        3,260,255        3,260,278
Synthesized cells                34,398           34,444           41,781           42,048
===============================  ===============  ===============  ===============  ===============

The worst setup path of ``base`` is still the core reset's recovery check
(+0.606 ns) and setup proper +0.762 ns, and that of ``sttd`` still the bank
write select into a capture bank's data-in (+0.202 ns). The synthesized
counts are those of each configuration's ``files.synth``: the release's
netlist, and the patched copy's for the ECO. The routed block keeps the
release's cells, so its count moves only by the ECO's cells.

Both ECO runs passed with ``--record`` (``SIGNOFF PASS ovsf_rake_eco-base:
30 passed; not applicable: rebuilt, levels, faults, record``, and the same
for ``sttd``), and the project's own checks passed on the ECO layouts: the
floorplan targets (45 of 45, 54.6% and 59.8% of the L), the clock and SRAM
hold report at both corners (30 of 30 each), the empty TopMetal2, scan shift
through every chain, the four-state reset on the patched RTL and both
netlists, and the ECO equivalence proof.

Not run
-------

The ECO was not tried as a whole new layout from the patched RTL, which the
frozen outline, pins and placement rule out. The router's first ECO trial,
with the fill locked, left 115 violations and was stopped; the flow leaves
the fill free since.
