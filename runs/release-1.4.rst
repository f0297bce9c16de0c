Release 1.4
===========

Release 1.4 is commit ``34eb89b``.

Release 1.4 adds the diversity derivative at four fingers ``sttd4`` and
ships the blocks of release 1.3 unchanged. ``sttd4`` is the RTL of release
1.2 with both ``OVSF_RAKE_STTD`` and ``OVSF_RAKE_FOUR_FINGERS``, laid out in
the base revision's outline with its pins and locked limits (the run record
titled Diversity derivative closure at four fingers). The RTL did not
change. The one change to the flow, a repeated electrical repair in the
global routing stage, leaves the other blocks as they were.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a clean clone of
``34eb89b`` with the build folder empty, and ``make views`` after it in the
same clone. Both together took 102 minutes on 15 cores, while a run of
``.ci/run`` shared the machine for its first 21 minutes. The routed DEFs of release 1.1 hash as before (``148b04c7`` and
``ed957ae1``), the ECO DEFs as before (``1a0de36d`` and ``4995e7bc``), the
``base4`` DEF as before (``0509cd3c``), and the ``sttd4`` DEF as in
``sttd4-2`` (``3aed7528``)::

    SIGNOFF PASS ovsf_rake_eco-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ovsf_rake_eco-sttd: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL ovsf_rake-base4 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ovsf_rake-sttd4: 30 passed; not applicable: frozen, rebuilt, levels, faults

``sttd4`` passed the release bars, its record check included. The release
bars allow no open item, so the mutant check of ``base4`` fails there on
the row that ``signoff/pending`` holds for it, as at release 1.3 (25 of 30
against 26, the verification notes, section on the four-finger
derivative).

The project's own checks passed on the four blocks, with one miss. The
floorplan check of ``sttd4`` fails on utilization alone::

    check: FAIL placed_utilization: 64.1% of the L (890838 um2 of cells, 1088181 um2 of macros), at most 63.4%

The clock and SRAM hold report at both corners, the empty TopMetal2, scan
shift through every chain, the four-state reset of the RTL and both
netlists, and for ``base`` and ``sttd`` the equivalence of the routed ECO
netlist with the patched RTL passed, and each damaged copy was refused. The
pins of ``sttd``, ``base4`` and ``sttd4`` equal those of ``base``::

    pins: PASS all 172 pins equal in name, direction, use, layer, shape and location

Because of the floorplan miss and the ``base4`` mutant row, ``make
signoff`` ends with a non-zero status, and both are listed as open in the
README.

The long runs passed. The bench of the RTL that ships passed in the
simulator from an unknown start (12 of 12 runs on each revision) and in
Verilator with the random starts (24 of 24 on each). The 19 variants of the
first ``sttd`` draw's mutants were all caught. The differential runs found
no difference at any output in 32,000,000 cycles over 8 seeds for each of
the five ``base4`` survivors and the four ``sttd4`` survivors, and the six
copies that must differ did, for example::

    period_saturation_8 (period_saturation_8 on sttd4): differs as expected, first at seed 1, cycle 2405019, apb_rdata 000b9a1f (unchanged 00000000), apb_ready 1 (unchanged 0)
    pilot_q_finger3_stale (pilot_q_finger3_stale on sttd4): differs as expected, first at seed 1, cycle 73699, sym_i 0001 (unchanged 0007), sym_q fffa (unchanged fff7)
    no_second_weights (no_second_weights on sttd4): differs as expected, first at seed 1, cycle 60764, sym_i 0001 (unchanged fffa), sym_q ffff (unchanged 0001)

``make views`` then built and checked the hand-off views of all four
blocks. Each passed 27 checks, and each damaged abstract was refused.

=============================  ==============  ==============  ==============  ==============
Figure                         ``base``        ``sttd``        ``base4``       ``sttd4``
=============================  ==============  ==============  ==============  ==============
Run                            signoff-16      sttd-10         base4-5         sttd4-3
Verdict                        PASS            PASS            FAIL, mutants   PASS
Setup slack (ns)               +0.606          +0.202          +0.749          +0.350
Hold slack (ns)                +0.057          +0.034          +0.044          +0.017
Cell area, routed (um2)        595,501         756,661         658,489         890,838
Routed cells                   38,683          47,613          42,433          56,410
Power, workload (mW)           16.07           16.77           17.97           18.88
Static IR drop                 0.051%          0.098%          0.072%          0.143%
Mutants, all modules           27 of 30        29 of 30        25 of 30        28 of 30
Mutants, control logic         19 of 20        18 of 20        19 of 20        18 of 20
=============================  ==============  ==============  ==============  ==============

Not run in this release: metal fill, a chip-level IR analysis with real
feed points, and any check of the SF 512, P-CCPCH and CPICH pattern
readings against the standard's own text.

Pending rows added after the release
------------------------------------

After the release commit, commit ``8652453`` added three rows to
``signoff/pending``; the release figures and run names above are
unchanged. The first lists the floorplan miss of ``sttd4`` above under the
project's own key ``sttd4_floorplan_utilization``, with its figure (64.1%
of the L against 63.4%, about 22,000 um2 of cells over, runs ``sttd4-2``
and ``sttd4-3``).

The other two cover the frozen configuration ``signoff/ovsf_rake.toml``,
which describes the release 1.1 database that the ECO ``period_moves``
starts from. Its lock, design and bench checks ran once for each revision
before the rows (runs ``frozen-base-1`` and ``frozen-sttd-1``, ``signoff
run signoff/ovsf_rake.toml -D revision=REV --only lock,design,bench``, with
``--out build/signoff/frozen-base`` and ``frozen-sttd``). Lock and design
passed, and one bench item failed on each, on the case ``evidence_moves``
that finding L1 of the design review added::

    SIGNOFF FAIL ovsf_rake-base (not signed off): 2 passed; failed: bench; not run: ...
            fail run/test=scheduler: BENCH FAIL: 20 errors in run scheduler, after: ERROR [scheduler] cycle 892397: symbol 169 of block 8: tag 4 I 14622 Q 16688, expected tag 5 I -17421 Q 16167
    SIGNOFF FAIL ovsf_rake-sttd (not signed off): 2 passed; failed: bench; not run: ...
            fail run/test=scheduler: BENCH FAIL: 20 errors in run scheduler, after: ERROR [scheduler] cycle 892611: symbol 169 of block 8: tag 4 I 14622 Q 16688, expected tag 5 I -17421 Q 16167

No other item failed, so nothing else was found. The errors all lie in
``evidence_moves``, the last case of the run; the 15 other bench runs
passed. The rows ``ovsf_rake-base:bench:run/test=scheduler`` and
``ovsf_rake-sttd:bench:run/test=scheduler`` name finding L1 and say that
the ECO configurations are the ones that ship.

The same checks ran again with the rows (runs ``frozen-base-2`` and
``frozen-sttd-2``, ``--out build/signoff/frozen-base-rows`` and
``frozen-sttd-rows``). The failing item is the only one open on each, it
is under its row, and no row of these configurations stands over an item
that passes::

    OPEN  bench        15 of 16 items passed, 63 s
            fail run/test=scheduler: BENCH FAIL: 20 errors in run scheduler, after: ... [open: this configuration describes the frozen release 1.1 database, whose RTL has design-review finding L1 ...]
    SIGNOFF PARTIAL ovsf_rake-base (not signed off): 2 passed; open: bench; not run: ...
    OPEN  bench        15 of 16 items passed, 82 s
            fail run/test=scheduler: BENCH FAIL: 20 errors in run scheduler, after: ... [open: this configuration describes the frozen release 1.1 database, whose RTL has design-review finding L1 ...]
    SIGNOFF PARTIAL ovsf_rake-sttd (not signed off): 2 passed; open: bench; not run: ...

The verdict is PARTIAL because ``--only`` left the other checks out; with
the rows, each of the two runs exits 0.
