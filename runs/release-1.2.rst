Release 1.2
===========

Release 1.2 is commit ``ab400e2``.

Release 1.2 ships the routed blocks of release 1.1 with the functional ECO
``period_moves`` on both revisions. The review of the later changes found
that a searcher that moves a finger more often than an evidence period
lasts keeps the scheduler from ever running again (design review finding
L1). The ECO takes the moved finger out of the events that open a period.
The run record titled ECO period_moves gives the fault, its test before and
after, the cells and nets that changed and the figures against release 1.1.
The other review findings (L2 to L5) and the rule of accesses cut by
``rst_n`` that a new test showed wrong were fixed in the specification and
the interface, with no RTL change.

The RTL, constraints and layout scripts of release 1.1 are unchanged, and
``make`` rebuilds its databases. The sign-off configuration of release 1.1
now takes its modes, macros and crossings from a shared include, with the
same content. The testbench gained the tests that the verification notes
list, and the RTL of release 1.1 fails one of them (``evidence_moves`` in
run ``scheduler``), so the release 1.1 configuration no longer passes its
bench and does not ship.

Whole runs
----------

Both ECO configurations passed their whole runs with ``--record``, which
wrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS ovsf_rake_eco-base: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ovsf_rake_eco-sttd: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passed with 7 of 7 and 6 of 6 items, and the project's own
checks passed after each run on the ECO layouts: the floorplan targets (45
of 45 each, 54.6% and 59.8% of the L), the clock and SRAM hold report at
both corners (30 of 30 each), the empty TopMetal2, scan shift through every
chain, the four-state reset on the patched RTL and both netlists, and the
equivalence of each routed ECO netlist with the patched RTL. The tests of
accesses cut by a reset and of the commit sweep came after these runs.

From a clean checkout
---------------------

``make signoff SIGNOFF_FLAGS="--release -j 7"`` first ran in a fresh clone
of ``b4aa732``. Both release runs passed (runs ``signoff-13`` and
``sttd-7``), with DEFs of release 1.1 that hash as before and ECO DEFs equal
to those of ``signoff-12`` and ``sttd-6``::

    SIGNOFF PASS ovsf_rake_eco-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ovsf_rake_eco-sttd: 31 passed; not applicable: rebuilt, levels, faults

The own checks and the pin comparison passed too, and the 19 mutants of the
first ``sttd`` draw were each caught. The long bench runs failed, because a
shell assignment in the Makefile dropped the ECO's design description and
the runs took the RTL of release 1.1, whose ``scheduler`` run fails its
``evidence_moves`` case as it should::

    bench: simulator  scheduler              FAIL    2.20 s
        ERROR [scheduler] cycle 892397: symbol 169 of block 8: tag 4 I 14622 Q 16688, expected tag 5 I -17421 Q 16167

``ab400e2`` passes the description to those runs, and ``make signoff`` then
ran again in a fresh clone of it, in 82 minutes (runs
``signoff-14`` and ``sttd-8``)::

    SIGNOFF PASS ovsf_rake_eco-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ovsf_rake_eco-sttd: 31 passed; not applicable: rebuilt, levels, faults
    pins: PASS all 172 pins equal in name, direction, use, layer, shape and location

The long runs passed: all twelve runs of each revision in the simulator
(``bench: 12 of 12 runs passed``) and in Verilator with random starts
(``bench: 24 of 24 runs passed``), and the unchanged copy of the mutant
reruns (``original: every run passes``) with each of the 19 mutants
caught.

The routed DEFs of release 1.1 hash as before (``148b04c7`` and ``ed957ae1``
at the start), and the ECO DEFs as those of ``signoff-12`` and ``sttd-6``.
The own checks passed on both blocks that ship. The sign-off's bench check
of ``sttd-8`` counted 47.8 s of processor time, over the guide of 40 s,
while CI ran beside it. It counted 36.1 s in ``sttd-7``, and
``tb/run_bench.sh`` took 31.5 s on an idle machine.

Figures
-------

=================================  ===============  ===============  ===============  ===============
Figure                             base, 1.1        base, 1.2        sttd, 1.1        sttd, 1.2
=================================  ===============  ===============  ===============  ===============
Runs                               ``signoff-10``   ``signoff-14``   ``sttd-4``       ``sttd-8``
Cell area, routed (um2)            595,508          595,501          756,637          756,661
Utilization over the L, routed     54.6%            54.6%            59.8%            59.8%
Power, workload (mW)               16.07            16.07            16.77            16.77
Setup slack (ns)                   +0.606           +0.606           +0.202           +0.202
Hold slack (ns)                    +0.057           +0.057           +0.034           +0.034
=================================  ===============  ===============  ===============  ===============

Hand-off views
--------------

``make views`` built the views of both revisions from the ECO layouts, in
the working tree with DEFs that hash as those of the clean runs, and
checked each set: 12 of 12 views present, 170 pins in the abstract and in
each timing model against 170 port bits, and each damaged abstract refused.

CI
--

``.ci/run`` passed on a clean clone of ``b4aa732`` with an empty ``HOME``,
in 11 minutes, while the clean ``make signoff`` ran beside it, and again on
a clean clone of ``ab400e2`` in 12 minutes.
