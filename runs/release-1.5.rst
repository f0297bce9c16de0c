Release 1.5
===========

Release 1.5 mends three RTL faults of release 1.4 and lays out all four
blocks again from the RTL tree, which now holds the period rule of finding
L1 that releases 1.2 to 1.4 shipped as the functional ECO ``period_moves``.
The RTL of this release is commit ``59a4971``, the layout scripts commit
``5e830e5``, and the bench commit ``bef802e``.

Faults and mends
----------------

Each fault was seen at the ports with inputs that the Interface and the
specification allow.

=====================  ==============================================  ==============================================
Fault                  Cause                                           Mend
=====================  ==============================================  ==============================================
No channel selected    Rule 3 needs the parent's split to be false.    Rule 3 also passes a node whose parent is a
beside a fixed         A fixed entry's ancestor is never selected, so  fixed entry or an ancestor of one, in the
entry's ancestor       an even split there selected nothing (a DPCH    specification, the model and
                       at SF 128 code 1 gave no symbol)                ``tree_scheduler.v``
``ENERGY_DATA`` read   The read waited for the end of the block's      A read is served in any cycle in which the
held for the whole     energy update, which the stall held             stall holds the update, with the port's own
stall                  (41,606 cycles in a 40,000-cycle stall)         address, and the word that the held update had
                                                                       read is kept aside (``energy_acc.v``)
Start boundary acts    The pair store's start drop and the new STTD    The start takes effect in the cycle after that
on a stop block still  value took effect at the start boundary, and    block finishes (``block_seq.v``,
in process             the scheduler was released there                ``reg_file.v``); STTD is still sampled at the
                                                                       start boundary
=====================  ==============================================  ==============================================

The cases ``fixed_sibling``, ``energy_stall``, ``stop_stall``,
``sttd_stall_start`` and ``sttd_stall_flip`` fail on the RTL of commit
``c16674a`` (release 1.4 with the ECO's change in the tree) and pass on
``59a4971``. The first lines of each failure are in the verification
notes. The new rule 3 also changes the picks of the cases ``scheduler``,
``evidence_random`` and ``base4_stop_pending``, whose stimulus stayed and
whose expectations follow the rule.

The first layout of the mended RTL (``2881a91``) passed the sign-off on
``base`` (run ``pre-base-1``), but the project's four-state reset check of
the routed netlist left ``scan_out[1]`` unknown::

    reset: netlist2: ERROR 227.864 ns scan_out is 001000x0 at a clk sample
    RESET FAIL 527 unknown outputs seen after reset

Chain 1 ends on ``energy_rd_data[20]``, whose load enable read the new
flag ``port_held_take``, which had no reset. RTL simulation hid it, since
an unknown ``if`` takes the else branch there. Commit ``59a4971`` resets
the flag, and every block was laid out again.

Layout
------

Every layout was built with eight threads from an empty build folder on
the new RTL. The ``sttd`` layout of ``59a4971`` (``sttd-flow-2``) stopped
at global route::

    pclk                                      8     14     -6 (VIOLATED)
    flow: FAIL pins stay over their slew, load or fanout limits on the global routes

The tree builder had hung all 14 leaf buffers of ``pclk`` on the port
itself, and the step that splits clock nets over the fanout limit skipped
that net, since no cell drives it. Commit ``5e830e5`` makes the step split
the nets of the clock ports it is given (``pclk``). The next run put
``pclk``'s loads in two groups and routed clean. In the other three
blocks the tree builder gave ``pclk`` a root buffer, so the step finds no
such net there. ``sttd4`` gave the same figures before and after the change
(``sttd4-flow-4`` and ``sttd4-flow-5``).

=============  ==============  ===========  ==========  =========  ============  ==================
Block          Layout run      Setup (ns)   Hold (ns)   Cells      Cell area     Utilization of
                               flow's own   flow's own             (um2)         the L, routed
=============  ==============  ===========  ==========  =========  ============  ==================
``base``       base-flow-2     +0.494       +0.029      39,374     602,847       54.8%
``sttd``       sttd-flow-3     +0.279       +0.036      48,397     766,784       60.1%, over 60%
``base4``      base4-flow-3    +0.509       +0.046      43,006     665,134       56.8%
``sttd4``      sttd4-flow-5    +0.203       +0.022      57,309     899,781       64.4%, over 63.4%
=============  ==============  ===========  ==========  =========  ============  ==================

Each block routed with no DRC or antenna violation, and every global route
ended with free tracks on every gcell edge. The routed DEFs hash as
``954d7059`` (``base``), ``dde0500e`` (``sttd``), ``46349280`` (``base4``)
and ``9fad5f2c`` (``sttd4``). Synthesis gave 34,902, 42,304, 38,040 and
50,103 cells. Against the same tree before the mends (commit ``c16674a``),
``sttd``'s synthesized netlist grew by 247 cells and 3,896 um2, 36 of them
registers: the 32-bit word that the energy update keeps aside and two
flags of the energy read, the start's held flag and the held STTD value.

Sign-off
--------

``make signoff-revision SIGNOFF_FLAGS=--record THREADS=8`` ran for each
block, one after another, followed by ``make check-pins``, ``make
signoff-long`` and ``make views``. ``runs/signoff.csv`` holds the figures
that these runs recorded::

    SIGNOFF PASS ovsf_rake-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ovsf_rake-sttd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ovsf_rake-base4 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ovsf_rake-sttd4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that renews the record. The
whole run of ``base4`` read the bench of commit ``683e35e``, before the
case ``selected_ancestor`` was added. The other three read the bench of
``bef802e``. The mutant check of ``base4`` fails on the five survivors
that its row in ``signoff/pending`` holds (see the verification notes,
section on the four-finger derivative), so ``base4`` is open and not
signed off.

=============================  ==============  ==============  ==============  ==============
Figure                         ``base``        ``sttd``        ``base4``       ``sttd4``
=============================  ==============  ==============  ==============  ==============
Run                            signoff-17      sttd-11         base4-6         sttd4-4
Verdict                        PASS            PASS            OPEN, mutants   PASS
Setup slack (ns)               +0.643          +0.474          +0.581          +0.338        
Hold slack (ns)                +0.052          +0.031          +0.047          +0.021        
Power, workload (mW)           16.3            17.3            18.0            19.7          
Static IR drop                 0.108%          0.124%          0.150%          0.441%        
Block cycles, worst list       5,667           5,767           5,667           5,767
Mutants, all modules           27 of 30        29 of 30        25 of 30        28 of 30
Mutants, control logic         19 of 20        18 of 20        18 of 20        18 of 20
=============================  ==============  ==============  ==============  ==============

Every block keeps the block times of release 1.4, 4,651 cycles on the
workload. The survivors of each draw are the kinds that the verification
notes give, under this draw's numbers: 14, 20 and 23 of ``base`` and its
control survivor 98 (the saturation of B), 24, 101 and 111 of ``sttd``
(111 is the turned pilot loaded in every enabled cycle), the five of
``base4`` and its control survivors 98 and 111 (one stuck compare of rule
5, which the case ``selected_ancestor`` now catches in Verilator but which
this run's bench did not hold), and 17, 24, 100 and 111 of ``sttd4``.
Two sign-off notes say that the twelve bench runs took more than the
command's guide of 40 s in all: 43 s in ``sttd4-4`` and 66 s in
``sttd-11``, both on a machine that ran other jobs, against about 36 s
for ``sttd`` on a quieter one.

The project's own checks passed on all four blocks but for the floorplan
check of ``sttd`` and of ``sttd4``::

    check: FAIL placed_utilization: 60.1% of the L (766784 um2 of cells, 1088181 um2 of macros), at most 60.0%
    check: FAIL placed_utilization: 64.4% of the L (899781 um2 of cells, 1088181 um2 of macros), at most 63.4%

Both misses stand in ``signoff/pending`` under the project's keys
``sttd_floorplan_utilization`` and ``sttd4_floorplan_utilization`` and keep
their bounds. The clock and SRAM hold report at both corners, the empty
TopMetal2, scan shift through every chain and the four-state reset of the
RTL and both netlists passed, and each damaged copy was refused. The first
run of ``sttd`` (``pre-sttd-1``) had failed the clock check only on its
refusal of the placed block, whose search looked for a hold miss at W0 and
found misses at eight other SRAMs. Commit ``0a72059`` accepts a miss at any
SRAM. The pins of ``sttd``, ``base4`` and ``sttd4`` equal those of
``base``::

    pins: PASS all 172 pins equal in name, direction, use, layer, shape and location

``make signoff-long`` (run ``long-15``) passed. The bench passed in the
simulator from an unknown start (12 of 12 runs on each revision) and in
Verilator with the random starts (24 of 24 on each). The 19 variants of the
first ``sttd`` draw's mutants were all caught. The differential runs found
no difference at any output in 32,000,000 cycles over 8 seeds for each of
the five ``base4`` survivors and the four ``sttd4`` survivors of this
release's draws, and the six copies that must differ did, for example::

    survivor28 (cap_bank_inverted on base4): no difference at any output in 32000000 cycles over 8 seeds
    cap_bank_three_fingers (cap_bank_inverted on base): differs as expected, first at seed 1, cycle 52767, sym_i 0001 (unchanged fffe), sym_q fffe (unchanged 0000)
    period_saturation_8 (period_saturation_8 on sttd4): differs as expected, first at seed 1, cycle 2363593, apb_rdata 000b6a0d (unchanged 00000000), apb_ready 1 (unchanged 0)

``make views`` built and checked the hand-off views of all four blocks.
Each passed 27 checks, and each damaged abstract was refused.

CI
--

``.ci/run`` passed in a clean clone of commit ``4b3eb32`` with an empty
home folder (run ``ci-15``) in 17.9 minutes on 15 cores. It ran the model's
122 checks and the eight counter proofs, the four revisions' bench,
coverage and mutant checks side by side, and each revision's placement,
floorplan and scan checks, scan shift, four-state reset, early constraint
check and equivalence of the placed netlist::

    SIGNOFF PARTIAL ovsf_rake-base (not signed off): 5 passed; not run: ...
    SIGNOFF PARTIAL ovsf_rake-base4 (not signed off): 4 passed; open: mutants; not run: ...
    SIGNOFF PARTIAL ovsf_rake-sttd (not signed off): 5 passed; not run: ...
    SIGNOFF PARTIAL ovsf_rake-sttd4 (not signed off): 5 passed; not run: ...

Its bench held the case ``selected_ancestor``, and the control survivor
111 of ``base4`` was caught there, leaving only B's saturation (98). The
twelve bench runs of ``sttd`` took 47 s in all by the command's note.

Not run
-------

A clean checkout's whole ``make signoff`` was not run for this release:
its parts ran one by one in the working tree, as above. Metal fill, a
chip-level IR analysis with real feed points, the comparison of the timing
models with flat timing, and any check of the SF 512, P-CCPCH and CPICH
pattern readings against the standard's own text were not run either.
