Release 1.3
===========

Release 1.3 is commit ``851ad40``.

Release 1.3 adds the four-finger derivative ``base4`` and ships the blocks
of release 1.2 unchanged. ``base4`` is the RTL of release 1.2 at
``FINGERS`` of 4, laid out in the base revision's outline with its pins
and locked limits (the run record titled Four-finger derivative closure).
Two bench tests cover the last interface outcomes that had none: a read of
``ENERGY_DATA`` across a block's energy update and the scheduler's run,
and a scheduler result meeting a pending commit at one boundary.

The define that selects four fingers is the only change to the RTL of
release 1.1, and without it the netlists of ``base`` and ``sttd``
synthesize byte for byte as before, so ``make`` rebuilds the databases of
release 1.1 and the ECO unchanged.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a clean clone of
``851ad40`` with the build folder empty, and took 72 minutes on 15 cores.
The routed DEFs of release 1.1 hash as before (``148b04c7`` and
``ed957ae1``), the ECO DEFs as in ``signoff-14`` and ``sttd-8``
(``1a0de36d`` and ``4995e7bc``), and the ``base4`` DEF as in ``base4-2``
(``0509cd3c``)::

    SIGNOFF PASS ovsf_rake_eco-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ovsf_rake_eco-sttd: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL ovsf_rake-base4 (not signed off): 29 passed; failed: mutants; not
    applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the mutant check of ``base4`` fails
there on the row that ``signoff/pending`` holds for it. It catches 25 of the
30 mutants drawn over all modules against 26. The five survivors are
equivalent at the ports at four fingers, and the check's bounded proof
leaves them undecided (the verification notes, section on the four-finger
derivative). Every other check of ``base4`` passed, and its record check
found the figures of ``base4-2``.

The project's own checks passed on all three blocks: the floorplan check,
the clock and SRAM hold report at both corners, the empty TopMetal2, scan
shift through every chain, the four-state reset of the RTL and both
netlists, and for ``base`` and ``sttd`` the equivalence of the routed ECO
netlist with the patched RTL. Each damaged copy was refused. The pins of
``sttd`` and ``base4`` equal those of ``base``::

    pins: PASS all 172 pins equal in name, direction, use, layer, shape and location
    pins: PASS all 172 pins equal in name, direction, use, layer, shape and location

The long runs passed. The bench of the RTL that ships passed in the
simulator from an unknown start (12 of 12 runs on each revision) and in
Verilator with the random starts (24 of 24). The 19 variants of the first
``sttd`` draw's mutants were all caught. The differential runs of
``base4``'s five survivors found no difference at any output in 32,000,000
cycles over 8 seeds each, and the three copies that must differ did::

    restart_finger3 (restart_finger3 on base4): differs as expected, first at seed 1, cycle 52783, sym_q 0000 (unchanged 0001)
    restart_three_fingers (restart_finger2 on base): differs as expected, first at seed 1, cycle 52783, sym_i ffff (unchanged fffe)
    cap_bank_three_fingers (cap_bank_inverted on base): differs as expected, first at seed 1, cycle 52767, sym_i 0001 (unchanged fffe), sym_q fffe (unchanged 0000)

``make views`` then built and checked the hand-off views of all three
blocks in the same clone, in 40 seconds. Each passed 27 checks, and each
damaged abstract was refused.

=============================  ============  ============  ============
Figure                         ``base``      ``sttd``      ``base4``
=============================  ============  ============  ============
Run                            signoff-15    sttd-9        base4-3
Verdict                        PASS          PASS          FAIL, mutants
Setup slack (ns)               +0.606        +0.202        +0.749
Hold slack (ns)                +0.057        +0.034        +0.044
Cell area, routed (um2)        595,501       756,661       658,489
Routed cells                   38,683        47,613        42,433
Power, workload (mW)           16.07         16.77         17.97
Static IR drop                 0.051%        0.098%        0.072%
Mutants, all modules           27 of 30      29 of 30      25 of 30
Mutants, control logic         19 of 20      18 of 20      19 of 20
=============================  ============  ============  ============

Not signed off
--------------

``base4`` is not signed off. Its only failing item is the mutant check,
which stands in ``signoff/pending`` with a reason that begins with 'tool:',
and the differential runs stand in for it. They are random simulation, not
a proof. The counter proofs of ``make formal`` were extended to ``base4``
after this run, and pass on it (the verification notes, section on the
counter limits).
