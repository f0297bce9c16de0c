Verification
============

The testbench ``ovsf_rake_tb`` (``tb/ovsf_rake_tb.sv``) checks ``ovsf_rake``
at its ports and registers only, in every revision. It drives samples,
strobes and delay updates at one sample every 16 cycles, answers the symbol
port with a ready that is always high, random or held low, and reaches the
registers through an APB master. Every combined symbol is compared, in
order, with the reference model's output for the same stimulus. The model's
cases are in ``tests/cases``, one folder a case, those of the diversity
revision named ``sttd_`` and so on. ``model/make_cases.py`` writes them and
also checks that each case tests what it is meant to. The port
protocol is checked by ``tb/ovsf_rake_checks.sv`` and by the assertions in
the RTL.

The bench learns the revision from the define ``OVSF_RAKE_STTD``, which
``designs/ovsf_rake_sttd.json`` sets for the RTL and the bench. It then
expects the ``sttd`` ID, the wider ``CTRL`` and entry masks,
``PAIR_DROP_COUNT`` at 0x0C8 and ``STATUS.PAIR_DROP``. A diversity case run
on the base revision fails at once. It takes ``FINGERS`` from the define
``OVSF_RAKE_FOUR_FINGERS``, which ``designs/ovsf_rake_base4.json`` sets, and
with it reads the cases of the four-finger derivative (see Four-finger
derivative). With both defines, as ``designs/ovsf_rake_sttd4.json`` sets
them, it reads the four-finger diversity cases (see Four-finger diversity
derivative).

The sign-off runs the bench in Verilator on the RTL and on the netlists,
with the runs that the revision's design description lists. You run them
yourself with::

    tb/run_bench.sh -s verilator            # every base run in Verilator
    tb/run_bench.sh -R sttd -s verilator    # every sttd run, the RTL built as sttd
    tb/run_bench.sh -R base4 -d build/eco/period_moves/ovsf_rake_base4.json -s verilator
    tb/run_bench.sh -R sttd4 -d build/eco/period_moves/ovsf_rake_sttd4.json -s verilator
    tb/run_bench.sh -s simulator RUN...     # some runs in the simulator, four states
    tb/run_bench.sh -r                      # also from a random start state
    make bench REVISION=sttd                # the sign-off's bench, coverage and mutants

``run_bench.sh`` takes the file list, the defines and the runs from the
design description. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and
its log is in ``build/tb/REVISION/logs``. ``make bench`` passes no core
count to the sign-off, so on a shared machine you run the sign-off command
yourself with ``-j 4``.

What every case run checks
--------------------------

A case run loads its case, writes the configuration, waits n + 1 cycles for
scrambling code n to load, and streams the samples with the case's register
writes in their places. Besides every symbol's tag, I and Q, it checks:

* the code list of every block, reading ``ACTIVE2`` to ``ACTIVE15`` once a
  block against the case's ``lists.hex``,
* the block time, where the receiver never holds ``sym_ready`` low: the last
  stage-9 write and the last energy write from ``BLOCK_CYCLES``, read once a
  block, and the last symbol at the port. The stage-9 write must come after
  at least the 4,608 reads of nine stages, the energy write at least 5 cycles
  after it, and the latest of the three within 6,000 cycles,
* no symbol missing or extra, ``OVERRUN_COUNT`` and ``STATUS.OVERRUN``,
* where the case gives them, the 1,020 energy words and the final list,
* in ``sttd``, ``PAIR_DROP_COUNT`` and ``STATUS.PAIR_DROP`` at the end, then
  their clear. A base case must leave both at 0.
* in a diversity case, ``PAIR_DROP_COUNT`` and ``STATUS.PAIR_DROP`` after
  every block, against the case's ``blockdrops.hex``, so that a pair
  dropped in the wrong block fails. Blocks for which ``sym_ready`` is held
  low are left out, as below.

The readback of a block comes 640 samples after its boundary, or later where
a scheduled register write is near, so that it moves no write of the case.
Runs with ready held low (``backpressure``, ``overrun``, ``sttd_discard``)
read the lists but not the block time, because a stalled block may still
be running then. For the same reason the drop count is not read after a
block for which ready is held low at any sample from its boundary to the
end of its readback, and the bench prints a line for each such block. The
count after a later block is read, because the FHT takes a block only once
the block before it has finished.

A case can also place resets in its stream (``resets.hex``). For ``presetn``
the bench starts a read in the first ``pclk`` cycle after the release, which
must be served at the fifth ``pclk`` edge or later, and reads back every
register that the case has written. For ``rst_n`` it makes an access while
the core is in reset, which must end at once with ``apb_slverr``, then one
set up at the first ``pclk`` edge after the release, which must be refused,
then reads every register at its reset value. No symbol may leave while
``rst_n`` is asserted, and the symbols after the restart are the model's.

Each timed run prints ``FIGURE block_cycles`` and every case run
``FIGURE dropped_symbols``, which counts the model's symbols that never
left the port. A pair that the pair store rules drop is in neither the
model's output nor that count, and shows in ``PAIR_DROP_COUNT``. The
sign-off takes the workload run's figure as the design's (``workload`` in
``base``, ``sttd_workload`` in ``sttd``), and the largest over the runs as
``bench_max_block_cycles``. The measured base block times are in the
specification's Cycle budget section.

First access after a reset
--------------------------

The ``resets`` run releases ``rst_n`` at twenty phases against ``pclk``, 1.3
to 24.1 ns after a ``pclk`` edge in steps of 1.2 ns, and sets up a write and
then a read of ``THRESHOLD`` at each of ``pclk`` edges 1 to 6 after each
release (240 accesses). From the release time and the two clock periods the
bench works out the third ``clk`` edge after the release and the first
``pclk`` edge after it, edge k, as the interface's Resets section gives. It
then expects every access set up at edge k + 1 or earlier to end with
``apb_slverr`` in its first access cycle and to leave the register at its
reset value, and every access set up at edge k + 2 or later to be served. A
release whose ``clk`` edge, or whose third ``clk`` edge, comes within 0.1 ns
of the edge it is compared with is moved 0.3 ns later, so that no outcome
rests on a near race. After both resets released together, and after
``presetn`` alone, the first access must be served.

Both revisions gave every expected outcome, with the same counts:

==================================  ====  ====  ====  ====  ====  ====
Setup edge after ``rst_n``          1     2     3     4     5     6
==================================  ====  ====  ====  ====  ====  ====
Ended with ``apb_slverr`` (of 40)   40    40    33    0     0     0
==================================  ====  ====  ====  ====  ====  ====

Edge k was 1 in 43 of the 240 releases, where edge 1 came after the third
``clk`` edge, and 2 in the other 197. The seven accesses served at edge 3
are those of the releases with k of 1 that were set up there. The releases
were moved 27 times, and afterwards no two compared edges were closer than
0.111 ns.

Registers written twice
-----------------------

An access phase that the master holds through ``presetn`` is carried out
again after the bridge has settled, so a write lands twice. The bench sets
up such a write about 105 to 125 ns before the ``fe_valid`` of a boundary
sample and asserts ``presetn`` for 8 ``pclk`` cycles one access cycle
before an undisturbed write would end, after the core has taken the write.
The master then holds the access phase until ``apb_ready``, and the second
write lands after the boundary. In a twin stream the master drops the
phase at ``presetn`` instead, which shows that the first write landed
before the boundary. Each test runs on a fresh core.

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - Register
     - Run
     - Between the two writes
     - Checked
   * - ``COMMIT``
     - ``resets``
     - The boundary of block 1, which applies the shadow list. Only the
       chips of block 1 carry samples, and the list has no valid entry.
     - ``ACTIVE2`` holds the new entry and ``COMMIT`` reads 1 after the
       held write, ``COMMIT`` reads 0 after block 2. Six energy words are
       other than 0 after block 1 and all 0 after block 2, whose period
       the second application opened. No symbol, and in ``sttd`` no pair
       drop.
   * - ``OVERRUN_COUNT``
     - ``resets``
     - The discard of block 2, behind block 0, which ready held low stalls.
       The count is 1 from the discard of block 1 before the first write.
     - Held: the count and ``STATUS.OVERRUN`` read 0. Dropped: 1 and set,
       where a first write that had not landed would leave 2. Block 0's
       512 symbols then arrive.
   * - ``PAIR_DROP_COUNT`` (``sttd``)
     - ``apb``
     - The 7 drops at the boundary of block 1 of case ``sttd_list``. The
       count is 7, from the drops counted in block 0, before the first write.
     - Held: the count and ``STATUS.PAIR_DROP`` read 0. Dropped: 7 and set,
       where a first write that had not landed would leave 14. The cut
       write is set up earlier than the last clear of the sweep below
       that left the drops counted.

Pair drop count cleared at a boundary
-------------------------------------

The ``apb`` run of ``sttd`` streams case ``sttd_list`` from a fresh core
up to the boundary of block 1, where the halves that block 0 stored meet
the weight rule and are dropped, and writes ``PAIR_DROP_COUNT`` with its
setup edge at a chosen time against the ``fe_valid`` of the boundary
sample. Four samples after the boundary it reads the count and
``STATUS.PAIR_DROP``. Block 1's own drops come only with its stage-9 reads,
thousands of cycles later. Each point starts the stream up to 42 cycles
later than at once, which moves the ``pclk`` edges against the boundary, and
takes the latest setup edge at most one ``clk`` period (8.138 ns) after the
last point. Both clocks are periodic, so the cycle in which a write lands
depends only on its setup time against the boundary. Consecutive writes
then land in the same or the next ``clk`` cycle, and the writes of the
sweep land in every cycle from the first to the last.

The bench expects every count to be either the first point's, which must be
other than 0, or 0, with ``STATUS.PAIR_DROP`` set exactly with a count, and
no count after the first 0. The last point must come at least a ``clk``
period after the first 0. The ``sttd`` RTL gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Setup against the boundary sample (ns)
     - ``PAIR_DROP_COUNT``
     - ``STATUS.PAIR_DROP``
   * - -52.3, -44.6, -36.9, -29.2, -21.5, -13.9
     - 7
     - 1
   * - -6.2, 1.5, 9.2, 16.9
     - 0
     - 0

The count steps from 7 to 0 between two writes 7.7 ns apart, so the two
land in consecutive cycles, and no write left a part of the drops. The
interface says that a clear before the boundary cycle leaves the drops
counted and one in it takes them, so the write at -6.2 ns landed in the
boundary cycle and the one at -13.9 ns in the cycle before it. The writes
at 1.5 and 9.2 ns land one or two cycles later, so one of them landed in
the cycle after the boundary cycle, and it read 0 too. The sweep can't tell
from the ports alone that the step comes at the boundary cycle and not one
cycle later. A clear that lost to its boundary cycle's drops would move the
step by one write and still pass.

Accesses cut by a reset
-----------------------

The bench takes an access as cut by a reset where the reset falls after the
access's setup edge and before ``apb_ready`` rises. It records the time of
every rise of ``apb_ready`` at the port for this, and the time of the
second ``pclk`` edge after ``rst_n`` falls, from which the APB side sees
the reset.

The ``resets`` run drops ``rst_n`` in each of about 20 ``clk`` cycles of a
``THRESHOLD`` write and then of a read, from just after the setup edge to
after the access would end, and releases it 8 ``pclk`` cycles later. An
access still in progress after the second ``pclk`` edge after the fall must
end with ``apb_slverr``. One that ends by that edge may end either way, and
a read served there must return the written word. After every point ``THRESHOLD`` must read its reset
value, because the core reset clears a cut write whether or not it reached
the core.

It then drops ``presetn`` in each ``clk`` cycle of a ``THRESHOLD`` read,
with the master leaving the bus. The next access, a read of ``RULE`` set up
at the first ``pclk`` edge after the release, must be served at edge 5 or
later with ``RULE``'s word, so that no reply of the abandoned read is left
in the bridge. Last, it holds a read's access phase through ``presetn``
after 1 to 3 access cycles (an undisturbed read ends after 4), and the
bridge must carry it out again from edge 5 with the written word.

Commit at a block boundary
--------------------------

The ``apb`` run writes ``SHADOW2`` with a valid entry, sets ``CTRL.RUN``
with ``CTRL.AUTO`` clear, and sets up a ``COMMIT`` write at a chosen time
against the ``fe_valid`` of the sample at which the FHT takes block 0. Four
samples after that boundary it reads ``ACTIVE2`` and ``COMMIT``, which must
show the entry applied with ``COMMIT`` at 0, or the old list with
``COMMIT`` at 1. The points are placed as in the pair drop sweep, each at
most a ``clk`` period after the last, from -28 ns to past 4 ns, each on a
fresh core. The first point must be applied at the boundary, every point
after the first pending one must be pending too, and the last must come at
least a ``clk`` period after the first pending one. The first pending point
and the last are followed to the next boundary, where the entry must be
applied and ``COMMIT`` read 0.

From the ports alone the sweep shows one step but not its cycle. In
``sttd`` the bench therefore also requires the step to lie between the
same two setup times as the pair drop clears' step. Both writes cross the
bridge alike, and a clear in the boundary cycle wins while a commit in it
waits, so the two steps coincide only where the commit in the boundary
cycle waits. The RTL gave:

==========  ====================================  ====================================
Revision    Applied at block 0, set up up to      Applied at block 1, set up from
==========  ====================================  ====================================
``base``    -13.087 ns                            -5.425 ns
``sttd``    -12.823 ns                            -5.161 ns
==========  ====================================  ====================================

In ``sttd`` the pair drop clears left the drops counted up to -13.867 ns
and took them from -6.185 ns.

Energy reads while the banks are busy
-------------------------------------

The case ``energy_wait`` (run ``energy`` in ``base``, ``periods`` in
``sttd``) streams 16 blocks with a fixed list and ready always high, in one
evidence period that closes after block 14, so the scheduler runs only
after that block. The model gives the words of nodes 0 and 1019 after every
block (``energyblocks.hex``). Node 0 takes the first tap of an update and
node 1019 the last, so a read that sees either node before its write
returns the sums of the blocks before. Each block also reads both words
after its update, 720 samples after its boundary.

Before block 0 the bench times four ``ENERGY_DATA`` reads with the banks
idle (162.5 ns each). It then sets up one read in each block at a chosen
time against the ``fe_valid`` of the boundary sample, and a second read in
the same block where the first was answered at once:

* Start sweep, node 0, six blocks, from 4,256 ns back in steps of at most a
  clk period. A read answered as fast as an idle read must return the
  sums up to the block before, and every read set up later than one that
  waited must wait too.
* End sweep, node 1019, nine reads, from up to 25 ns after the last energy
  write of the block (from ``BLOCK_CYCLES``) back in the same steps. The
  first must be set up after that write and the last must be held longer
  than an idle read.
* One read in the scheduler's run, set up 640 cycles after the last energy
  write of block 14, and one in the middle of the update of block 15.

A read that returns the block's own sums must end after its last energy
write and at most one idle read after the later of its setup and the
write. In the scheduler's run it must end 1,250 to 1,310 cycles after the
write, plus one idle read. No read may wait more than 7,000 cycles.

The step of the start sweep has the same two sides as the commit sweep's:
the ports show that the reads land in every cycle around the first tap and
around the last energy write, but not which read landed in either cycle.
Both revisions gave:

==========  =================================  =========================  =======================
Revision    Start sweep, old sums up to        New sums from              End sweep, set up
==========  =================================  =========================  =======================
``base``    4,220.119 ns                       4,228.111 ns               -43.7 to 20.3 ns
``sttd``    4,218.809 ns                       4,226.801 ns               -45.0 to 19.0 ns
==========  =================================  =========================  =======================

The end sweep is given against the last energy write, at cycle 4,651 in
every block (37,849.8 ns). Reads set up from 28 ns before it took an idle
read's time (162.5 ns), and those set up 36 ns or more before it took
187.5 ns, all with the block's sums. The held start reads and the read in
the middle of block 15 ended 16 to 19 cycles after the last energy write,
and the read in the scheduler's run 1,298 cycles after it in both
revisions. The longest wait was 4,149 cycles, a start read held through the
update.

Energy reads while the receiver stalls
--------------------------------------

A read that finds the energy update held by a stall of the symbol output
must be answered as fast as from idle banks, so that no read waits on
``sym_ready``. The case ``energy_stall`` (run ``energy`` in ``base`` and
``base4``, ``periods`` in ``sttd`` and ``sttd4``) lists every SF 4 code
beside CPICH and P-CCPCH, so every stage-2 tap is a symbol, and holds
``sym_ready`` low twice:

* from 5 samples before the boundary that takes block 2, for 40,000
  cycles. The next two captured blocks are discarded.
* from 5 samples before the boundary that takes block 3 (the sixth block
  captured), for 52,800 cycles. Three more blocks are discarded, and the
  stream ends before the next boundary.

The queues fill a few taps into stage 2, so each stall holds the update
with nodes 0 to 3 (the nodes in flight) partly updated and every other node
at its word before the block. The model gives the 1,020 words before and
after each stalled block (``stallwords.hex``) and the block's 512 stage-2
tap energies in tap order (``stalltaps.hex``). The generator refuses a
boundary between 224 and 375 samples after a stall ends, where the RTL's
speed would decide whether the block is taken.

Before block 0 the bench times four reads with the banks idle, as in
``energy_wait``. Each read set up while ``sym_ready`` is low must then end
within that time plus 4 ``clk`` periods (32.6 ns), and before ``sym_ready``
rises. The margin allows the core one more ``clk`` cycle, which can cost a
whole ``pclk`` period at the port. Reads start 3,000 cycles into a stall,
when the FHT has long been held, and none starts in its last 100 cycles.
The reads are:

* In the first stall, four reads every 3,000 cycles, in turn nodes 0 to 3,
  nodes 4, 5, 1018 and 1019, nodes 11, 12, 507 and 508, and nodes 300, 301,
  700 and 701, then nodes 0 to 5, 1018 and 1019 at 1,500 cycles before
  ``sym_ready`` rises. The first read is set up 3,026 cycles in.
* Between the stalls, nodes 0 to 3, which must hold their words after
  block 2.
* In the second stall, every node, then the last group of the first stall
  again.

A node from 4 up must read its word before the stalled block. The
Interface's field rule for ``ENERGY_DATA``, the word after the block where
the node's update is written and the word before it otherwise, does not fit
a stage-2 node, which takes 128 taps a block. Such a node must read its
word before the block plus the energies of its first taps, and the four
counts of taps must follow from one count of the block's taps written. Each
node must read the same word at every read of one stall. The last read of
each bank in a stall is of a node outside stage 2, so that a read that
replaces the word which the held update has read shows in the words after
the block. With the reads between the stalls, the second stall shows every
word after block 2, and the case's ``energy.hex`` gives every word after
block 3, read after the stream. The symbols and ``OVERRUN_COUNT`` (5) are
checked as in every case run.

On the RTL of commit ``c16674a``, which served a read only with the banks
idle, the test failed in every revision. The first read of the first
stall waited 41,606 cycles in ``base`` and ``base4`` and 41,105 in ``sttd``
and ``sttd4``, until the stall ended and the block's update finished:

.. code-block:: text

    ERROR [energy] cycle 651004: ENERGY_DATA read of node 0 set up 3026 cycles into stall 1 (block 2): done after 338587.5 ns (41606 cycles), over the bound of 195.1 ns (idle read 162.5 ns and 4 clk periods), ending after ready rose

On the mended RTL (merge ``3313528``, and again on merge ``4763ace``,
which adds the reset of the held read's take flag) the four runs passed in
Verilator, also from a random start (``-r``), and in the simulator. Every read in a
stall took 137.5 ns, against 162.5 ns for an idle read and
the bound of 195.1 ns. The stall held the update after 9 of block 2's 512
stage-2 taps in ``base`` and ``base4``, and after 10 in ``sttd`` and
``sttd4``, and the same counts in block 3.

Two copies of the mended RTL, made outside the repository and not among
those of ``scripts/fault_copies.sh``, failed the case in ``base``. In one
the held update takes the word at the bank output after a held read
(``ENERGY_DATA of node 3 after block 2: 0x000016e7, expected
0x00002f03``). In the other a held read also loads the bank address of the
held update (``ENERGY_DATA of node 0 after block 2: 0x00001be5, expected
0x0000420a``). A first version of the test, whose last reads in a stall
were of the nodes in flight, passed on an RTL copy of the first kind,
because those reads put back at the bank output the word that the held
update had read.

Scheduler result meeting a commit
---------------------------------

The case ``commit_meet`` (run ``scheduler``, both revisions) streams the
standard downlink for 8 blocks, with a channel at SF 128 code 90 from
block 2, windows of 1 block and N of 4, so a period closes after every
second block. Its writes land 300 samples after a boundary:

==========  ================================================  ==============================
Block       Writes                                            List of the next block
==========  ================================================  ==============================
1           Shadow list 1 and ``COMMIT``, AUTO clear          Shadow list 1, result 1 kept
2           AUTO set                                          Result 1
3           Shadow list 2 and ``COMMIT``                      Result 2, commit kept
4           AUTO clear                                        Shadow list 2, opening a period
5           AUTO set                                          Shadow list 2, no result pending
6           none                                              Result 3, after blocks 5 and 6
==========  ================================================  ==============================

The bench reads ``COMMIT`` 40 samples after each boundary, which must read
1 after block 4's boundary only (``commits.hex``), and the words of nodes 0
and 1019 after each block, so the period that the commit of block 5 opens
shows in the energy sums too. The lists of every block and every symbol
are checked as in every case run. Without that period, the second period
would close after block 5 and its result would change the list at block 6.
The generator refuses the case unless every change of list in the table
shows at the ports.

Channels beside the fixed entries' line
---------------------------------------

The fixed entries (SF 256 codes 0 and 1) and their ancestors (code 0 from
SF 4 to SF 128) are never selected. Rule 3 as first written passed a node only where its parent does
not split evenly, so a channel whose parent lies on that line and splits
was selected nowhere. The specification's rule 3 now also passes a node
whose parent is a fixed entry or an ancestor of one.

The case ``fixed_sibling`` (run ``scheduler``, every revision) streams
CPICH (amplitude 5 a chip), P-CCPCH (4) and a DPCH at SF 128 code 1 (5,
random QPSK) with noise on one path, with every finger on it, for 9 blocks.
It runs with windows of 1 block, N of 8, a split shift of 2, ``THRESHOLD``
600 and ``COMB_SHIFT`` 15. The DPCH's parent, SF 64 code 0, shares its
energy about evenly with SF 128 code 0, which holds the fixed entries. The
generator refuses the case unless both periods pick SF 128 code 1 alone,
its parent splits, the rule with rule 3 as first written picks nothing,
and the list and the DPCH's symbols (tag 2) begin at block 4.

The new rule also moves the picks of three cases, whose stimulus is
unchanged:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Picks under the new rule 3
   * - ``scheduler``, ``base4_scheduler``
     - The first period takes SF 32 code 7 and the nested SF 64 code 8 as
       SF 8 code 1, whose children carry them within a power ratio of 7, so
       the specification's known limit of siblings of nearly equal power
       applies. The raised threshold of the second period keeps SF 8 code
       1 out, and both are picked on their own again, the nested
       grandchild still held back by its ancestor.
   * - ``evidence_random``, ``base4_evidence_random``
     - Every period takes SF 32 code 7 and SF 128 code 21 as SF 8 code 1.
       SF 128 code 21 is therefore no longer judged on its own. The check
       that some period picks wrongly on one block still holds, through
       the children of SF 128 code 5.
   * - ``base4_stop_pending``
     - The first period takes SF 8 code 1 for SF 32 code 7. Finger 3 sits
       on the weakest path and fills SF 16 code 2, which carries no
       channel, to about a fifth of its sibling, so SF 8 code 1 splits (the
       known limit of a finger on a weak path). The three-finger case keeps
       its picks. Its own check looks only at the stop, so it still passes.

The generator requires a node taken for two channels to be that known
limit: its children split it and its parent lies on the fixed entries'
line and splits too. For ``scheduler`` and ``evidence_random`` it also
requires the rule with rule 3 as first written to give each channel on its
own, so these cases fail on the old rule at the ports as well.

The case ``split_parent`` (run ``scheduler``, every revision) answers
survivor 96 of the sign-off's mutant check on ``base`` in run
``mut-base-1``. That control mutant holds the test ``stage == 9`` of
``fixed_code`` at 1 in the copy that rule 3 uses, so rule 3 passes every
child of a splitting parent whose code is 1 to 3, at any stage. At three
fingers the model's other cases pick alike under that rule. At four, with
finger 3 on the weakest path, most of them pick otherwise, so only the
three-finger revisions let it through. ``split_parent`` streams
CPICH (5), P-CCPCH (4), SF 8 code 2 (9), SF 8 code 3 (5) and SF 32 code 7
(8) with noise on one path, with every finger on it, for 9 blocks. It runs
with windows of 1 block, N of 8, a split shift of 2, ``THRESHOLD`` 8,500
times the fingers and ``COMB_SHIFT`` 10. SF 4 code 1 splits between its
children at a power ratio of 3.2 but stays under ``THRESHOLD``, which SF 8
code 2 passes. Rule 3 alone refuses SF 8 code 2, so both periods pick SF
32 code 7 alone. The generator refuses the case unless SF 8 code 2 fails
rule 3 and no other test, its parent is a code of 1 to 3 off the fixed
entries' line that splits under ``THRESHOLD``, the picks with rule 3 open
for codes 1 to 3 include SF 8 code 2, and the list of SF 32 code 7 begins
at block 4.

A copy of the RTL of commit ``59a4971`` with the mutant, put into a copy
of ``fixed_code`` that only the judge of rule 3 calls, failed the ``base``
run ``scheduler`` in Verilator with ``symbol 16 of block 4: tag 2 I 215 Q
-251, expected tag 2 I -847 Q -978``, the first symbol of SF 8 code 2
where SF 32 code 7 is due. The unchanged copy passed. The sign-off's bench
and mutant check on ``base`` with this case and ``stop_stall`` (run
``mut-t3-base``) caught mutant 96 in run ``scheduler`` (see Mutants).

The case ``selected_ancestor`` (run ``scheduler``, every revision) answers
control survivor 111 of the sign-off's mutant check on ``base4`` in run
``base4-6`` (RTL of commit ``59a4971``, bench of commit ``683e35e``). The
check works on the elaborated netlist, where the loop that sets
``covered`` becomes one compare for each of the 14 entries of the list
being built. Mutant 111 holds the compare of the second of them, list
entry 3, at 0, so rule 5 misses an ancestor that a period selected second.
By the model, the other ``base4`` cases whose picks depend on rule 5 are
``scheduler``, ``evidence_random``, ``stop_pending`` and ``stop_stall``.
Their ancestors sit in list entry 2, except in the second period of
``scheduler``, whose list would take effect after the case's last block.

``selected_ancestor`` streams CPICH (5), P-CCPCH (4) and nested channels
at SF 16 code 10 (16), SF 32 code 12 (11) and SF 64 code 8 (8) with noise
on one path, with every finger on it, for 5 blocks. It runs with windows of
1 block, N of 4, so each period holds 2 blocks, a split shift of 2,
``THRESHOLD`` 20,000 times the fingers and ``COMB_SHIFT`` 10. Both periods
pick the three nested nodes, which fill list entries 2, 3 and 4. The
grandchild of each (SF 64 code 40, SF 128 code 48 and SF 256 code 32)
passes rules 1 to 4, and rule 5 refuses it for that one ancestor. The
generator's copy of the rule takes the list positions that rule 5 ignores.
It refuses the case unless both periods pick the three nodes, each
grandchild passes rules 1 to 4, the rule blind to one position picks that
position's grandchild and nothing else besides, and the list begins at
block 2. Its checks refused ``THRESHOLD`` above the nested nodes, random
data in place of the nested channels, SF 64 code 52 in place of code 8, a
model blind to list entry 3, AUTO clear, and N of 3 or 8.

On copies of the RTL of commit ``59a4971`` with the bench and cases of
commit ``9c0a9cf``, ``tb/run_bench.sh -R base4 -s verilator scheduler``
gave:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - RTL copy
     - Outcome
   * - Unchanged
     - Passed.
   * - Compare of list entry 3 held at 0, as mutant 111
     - Every earlier case passed, then ``selected_ancestor`` failed with
       ``symbol 64 of block 2: tag 5 I -6931 Q -7010, expected tag 0 I 5694
       Q 5736``, SF 128 code 48 listed in entry 5.
   * - Every compare of the loop held at 0
     - ``scheduler`` failed first with ``symbol 80 of block 4: tag 3 I 5626
       Q 5320, expected tag 3 I 7314 Q -9785``. With ``selected_ancestor``
       moved to the front of the run, it failed with ``symbol 57 of block
       2: tag 5 I 4953 Q -4903, expected tag 4 I -2532 Q 2261``.

The sign-off's mutant check was not run with the case. A compare of list
entries 5 to 15 held at 0 still changes the picks of no ``base4`` case.

Stop block held past a start
----------------------------

A stall of the symbol output can keep the block taken at the stop boundary
in process past the next start boundary. In ``sttd`` the start must then
wait for that block before it drops the pair store's flags and puts the
sampled ``CTRL.STTD`` into use. The cases ``sttd_stall_start`` and
``sttd_stall_flip`` (run ``sttd_discard``, ``sttd`` and ``sttd4``) check
this. Each stop clears RUN 100 samples into the capture of the stop block
and sets it again 200 samples later. The frame strobe of another downlink
comes 769 samples after the stop boundary, so the start boundary is one
block (16,384 cycles) after it. ``sym_ready`` is held low from 20 samples
(320 cycles) after the stop boundary to 1,400 samples after it, 376 after
the start boundary. The stop block then has at most 6,000 cycles of work
left, which end before the new run's first block is taken at 2,048
samples, so no block overruns and every symbol must leave.

The same stall matters to the scheduler in every revision. From a stop
until the start takes effect no scheduler run may begin, not even for the
stop block, so the new run's first block keeps the list in use before the
stop. The case ``stop_stall`` (run ``stop_pending``, ``base`` and
``base4``) stops and stalls as above in captured block 2, with AUTO set,
windows of 1 block and N of 2, so the stop block closes a period of its
own. CPICH (5), P-CCPCH (4), SF 32 code 7 (8) and SF 64 code 40 (8) are on
one path with every finger on it, and SF 128 code 90 (8) takes the place of
SF 64 code 40 in the stop block alone. ``THRESHOLD`` is 6,700 times the
fingers and ``COMB_SHIFT`` 10. The list before the stop is block 0's
result, SF 32 code 7 and SF 64 code 40, since the stop drops block 1's. A
scheduler run on the stop block's period would list SF 128 code 90 in place
of SF 64 code 40.

The generator refuses the case unless every ``CTRL`` write keeps AUTO, the
stop block closes a period for which the model runs no scheduler, that
period's picks differ from the list kept as just said, rule 3 as first
written picks alike in every period, and a model that runs the scheduler
for the stop block changes the new run's first block and no block before
it. The first block after a start has zero weights, so its symbols are 0
and only their tags and ``ACTIVE`` show a wrong list there.

The bench sends a sample every 16 cycles. The specification allows samples
every 8 cycles, where a block lasts 8,192 cycles, and no case runs at that
rate, so the stall is set in samples rather than in cycles.

Bench runs
----------

The sign-off allows twelve runs a design description, so some runs take
several cases, with a core reset between them. The times below are the
processor seconds of each run in the sign-off's bench check of the release
runs ``signoff-13`` and ``sttd-7``, which counted 12.3 s in all for ``base``
and 36.1 s for ``sttd``, against the limit of 40 s. The machine also ran CI
then. ``tb/run_bench.sh`` on an idle machine took 9.6 s and 31.5 s.

The cases ``energy_wait`` and ``commit_meet`` were added after those runs.
Timed in Verilator as processor seconds, one run after another, with the
bench before them beside it on the same machine, ``energy`` went from 0.73
to 1.54 s and ``scheduler`` from 2.77 to 3.21 s in ``base`` (9.53 to 10.40 s
for all twelve runs), and ``periods`` from 2.37 to 3.37 s and ``scheduler``
from 3.81 to 4.31 s in ``sttd`` (30.05 to 31.65 s). The sign-off's bench
check was not run again with them.

The cases ``fixed_sibling``, ``sttd_stall_start`` and ``sttd_stall_flip``
came later still. They simulate 167,000, 133,000 and 165,000 clk cycles,
about 5% of the 9.0 million that the twelve ``sttd`` or ``sttd4`` runs
simulate and 4% of the 3.9 million of ``base`` or ``base4``. Each as a run
of its own, from a copy of the bench on the RTL of commit ``2881a91``, took
0.6 to 0.7 s, 0.5 to 0.8 s and 0.6 s of processor time in Verilator. The
twelve runs of each revision of commit ``a56df38``, timed one after another
on the Verilator models that ``tb/run_bench.sh`` builds, took 12.9 s
(``base``), 13.6 s (``base4``), 34.2 s (``sttd``) and 32.0 s (``sttd4``)
at a load of 6 to 9 from other work, and a second pass of ``sttd`` at a
load of 12 took 49.0 s, its unchanged ``sttd_frame`` run 8.1 s instead of
4.4 s. No pass on an idle machine was made. Note that the sign-off's 40 s
hold all the runs of a design description together, and that its bench
check was not run with these cases.

The cases ``split_parent`` and ``stop_stall`` came after those. They add
166,690 clk cycles to ``scheduler`` (1,333,349 to 1,500,039 in ``base``)
and 133,921 to ``stop_pending`` (207,934 to 341,855). On the RTL of commit
``59a4971``, the twelve runs of each revision, one after another as
``tb/run_bench.sh`` times them in wall-clock seconds at a load of 1.3 to
1.7, took 11.5 s (``base``), 12.9 s (``base4``), 35.9 s (``sttd``) and
35.2 s (``sttd4``). Their ``scheduler`` runs took 3.9, 4.1, 6.1 and 5.8 s,
and ``stop_pending`` 0.9 s in ``base`` and ``base4``. The sign-off's bench
check on ``base`` in run ``mut-t3-base`` counted 19.2 s of simulation
against 16.8 s in ``mut-base-1`` without these cases, both on a machine
shared with other work. ``sttd`` and ``sttd4`` stay about 4 s inside the
limit of 40 s.

The case ``energy_stall`` was added beside them. On merge ``3313528``,
``tb/run_bench.sh`` took 2.09 s for ``energy`` and 14.74 s for all twelve
runs in ``base``, 3.40 s and 16.02 s in ``base4``, 4.54 s for ``periods``
and 35.85 s in all in ``sttd``, and 4.28 s and 33.84 s in ``sttd4``. The
machine ran other jobs then, and the same run's time moved by up to half
between repeats. A copy of the bench that ran the case alone took 0.84 to
1.37 s of processor time in ``sttd4``. The sign-off's bench check was not
run with the case.

The case ``selected_ancestor`` came next. It adds 101,155 clk cycles to
``scheduler`` (1,500,039 to 1,601,194 in ``base`` and ``base4``, and
1,601,606 in ``sttd`` and ``sttd4``). With the bench of commit ``9c0a9cf``,
``tb/run_bench.sh`` took 4.54, 6.29, 10.03 and 8.33 s for ``scheduler`` in
``base``, ``base4``, ``sttd`` and ``sttd4``, one after another at a load
rising from 3 to 12 from other work, and then 15.8 s for the twelve
``base4`` runs together at a load of 12. No pass was made on an idle
machine, and the sign-off's bench check was not run with the case.

Base revision
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 58 8

   * - Run
     - Cases
     - What it checks
     - s
   * - ``workload``
     - ``workload``
     - Standard downlink on three paths, windows of 2, automatic selection.
       Gives the design's block time and dropped symbols.
     - 0.61
   * - ``backpressure``
     - ``backpressure``
     - Fixed list, ready low for 300 cycles in mid stages, so the stall
       holds the FHT.
     - 0.54
   * - ``whole_tree``
     - ``whole_tree``, ``pairing_off``
     - Every SF 4 code, then 14 SF 16 codes after a commit, ready high.
       A fixed list whose entries carry ``PAIR``, ``PHASE`` and ``OFFSET``,
       which the base revision reads as 0 and ignores.
     - 0.48
   * - ``worst_list``
     - ``worst_list``
     - The legal list with the longest stall (1,092 symbols a block).
     - 0.36
   * - ``delays``
     - ``delays``
     - Fingers at delays 0 and 255 on paths in antiphase, moves between
       blocks and in a boundary cycle.
     - 0.86
   * - ``energy``
     - ``energy_w1``, ``energy_w5``, ``energy_wait``, ``energy_stall``
     - All 1,020 energy words after periods of 1 and of 5 blocks, sibling
       SF 16 codes toggling the stall, clamped outputs. ``ENERGY_DATA``
       reads across the start and the end of an update and in the
       scheduler's run, and while ready is held low for 40,000 and 52,800
       cycles.
     - 0.91
   * - ``scheduler``
     - ``scheduler``, ``evidence_w1``, ``evidence_w2``, ``evidence_w3``,
       ``evidence_random``, ``evidence_moves``, ``commit_meet``,
       ``fixed_sibling``, ``split_parent``, ``selected_ancestor``
     - Evidence periods: settings written inside a period wait for the next,
       S-CCPCH at SF 256 code 3 picked after 4, 2 and 2 windows of 1, 2 and
       3 blocks from a start, random data at SF 128 and SF 256 over three
       periods with no wrong pick, and finger 2 moved for every third block
       while periods still close and SF 128 code 50 is listed from block 8.
       A scheduler result meeting a pending commit with AUTO clear and set.
       A DPCH whose parent lies on the fixed entries' line, and siblings of
       nearly equal power taken as their parent there, or refused under a
       low code off it. Grandchildren refused only for an ancestor in list
       entry 2, 3 or 4 (see Channels beside the fixed entries' line).
     - 4.55
   * - ``stop_pending``
     - ``stop_pending``, ``stop_stall``
     - A stop while the second period's list is pending, and a restart on a
       frame strobe that must keep the first list and its tags. A stop
       block that closes a period, held past the next start by a stall,
       with no scheduler run for it (see Stop block held past a start).
     - 0.52
   * - ``overrun``
     - ``overrun``
     - Ready held low for a block period from early in block 2, so that
       block 2 is unfinished at the next boundary whatever the combiner's
       speed, and the next block is discarded and counted.
     - 0.61
   * - ``frame``
     - ``frame``, ``frame_meet``
     - Slot strobes from slot 13, a missing slot strobe, RUN cleared and set
       in one block, restart on re-timed frame strobes. RUN cleared and set
       again with a re-timed frame strobe after it in the stop block, which
       starts nothing.
     - 1.19
   * - ``apb``
     - none
     - Every register's reset value, access type and mask, unmapped
       addresses, back-to-back accesses, commits, delays, the code load
       time, ``BLOCK_CYCLES`` after two blocks. A ``COMMIT`` write swept
       across a boundary in steps of at most a clk period.
     - 1.01
   * - ``resets``
     - none
     - Each reset alone in mid-traffic and at its minimum length, both
       together, presetn in each clk cycle of a write, rst_n in each pclk
       cycle of a read, the first access after each reset, with the exact
       outcome at each edge after rst_n, and ``COMMIT`` and
       ``OVERRUN_COUNT`` written twice through presetn. rst_n in each clk
       cycle of a write and of a read, which must end with apb_slverr
       unless it ends by the second pclk edge after the fall (see Accesses
       cut by rst_n), presetn in each clk cycle of a read, and a read held
       through presetn.
     - 0.69

Diversity revision
~~~~~~~~~~~~~~~~~~

Every diversity case runs with ``CTRL.STTD`` set on a two-antenna downlink,
except for the second of the three runs of ``sttd_stall_flip``.
The base cases run with ``CTRL.STTD`` clear, folded into fewer runs, and
must give the base results. ``apb`` and ``resets`` check the ``sttd``
register map.

.. list-table::
   :header-rows: 1
   :widths: 14 20 58 8

   * - Run
     - Cases
     - What it checks
     - s
   * - ``sttd_workload``
     - ``sttd_workload``
     - Two SF 512 codes, an SF 256 code of odd phase, SF 128 and SF 32 codes
       pairwise, one code alone and P-CCPCH pairwise over ten blocks. Gives
       the revision's block time and dropped symbols.
     - 1.43
   * - ``sttd_pairs``
     - ``sttd_clean``, ``sttd_pccpch``, ``sttd_commit``, ``sttd_list``
     - Decoding without noise with antenna 2 the stronger, an SF 512 code at
       ``OFFSET`` 1 and a finger moved between pair halves. P-CCPCH over
       slots 0 to 2. SF 512 entries changed at a pair boundary and in
       mid-pair, and two entries that a commit refuses. An SF 256 or SF 512
       entry in every list position, pairwise at every ``OFFSET`` and phase
       and alone, moved one entry down by a commit.
     - 3.06
   * - ``sttd_frame``
     - ``sttd_frame``
     - P-CCPCH and an SF 512 code from slot 0 through slot 14 into the next
       frame, 76 blocks.
     - 6.80
   * - ``sttd_discard``
     - ``sttd_discard``, ``sttd_stop``, ``sttd_stop_frame``,
       ``sttd_stall_start``, ``sttd_stall_flip``
     - A block discarded between the halves of pairs, and a stop and
       restart with halves stored. RUN cleared and set again in slot 14
       block 4, before the frame strobe in that block. A stop block held
       past the next start boundary by a stall, with pairs to complete and
       halves stored, and with ``CTRL.STTD`` turned over at the restart.
     - 6.15
   * - ``sttd_worst``
     - ``sttd_worst``, ``worst_list``, ``sttd_pairing``
     - The list with the most combiner work, within 6,000 cycles, and the
       base list with the longest stall. The pairing fields of
       ``pairing_off`` with ``CTRL.STTD`` set, where a commit refuses some.
     - 1.42
   * - ``sttd_reset``
     - ``sttd_reset``, ``sttd_copy_reset``
     - ``presetn`` alone between pair halves, which must complete,
       ``rst_n`` alone with four halves stored, which must give no symbol
       of them, and the restart after it. ``rst_n`` while the pair store
       copies 15 halves after stage 1.
     - 1.34
   * - ``traffic``
     - ``workload``, ``backpressure``, ``whole_tree``, ``overrun``,
       ``pairing_off``
     - As in the base runs of these names. ``pairing_off`` must give the
       base symbols, with the pairing fields read as written.
     - 2.17
   * - ``periods``
     - ``delays``, ``energy_w1``, ``energy_w5``, ``stop_pending``,
       ``energy_wait``, ``energy_stall``
     - As in the base runs of these names.
     - 2.61
   * - ``scheduler``
     - as in ``base``
     - As in the base run.
     - 4.08
   * - ``frame``
     - ``frame``, ``frame_meet``
     - As in the base run.
     - 1.76
   * - ``apb``
     - none
     - The base checks with the ``sttd`` map, ``PAIR_DROP_COUNT`` and its
       clear, ``PAIR``, ``PHASE`` and ``OFFSET`` stored, P-CCPCH's ``PAIR``
       read as ``STTD`` and ``PCCPCH_STTD`` both set, pairwise entries
       combined alone and kept whole by a commit while ``STTD`` is clear,
       and ``CTRL.STTD`` written while running, which must wait for the next
       start. A ``PAIR_DROP_COUNT`` clear swept across a boundary with
       drops in steps of at most a clk period, and written twice through
       presetn across it. The ``COMMIT`` sweep of the base run, whose
       step must match the clear's.
     - 4.05
   * - ``resets``
     - none
     - As in the base run, with the ``sttd`` registers.
     - 1.19

The sign-off took ``sttd_workload``'s block time, 4,651 cycles, as the
revision's figure, and 0 dropped symbols. Its blocks end with the last
energy write, 5 cycles after the last stage-9 write at 4,646, so the
pairwise combiner adds no stall to this list. ``sttd_worst`` ends every
block at 5,767 cycles (stage 9 at 5,762), 233 cycles inside the budget,
against 5,850 by the count in the specification's Combiner throughput
section. The base lists give no stall on ``sttd``: ``worst_list`` and
``whole_tree`` end at 4,651, against 5,667 and 5,159 on ``base``.

All twelve runs of each revision also passed in the simulator from an
unknown start (6.4 s and 16.5 s of wall-clock time), and in Verilator from
a random start (``-r``), before the stream cases below were added. The
runs that took a stream case (``whole_tree`` and ``frame`` of ``base``,
``sttd_discard``, ``sttd_worst``, ``sttd_reset``, ``traffic`` and ``frame``
of ``sttd``) were run again in the simulator and from a random start in
Verilator, and passed. The others were not run again there.

Stream cases
~~~~~~~~~~~~

These cases check a stop that meets a start, a stop block held past a
start, the pairing fields of the code list and a core reset inside the
pair store's copy. Each is written by
``model/make_cases.py``, which refuses a case that misses its purpose, as
the last column says.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Case
     - Stimulus
     - Must show, and what the generator checks
   * - ``frame_meet``
     - Standard downlink, RUN cleared 200 samples into captured block 2
       and set again 200 samples later, then a re-timed frame strobe in
       the same block, and a restart on a frame strobe 800 samples after
       the stop boundary.
     - The strobe comes after RUN is set and after the code has loaded,
       and its start boundary is the stop boundary. It starts nothing:
       block 2 is processed as a stop block and the next block is the
       first after the later strobe, with every finger restarted.
   * - ``sttd_stop_frame``
     - Two-antenna downlink with P-CCPCH, SF 512 codes at ``OFFSET`` 0
       and 1, an odd-phase SF 256 code and an SF 128 code, all pairwise.
       RUN cleared and set again in slot 14 block 4 (captured block 74),
       before the next frame's strobe in that block, then a restart on the
       frame strobe of a second downlink.
     - The stop block completes the three halves of block 73 with no drop,
       gives three P-CCPCH symbols (the last lone), stores two halves and
       has them dropped and counted at the restart. The pairs after it
       decode.
   * - ``pairing_off``
     - Standard downlink and a fixed list of nine entries with ``PAIR``,
       ``PHASE`` and ``OFFSET`` in the combinations of
       ``sttd_pairing``, ``CTRL.STTD`` clear. Runs on both revisions.
     - The ``sttd`` model with ``STTD`` clear gives the base model's
       symbols and no drop. ``ACTIVE`` holds every entry valid, with the
       fields as written in ``sttd`` (``lists_sttd.hex``) and as 0 in
       ``base`` (``lists.hex``).
   * - ``sttd_pairing``
     - The same list with ``CTRL.STTD`` set, on a two-antenna downlink.
     - ``PAIR`` with ``PHASE`` at stages 5 and 8, ``PAIR`` at stage 9 with
       ``OFFSET`` 4 to 7, ``PHASE`` or ``OFFSET`` alone. The entries with
       ``PHASE`` off stage 8 or ``OFFSET`` 5 to 7 read valid 0 with their
       other fields as written in every block and give no symbol. The
       others give symbols.
   * - ``sttd_stall_start``
     - Ten odd-phase SF 256 codes (8 to 71 in steps of 7), four SF 512
       codes at ``OFFSET`` 0 to 3 (200, 213, 226 and 239) and P-CCPCH, all
       pairwise, ``COMB_SHIFT`` 12. A stop in captured block 2, held past
       the start as in Stop block held past a start.
     - The stop block completes the 13 halves of block 1 with no drop and
       gives 29 symbols, those after the first 16 including completed
       pairs, and stores 12 halves, which are dropped and counted at the
       start. ``PAIR_DROP_COUNT`` reads 24 after block 1 and 48 after the
       first block of the new run, the 12 halves of the start and 12 pairs
       of that block that find no first half. The stop block's own count is
       not read, since ready is held low then. The pairs after the restart
       decode.
   * - ``sttd_stall_flip``
     - Pairs within blocks only, at SF 8, 16, 32, 64, 128 and 256, and
       P-CCPCH alone. Two stops in captured block 1, each held past its
       start, with ``CTRL.STTD`` turned over in the restart's write, from
       set to clear and back to set. ``CTRL.STTD`` is cleared again 100
       samples after the second start boundary, while the stop block is
       still held.
     - Each stop block is combined with the ``CTRL.STTD`` of its own run,
       and the model gives other symbols for it with ``CTRL.STTD`` turned
       over. The third run decodes pairwise, with the value sampled at its
       start boundary, although ``CTRL`` then reads ``STTD`` clear. No pair
       is dropped.
   * - ``sttd_copy_reset``
     - Fourteen odd-phase SF 256 entries and P-CCPCH, pairwise. ``rst_n``
       alone 34 samples after the boundary that takes captured block 3,
       then the setup again and a start on a new frame strobe.
     - Block 3 copies 15 halves. The bench asserts ``rst_n`` 531 cycles
       after that boundary, inside the copy window of 515 to 565 cycles
       that the specification's Pair store section gives (after the 512
       reads of stage 1 that follow the block start cycle, and done about
       50 cycles later). The bench checks the cycle against
       ``resetwindow.hex``. No symbol of block 3 leaves, no half survives
       the reset, and the restart drops 14 pairs in its block 0 and 15
       halves at block 1, as in the model.

A debug copy of the bench that printed the pair store's copy state when
``rst_n`` fell found the copy waiting on the read of entry 3, with 15
halves pending, so the reset does cut the copy. That probe reaches inside
the design and is not part of the bench.

Coverage
--------

The sign-off's coverage check, run on the RTL of release 1.5 in
``signoff-17`` and ``sttd-11`` with every test of this document in the
bench, gave these figures against bars of 90%:

========  ======================  =====================
Revision  Lines                   Branches
========  ======================  =====================
``base``  99.7% (1,129 of 1,132)  97.8% (525 of 537)
``sttd``  99.8% (1,484 of 1,487)  98.4% (730 of 742)
========  ======================  =====================

Of the energy read's kept word, ``base`` takes only the copy from energy
bank 1 and ``sttd`` only that from bank 0, since in each the stalls of
``energy_stall`` hold the update with its read on one bank. The other
bank's copy is not reached in either revision.

``coverage/uncovered.txt`` in the sign-off output lists the rest. In both
revisions they are the saturation of the period count B (see the survivors
below), the energy word's saturation (the words can't reach 2^32 - 1 in a
period), the fingers' clamps at 127 and -127, the overrun count's limit of
65,535, two register-file branches that only a gated clock in reset would
take, and both nodes of a pair appended to the list in one cycle, besides
the kept word's copy of one bank above. ``base`` also misses the slot number's wrap from 14,
which ``sttd_frame`` reaches, and ``sttd`` misses the pair drop count's
limit of 65,535. Both limits are proved on the register file instead, as
Counter limits below describes.

Counter limits
--------------

No bench run can take ``OVERRUN_COUNT`` or ``PAIR_DROP_COUNT`` to 65,535, so
their limits are proved on ``reg_file`` alone with SymbiYosys, by
k-induction of depth 4. The wrapper ``formal/counters.sv`` instantiates
``reg_file`` and takes ``STTD`` from the define ``OVSF_RAKE_STTD`` and
``FINGERS`` (3, or 4 for ``base4`` and ``sttd4``) from ``OVSF_RAKE_FOUR_FINGERS``, as the
top does. Every input of ``reg_file`` is free in
every cycle, ``pair_drops`` included at its full width of 6 bits (0 to 63
drops in a cycle). Only two assumptions are made: the first cycle is in
reset, and no request comes while an energy read is pending, which the
bridge ensures and ``reg_file`` asserts.

You run both proofs and their covers with::

    make formal          # base, sttd, base4 and sttd4, into build/formal
    make formal-fault    # the same proofs on copies without the saturation

The proofs read the RTL as it is, with the bench's model of the clock gate
cell. Yosys's ``formalff -declockgate`` turns each latch-based gate into a
clock enable on ``clk`` before the proof, so that one clock drives every
register. This changes no register's value from cycle to cycle. The
asynchronous reset is seen at the clock edges.

Each property is checked in every cycle, in both revisions unless marked.
The increment is the ``overrun`` input for ``OVERRUN_COUNT`` and
``pair_drops`` for ``PAIR_DROP_COUNT``, and a clear is a write to the count's
own address (0x024 or 0x0C8).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Checked
   * - Reset
     - Both counts and both sticky bits are 0 while ``rst_n`` is low and in
       the first cycle after it.
   * - Step
     - Without a clear, each count becomes min(old + increment, 65,535).
       It never decreases and holds at 65,535, so it never wraps.
   * - Clear
     - A clear gives a count of 0 and clears its ``STATUS`` bit, whatever
       the increment of that cycle, so a clear in a boundary cycle wins.
   * - Sticky bit
     - ``STATUS.OVERRUN`` and ``STATUS.PAIR_DROP`` are set exactly while
       their count is above 0. Without a clear a bit is set by any non-zero
       increment and never falls.
   * - Read back
     - A read of ``OVERRUN_COUNT``, ``PAIR_DROP_COUNT`` or ``STATUS``
       returns the counts and bits of its request cycle. The base revision
       answers ``PAIR_DROP_COUNT`` with ``apb_slverr`` and keeps its drop
       count and bit at 0.

Six covers show that the assumptions leave these cases reachable: a count of
3 read back, a clear in a cycle with an increment and a count above 0, and
a ``STATUS`` read with the bit set, for both counts. The proofs gave:

===============  ===========================================  =======
Task             Result                                       Seconds
===============  ===========================================  =======
``base``         PASS, base case and induction                1
``sttd``         PASS, base case and induction                1
``base4``        PASS, base case and induction                1
``base_cover``   3 of 3 covers reached, by step 5             1
``sttd_cover``   6 of 6 covers reached, by step 5             2
``base4_cover``  3 of 3 covers reached, by step 5             1
``sttd4``        PASS, base case and induction                1
``sttd4_cover``  6 of 6 covers reached, by step 5             1
===============  ===========================================  =======

``make formal`` took 4.5 s of wall-clock time. It fails unless each task
ends with ``DONE (PASS, rc=0)``, so an undecided proof, a missing tool or a
time-out of 600 s fails it.

The ``base4`` tasks were added with the derivative and gave the figures in
their rows in a run of their own (5.8 s for all six tasks), and the
``sttd4`` tasks likewise with that derivative (all eight tasks and the six
fault proofs below in 13.4 s).

``make formal-fault`` writes two copies of ``reg_file.v`` into
``build/formal/fault``. In ``overrun_wraps.v`` the test
``overrun_count != 16'hFFFF`` is replaced by ``1'b1``, and in
``drops_wrap.v`` the drop count takes ``drops_sum[15:0]`` instead of the
saturated sum. Every proof must end without a pass and with a failed
assertion. It took 3.3 s (4 s with the ``base4`` proof), and each proof
failed in its induction step:

=====================  ======================  ============================  ==============================
Proof                  Copy                    Failed lines of counters.sv   Last step of the trace
=====================  ======================  ============================  ==============================
``base``               ``overrun_wraps.v``     179, 194, 195, 198            0xFFFF + 1 gives 0x0000
``sttd``               ``overrun_wraps.v``     179, 194, 195, 198            0xFFFF + 1 gives 0x0000
``base4``              ``overrun_wraps.v``     179, 194, 195, 198            0xFFFF + 1 gives 0x0000
``sttd4``              ``overrun_wraps.v``     179, 194, 195, 198            0xFFFF + 1 gives 0x0000
``sttd``               ``drops_wrap.v``        180, 202, 203                 0xFFCD + 0x33 gives 0x0000
``sttd4``              ``drops_wrap.v``        180, 202, 203                 0xFFCD + 0x33 gives 0x0000
=====================  ======================  ============================  ==============================

The lines are the sticky bit against its count, the count not below the old
one, the saturated sum and, for the overrun count, the hold at 65,535. Each
log ends with lines such as::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned FAIL for induction
    summary:   failed assertion counters._witness_.check_619 at counters.sv:194.13-194.58
    DONE (UNKNOWN, rc=4)

SymbiYosys calls this result UNKNOWN, because the base case of 4 cycles
from reset can't reach the wrap. The induction trace starts from a count
of 65,535 (or 65,485 for the drops), which the faulty copy reaches from
reset after as many discards or drops, so the failure is real.
A trace from reset to the wrap was not made: ``abc bmc3`` needed 12 s for
the first 200 of the 65,536 cycles and was stopped.

Mutants
-------

In the runs ``signoff-17`` and ``sttd-11`` of release 1.5 the bench caught,
against bars of 26 of 30 and 14 of 20:

========  ======================================  ===========================================
Revision  Drawn over all modules                  Control logic
========  ======================================  ===========================================
``base``  27 of 30 (2 more proved equivalent)     19 of 20 (1 proved equivalent, 1 set aside)
``sttd``  29 of 30 (2 proved equivalent, 1 set    18 of 20 (1 proved equivalent, 1 set aside)
          aside)
========  ======================================  ===========================================

The first draw on the ``sttd`` RTL as merged in ``4be0044`` left two
survivors that a case could reach: bit 6 of the flags of pending halves,
and a stuck stage bit in the tap match of entry 12. No case had a storing
code at entry 6 or a stage 8 or 9 code matched at the taps of entry 12, so
``sttd_list`` was added. The RTL changed after that, and the next draw
left entry 11 marked as changed at every boundary, since ``sttd_list`` held
an SF 256 code alone there. ``sttd_list`` now moves its codes one entry
down after block 5, and that mutant fails ``sttd_pairs`` with ``symbol 129
of block 6: tag 14 I -4677 Q -4368, expected tag 11 I -7841 Q -6826``. The
two mutants of the first draw were not drawn again, and their reruns on the
final bench are given below. The survivors below change no port and
no register that software reads. Their numbers are those of each
revision's draw in release 1.5, which left the same kinds as the draws
before it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Why no port or register changes
   * - 14 (``base``)
     - W0's read enable stuck at 1 at the SRAM pin
     - W0 is read only in the even stages, and each of them reads every
       address before it uses ``A_DOUT``. The extra read-through in a write
       cycle puts the written word on ``A_DOUT``, which the lanes never take.
       It costs read power, so the specification forbids it, and the
       assertion in ``sram_512x64`` fails on it. The sign-off's mutant runs
       leave assertions out, so it stays a survivor there. An RTL run with
       W0's read enable tied high fails ``worst_list`` and ``whole_tree`` on
       that assertion.
   * - 20 (``base``), 24 (``sttd``)
     - In ``stage_after == 9``, bit 3 of ``stage_after`` stuck at 1
     - The compare differs only for ``stage_after`` of 1, that is stage 0.
       The stage register resets to 1, is set to 1 at a block start and
       steps from 1 to 9, so it never holds 0 after a reset. The proof
       starts from all zeros without a reset, where the stage is 0, so it
       can't show the mutant equivalent.
   * - 23 (``base``)
     - ``estimate_valid[1]`` inverted where an unmoved finger holds it at a
       block start
     - The flag then falls at each block start, but the weight for that
       block is taken in the same edge from the old value, and the second
       pilot of the block, which every block taken has, sets it again before
       the next block start. A finger that moved, or the first block after
       a start, takes the other branch.
   * - 98 (``base``), 101 (``sttd``)
     - B's saturation at 16 never taken
     - With N at most 31, a period that has not closed holds at most 15
       blocks, so B reaches at most 20 at the next window end. A period
       runs past 16 blocks only with N of 25 or more. Then both 16 and the
       true count leave stage 8 short of N pairs, and both give stage 7 at
       least 32, so every gate test comes out the same and the saturation
       changes no output.
   * - 111 (``sttd``)
     - The estimator's turned pilot Q loaded in every enabled cycle, not
       only in the finger select cycles
     - Every reader of the turned pilot (the base update, the hold of the
       first pilot and the pair step) reads it in an update cycle, and each
       update cycle follows the select cycle of its own finger, which loads
       the register. The extra loads come in the update, pair and block
       start cycles, and the next select cycle overwrites them before any
       update reads the register.

The sign-off's bench and mutant check on the ``base`` RTL of commit
``59a4971`` (run ``mut-base-1``) also left control mutant 96, the test
``stage == 9`` of ``fixed_code`` held at 1 in rule 3's copy, which a case
can reach. ``split_parent`` was added for it (see Channels beside the fixed
entries' line). With that case and ``stop_stall`` in the bench, the same
check (run ``mut-t3-base``, ``--only bench,mutants``, 8 minutes) caught 27
of 30 mutants over all modules (2 more proved equivalent) and 19 of 20 in
control logic (1 proved equivalent, 1 set aside), mutant 96 in run
``scheduler``. Its survivors are 14, 20 and 23 over all modules, as in the
table above, and 98 in control logic, the saturation of B that the table
gives as 97.

First draw's survivors on the final bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two survivors of the first draw were made again on copies of the
``sttd`` RTL that ships (with the ECO patch) and run against the whole
``sttd`` bench in Verilator. ``make signoff`` runs them, and the table
gives the run in the clean clone of ``ab400e2``. The
draw's record names the place but not the polarity, nor for the tap match
the bit or the side of the compare, so every variant was run:

* Pending halves. In ``pair_store.v`` line 54 the register
  ``half_pending`` becomes ``half_pending_held``, and every reader sees
  ``half_pending = {half_pending_held[15:7], X, half_pending_held[5:0]}``,
  with X ``1'b0``, ``1'b1`` or ``!half_pending_held[6]``.
* Tap match of entry 12. In ``pair_combiner.v`` line 95,
  ``active_list[14*e+9 +: 4] == tap_stage`` becomes
  ``((e == 12) ? ((active_list[14*e+9 +: 4] & MASK) | SET) : active_list[14*e+9 +: 4]) == tap_stage``
  for the entry's stage bit, or the same on ``tap_stage`` for the tap's
  stage bit, with MASK clearing bit k and SET giving it 0 or 1. The pair
  match on the next line is unchanged.

You repeat them with::

    scripts/rerun_mutants.sh                  # the unchanged copy, then all 19
    scripts/rerun_mutants.sh pending6_stuck0  # one of them

Each copy, its diff and its bench log are in ``build/mutants-rerun``. A
mutant takes about 75 s, most of it the Verilator build. The unchanged copy
passed all twelve runs, and every mutant was caught:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Mutant
     - Runs that fail
     - First message
   * - Pending bit 6 stuck at 0
     - ``sttd_pairs``, ``sttd_reset``
     - ``symbol 33 of block 2: tag 10 I -8089 Q 6267, expected tag 6 I
       6402 Q 8502`` (case ``sttd_list``)
   * - Pending bit 6 stuck at 1, and inverted
     - all twelve
     - ``PAIR_DROP_COUNT after block 0: 3, expected 1``
       (``sttd_workload``). The base cases and ``apb`` see a drop count or
       ``STATUS.PAIR_DROP`` that must be 0.
   * - Entry stage bit 0 stuck at 0
     - ``sttd_pairs``, ``sttd_worst``
     - ``PAIR_DROP_COUNT after block 1: 13, expected 14`` (``sttd_list``)
   * - Entry stage bit 0 stuck at 1
     - ``sttd_pairs``, ``sttd_reset``, ``traffic``
     - ``symbol 104 of block 5: tag 12 I 399 Q -367, expected tag 15 I
       4189 Q 3833`` (``sttd_list``)
   * - Entry stage bit 1 stuck at 0
     - ``sttd_worst``
     - ``symbol 518 of block 0: tag 13 I 0 Q 0, expected tag 12 I 0 Q 0``
       (``worst_list``)
   * - Entry stage bit 1 stuck at 1
     - ``sttd_pairs``, ``traffic``
     - ``PAIR_DROP_COUNT after block 1: 13, expected 14`` (``sttd_list``)
   * - Entry stage bit 2 stuck at 0
     - ``traffic``
     - ``symbol 1546 of block 3: tag 13 I 4689 Q 7036, expected tag 12 I
       -10586 Q 9757`` (``whole_tree``)
   * - Entry stage bit 2 stuck at 1
     - ``sttd_pairs``, ``sttd_worst``
     - ``PAIR_DROP_COUNT after block 1: 13, expected 14`` (``sttd_list``)
   * - Entry stage bit 3 stuck at 0
     - ``sttd_pairs``
     - ``PAIR_DROP_COUNT after block 1: 13, expected 14`` (``sttd_list``)
   * - Entry stage bit 3 stuck at 1
     - ``sttd_worst``, ``traffic``
     - ``symbol 518 of block 0: tag 13 I 0 Q 0, expected tag 12 I 0 Q 0``
       (``worst_list``)
   * - Tap stage bit 0 stuck at 0
     - ``sttd_pairs``, ``sttd_worst``, ``traffic``
     - ``PAIR_DROP_COUNT after block 1: 13, expected 14`` (``sttd_list``)
   * - Tap stage bit 0 stuck at 1
     - ``traffic``
     - ``symbol 1546 of block 3: tag 13 I 4689 Q 7036, expected tag 12 I
       -10586 Q 9757`` (``whole_tree``)
   * - Tap stage bit 1 stuck at 0
     - ``sttd_worst``, ``traffic``
     - ``symbol 518 of block 0: tag 13 I 0 Q 0, expected tag 12 I 0 Q 0``
       (``worst_list``)
   * - Tap stage bit 1 stuck at 1
     - ``sttd_pairs``, ``traffic``
     - ``PAIR_DROP_COUNT after block 1: 13, expected 14`` (``sttd_list``)
   * - Tap stage bit 2 stuck at 0
     - ``sttd_worst``, ``traffic``
     - ``symbol 1088 of block 0: tag 12 I 0 Q 0, expected tag 0 I 0 Q 0``
       (``worst_list``)
   * - Tap stage bit 2 stuck at 1
     - ``sttd_pairs``, ``sttd_worst``
     - ``PAIR_DROP_COUNT after block 1: 13, expected 14`` (``sttd_list``)
   * - Tap stage bit 3 stuck at 0
     - ``sttd_pairs``
     - ``PAIR_DROP_COUNT after block 1: 13, expected 14`` (``sttd_list``)
   * - Tap stage bit 3 stuck at 1
     - ``sttd_worst``, ``traffic``
     - ``symbol 518 of block 0: tag 13 I 0 Q 0, expected tag 12 I 0 Q 0``
       (``worst_list``)

Note that five of them are caught by one run each. Stage bit 3 stuck at 0
on either side fails only ``sttd_pairs``, first in ``sttd_list``. The entry's stage bit 1 stuck at 0 fails only ``sttd_worst``
(``worst_list``), and the entry's stage bit 2 stuck at 0 and the tap's stage
bit 0 stuck at 1 fail only ``traffic`` (``whole_tree``). Only the mutants
above were run, and no new draw was made.

Fails before the fix
--------------------

Each new test was run on the RTL before its change, in Verilator, and failed
there. The block-time checks fail first in every case run, and a run stops
after 20 errors, so the evidence and stop tests were also run from a copy of
the bench that skips the ``BLOCK_CYCLES`` reads, with each evidence case as a
run of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Change
     - Run
     - First messages on the RTL before it
   * - ``BLOCK_CYCLES``
     - every case run, ``apb``, ``resets``
     - ``read 0x02c (BLOCK_CYCLES): apb_slverr 1, expected 0`` and
       ``block 0: last stage-9 write at 0 cycles, before the 4608 reads of
       nine stages``. The old RTL left 0x02C unmapped.
   * - Evidence periods
     - ``scheduler``, case ``evidence_w1``
     - ``ACTIVE5 in block 4: 0x00000000, expected 0x80080003``. The old
       RTL picked nothing at SF 256 code 3.
   * - Evidence periods
     - ``scheduler``, cases ``evidence_w2``, ``evidence_w3``
     - ``symbol 8 of block 2: tag 2 I -4968 Q 6608, expected tag 0 I 26307
       Q 24766`` and ``symbol 12 of block 3: tag 2 I -5420 Q 5804, expected
       tag 0 I 27684 Q 25513``. The old RTL applied a list after one
       window.
   * - Evidence periods
     - ``scheduler``, case ``evidence_random``
     - ``ACTIVE2 in block 4: 0x00000000, expected 0x80050007``.
   * - Evidence periods
     - ``workload``, ``scheduler``, ``energy``
     - Symbol tags and energy words of the one-window rule.
   * - Stop drops a pending list
     - ``stop_pending``
     - ``symbol 233 of block 9: tag 3 I 0 Q 0, expected tag 4 I 0 Q 0``.
       The first block after the restart took the stale list. This run
       also failed so on the RTL with evidence periods but before the stop
       fix.
   * - Evidence periods across a moved finger (ECO ``period_moves``)
     - ``scheduler``, case ``evidence_moves``, both revisions
     - ``symbol 169 of block 8: tag 4 I 14622 Q 16688, expected tag 5 I
       -17421 Q 16167`` on the RTL of release 1.1, which never listed SF 128
       code 50. The case passes on the ECO's RTL.

The tests of rule 3 beside the fixed entries' line and of a stop block
held past a start were run on the RTL of commit ``c16674a``, before the
mend of commit ``2881a91``, in Verilator on all four revisions. Since a
run stops after 20 errors and the changed ``scheduler`` case comes first in
its run, each new or changed case was also run as a run of its own from a
copy of the bench and the design descriptions. Every one failed, with the
messages below (``base`` and ``sttd``, the four-finger revisions alike but
for the values). On the RTL of ``2881a91`` all twelve runs of every
revision passed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Change
     - Case
     - First messages on the RTL before it
   * - Rule 3 beside the fixed entries' line
     - ``fixed_sibling``
     - ``symbol 16 of block 4: tag 0 I 140 Q 135, expected tag 2 I -73 Q
       70``, then ``ACTIVE2 in block 4: 0x00000000, expected
       0x80070001``. The old RTL picked nothing.
   * - Rule 3 beside the fixed entries' line
     - ``scheduler``, ``evidence_random``
     - ``symbol 16 of block 4: tag 2 I 4981 Q 5117, expected tag 2 I 2721
       Q 458`` and ``symbol 16 of block 4: tag 2 I -5006 Q -5402, expected
       tag 2 I 297 Q -2772``. The old RTL listed SF 32 code 7 where SF 8
       code 1 is due. ``base4_stop_pending`` failed alike (run
       ``stop_pending`` of ``base4``).
   * - Start on a stop block in process
     - ``sttd_stall_start``
     - ``symbol 16 of block 2: tag 14 I -1207 Q -1181, expected tag 5 I
       -1917 Q 2275``, then ``PAIR_DROP_COUNT after block 3: 57, expected
       48``. The old RTL dropped and counted the flags of halves that the
       stop block had still to complete, so their pairs gave no symbol and
       were counted again. The bench reads the count after block 3 only
       since it reads counts after the blocks that follow a stall.
   * - Start on a stop block in process
     - ``sttd_stall_flip``
     - ``symbol 144 of block 1: tag 3 I -98 Q 584, expected tag 2 I -376 Q
       459``, the 15th symbol of the first stop block, combined alone with
       the new ``CTRL.STTD``. With the first stall taken out, the second
       stop block failed at its 12th symbol (``symbol 401 of block 3``).
       In ``sttd`` the case without the stalls, and with the stalls but
       without turning ``CTRL.STTD`` over, passed on that RTL, as did
       ``sttd_stall_start`` without its stall.
   * - Start on a stop block in process
     - ``stop_stall``
     - ``symbol 80 of block 3: tag 0 I 0 Q 0, expected tag 3 I 0 Q 0``,
       then ``ACTIVE3 in block 3: 0x8007005a, expected 0x80060028``, in
       ``base`` and ``base4`` alike. The old RTL ran the scheduler for the
       stop block once the start boundary had passed, and the new run's
       first block took SF 128 code 90 from it. The case without its stall
       passed on that RTL.

The generator's new checks were each seen to refuse a bad input:
``fixed_sibling``, ``scheduler`` and ``evidence_random`` generated with the
model before commit ``c16674a``, a stall that ends before the start
boundary, a stall that begins 30 samples after the stop boundary, the
flip case without the flip, and the flip case with no pairwise entry and
zero samples, whose stop blocks give the same symbols either way.

``stop_stall`` came later. It was run on that RTL as the second case of the
``stop_pending`` run of the current bench, after ``stop_pending`` had
passed, and the run passed on the RTL of commit ``59a4971``. Its generator
checks were seen to refuse the downlink without its change, N of 8, a stall
that ends before the start boundary, AUTO clear at the restart and a twin
model without the stop block's scheduler run. Those of ``split_parent``
refused SF 8 code 3 silent, a ``THRESHOLD`` under the parent's energy, and,
with the test of the parent's code taken out, the channels moved to SF 16
codes 8 and 9, whose parent SF 8 code 4 the open codes 1 to 3 leave shut.

Failures on the diversity RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``sttd`` runs were first run on the RTL as merged in ``4be0044``, while
the cases still followed the specification before its design review. Every
failure seen since came from the cases, and none is open.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Run
     - First message
     - Reading and fix
   * - ``sttd_workload``, ``sttd_pairs``, ``sttd_reset``
     - ``PAIR_DROP_COUNT after block 1: 3, expected 1``
     - The RTL already dropped the halves that block 0 stored with zero
       weights, as the review's fix requires. The cases, regenerated from
       the final model, pass.
   * - ``apb``
     - ``read 0x040 (SHADOW0): 0xe07f01ff, expected 0xe00f01ff``
     - ``OFFSET`` is stored in bits [22:20], as the final interface gives.
       The bench's entry mask now holds it.
   * - ``traffic`` (case ``overrun``), ``sttd_discard``
     - ``symbol 1356 of block 3: tag 2 I 3080 Q -5321, expected tag 2 I
       -3444 Q 5418``
     - The faster combiner finished the stalled block at 15,304 cycles
       (14,091 in ``sttd_discard``), before the next boundary, so the RTL
       rightly took the block that the case expected to be discarded. The
       model without the discard gives the RTL's symbols. Both cases now
       hold ready low for a whole block period.

The first-access checks have no RTL that breaks them, so they were run from
a copy of the bench with each limit moved by one edge. They failed with
``write 0x010 (THRESHOLD) set up at pclk edge 3 after rst_n: done,
apb_slverr 0 after 4 wait states, expected apb_slverr while the APB side
sees the core in reset`` and ``first access after presetn set up at pclk
edge 1 and served at edge 10``, on both revisions' RTL.

Stream cases on a faulty RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stream case passes on the released RTL of both revisions. Each was
seen to fail once on a copy of the RTL with one fault, outside the
repository, in Verilator. The runs named are the design description's, so a
run's first message can come from an earlier case of the run, and the case
column says which case gave it. ``frame_meet`` was run alone, because the
older ``frame`` case fails first on the same fault.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Case (run)
     - Fault in the copy
     - First message
   * - ``sttd_stop_frame`` (``sttd_discard``, ``sttd``)
     - The sequencer starts at a boundary that an armed frame strobe meets
       even while running, so the stop boundary is also taken as a start
     - ``symbol 864 of block 74: tag 0 I 11871 Q 4617, expected tag 0 I 220
       Q 9699``. ``sttd_discard`` and ``sttd_stop`` passed before it.
   * - ``frame_meet`` (``frame``, ``base``)
     - The same fault
     - ``symbol 64 of block 2: tag 2 I 5617 Q 4922, expected tag 2 I 5380
       Q -6876``
   * - ``pairing_off`` (``traffic``, ``sttd``)
     - A commit refuses ``PHASE`` off stage 8 and ``OFFSET`` 5 to 7 with
       ``CTRL.STTD`` clear too
     - ``symbol 0 of block 0: tag 3 I 0 Q 0, expected tag 2 I 0 Q 0``. The
       four older cases of the run passed.
   * - ``sttd_pairing`` (``sttd_worst``, ``sttd``)
     - A commit refuses ``OFFSET`` 5 and 6 at stage 9 but keeps 7
     - ``ACTIVE6 in block 0: 0xc079012d, expected 0x4079012d``. The run
       ``sttd_pairs``, whose ``sttd_commit`` refuses ``OFFSET`` 6, passed
       on this fault.
   * - ``sttd_copy_reset`` (``sttd_reset``, ``sttd``)
     - ``rst_n`` does not clear the flags of the halves that the block in
       process may complete
     - ``PAIR_DROP_COUNT after block 3: 29, expected 14``. The case
       ``sttd_reset`` passed before it, since no such flag is set at its
       reset.

The bench's check of the reset cycle against ``resetwindow.hex`` was run
once on a copy of the case with the window's first cycle moved to 540, and
failed with ``rst_n asserted 531 cycles after the boundary at sample 4451,
outside cycles 540 to 565``.

New tests seen to fail
~~~~~~~~~~~~~~~~~~~~~~

The tests of the exact first access after ``rst_n``, the writes held
through ``presetn`` and the pair drop clear sweep pass on the released RTL
of both revisions. Each was seen to fail once, in Verilator, on a copy of
the bench with its expected outcome moved or on a copy of the RTL with a
fault, both outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Test
     - Copy
     - First message
   * - First access after ``rst_n`` (``resets``, ``base``)
     - Bench expecting service one edge earlier
     - ``write 0x010 (THRESHOLD) set up at pclk edge 2 after rst_n: done,
       apb_slverr 1 after 0 wait states, expected it served from edge 2
       (third clk edge 19.463 ns and pclk edge 1 23.700 ns after rst_n)``
   * - ``COMMIT`` held (``resets``, ``base``)
     - Bench expecting one write, so no commit pending after ``presetn``
     - ``read 0x01c (COMMIT): 0x00000001, expected 0x00000000 under mask
       0xffffffff``
   * - ``OVERRUN_COUNT`` dropped (``resets``, ``base``)
     - Bench expecting the count of a first write that never landed
     - ``read 0x024 (OVERRUN_COUNT): 0x00000001, expected 0x00000002 under
       mask 0xffffffff``
   * - ``OVERRUN_COUNT`` held (``resets``, ``base``)
     - Bench expecting the discard between the writes counted
     - ``read 0x024 (OVERRUN_COUNT): 0x00000000, expected 0x00000001 under
       mask 0xffffffff``
   * - ``PAIR_DROP_COUNT`` dropped (``apb``, ``sttd``)
     - Bench expecting the count of a first write that never landed
     - ``read 0x0c8 (PAIR_DROP_COUNT): 0x00000007, expected 0x0000000e
       under mask 0xffffffff``
   * - ``PAIR_DROP_COUNT`` held (``apb``, ``sttd``)
     - RTL whose bridge restarts an access phase only after a setup phase
       seen since ``presetn``
     - ``write 0x0c8 (PAIR_DROP_COUNT) held through presetn: apb_ready 0,
       apb_slverr 0 after 200 access cycles after presetn``
   * - Pair drop clear sweep (``apb``, ``sttd``)
     - RTL that adds one of a boundary's drops in the boundary cycle and
       the rest a cycle later
     - ``clear set up -6.185 ns from the boundary sample: PAIR_DROP_COUNT 6,
       expected 7 or 0``
   * - Access cut by ``rst_n`` (``resets``, both)
     - As first written, on the released RTL (see Accesses cut by rst_n).
       As it stands, on a bench copy that lets the APB side see the reset
       from the first ``pclk`` edge after the fall
     - ``write 0x010 (THRESHOLD) with rst_n falling 54.275 ns after its
       setup edge: done, apb_slverr 0, apb_ready rising 45.725 ns after
       rst_n fell, expected apb_slverr``, and on the copy the same point
       with ``after the second pclk edge at 20.725 ns, expected
       apb_slverr``
   * - Read cut by ``presetn`` (``resets``, ``base``)
     - Bench expecting the next read of ``RULE`` to return the abandoned
       read's word
     - ``first access after presetn, read 0x014 (RULE): done, apb_slverr 0,
       0x00000113, expected 0x5a000f0f``
   * - Read held through ``presetn`` (``resets``, ``base``)
     - Bench expecting a word other than the one written
     - ``read 0x010 (THRESHOLD) held through presetn after 1 access cycles:
       apb_ready 1, apb_slverr 0, 0xc0de0001 at pclk edge 10 after presetn,
       expected 0xc0de0000 from edge 5``
   * - ``COMMIT`` sweep (``apb``, ``base``)
     - RTL that loses a ``COMMIT`` write landing in a block start cycle
     - ``commit set up -5.425 ns from the boundary sample of block 0:
       ACTIVE2 0x00000000, COMMIT 0, expected 0x80040003 and 0 or 0 and 1``
   * - ``COMMIT`` sweep (``apb``, ``sttd``)
     - RTL that applies a ``COMMIT`` write landing in a block start cycle
       at that boundary
     - ``the commit sweep to 10.309 ns has no commit a clk period after the
       first that waited``, then ``commits applied up to -5.161 ns and
       waiting from 2.501 ns, but pair drop clears left the drops up to
       -13.867 ns and took them from -6.185 ns``
   * - Energy reads while the banks are busy (``energy``, ``base``)
     - RTL that answers a read arriving during an update at once, with the
       word of the last read
     - ``start read of node 0 in block 0 set up 4236.103 ns after the
       boundary sample: 0x00004e12, expected 0x00000e23 after the update
       or 0x00000000 before it``
   * - Energy reads while the banks are busy (``energy``, ``base``)
     - RTL whose port read ignores the update
     - ``sram_512x32: read enabled with a write``, the SRAM model's
       assertion, in case ``energy_wait``
   * - Scheduler result meeting a commit (``scheduler``, ``base``)
     - RTL that takes a pending commit whatever ``CTRL.AUTO`` says
     - ``COMMIT after the boundary of block 4: 0, expected 1``, then the
       symbols of block 4
   * - Scheduler result meeting a commit (``scheduler``, ``base``)
     - RTL that drops the scheduler result when a commit is taken
     - ``symbol 74 of block 3: tag 2 I 3271 Q -136, expected tag 2 I 7417
       Q 5330``
   * - Scheduler result meeting a commit (``scheduler``, ``base``)
     - RTL whose commit opens no evidence period
     - ``energy of node 0 after block 5: 0x0000c78a, expected
       0x0000606f``, then the symbols of block 6

You make these copies and run them with::

    scripts/fault_copies.sh                  # every fault, base revision
    scripts/fault_copies.sh auto_ignored     # one of them
    REVISION=sttd scripts/fault_copies.sh    # on the sttd revision

Each copy, its diff and its log are in ``build/fault-copies``, and the script
fails unless every copy fails its run. A copy that also answers a read
arriving in the first cycle of an update passed, because it moves the start
sweep's step by one read, as a later first tap would (see Not run). So did
one whose read waits for the scheduler's last bank read instead of its end,
which comes within the 30 cycles that the test allows the scheduler's run.

The two bench copies for ``presetn`` also fail the ``rst_n`` checks first,
as the released RTL does. The copy that moves the abandoned read's
outcome stops after 20 errors, before the held reads. In ``base`` the
commit fault that applies at once moves the step by one point, which only
the sweep's length check notices, so the step's cycle is checked in
``sttd`` alone.

Accesses cut by rst_n
~~~~~~~~~~~~~~~~~~~~~

As first written, the test required ``apb_slverr`` for every access that
``rst_n`` cut before ``apb_ready`` rose, as the interface then said, and it
failed on the RTL of both revisions with the ECO patch, which leaves the bridge as it is. Where
``rst_n`` fell from about 54 ns after the setup edge of a ``THRESHOLD``
access until ``apb_ready`` rose, about 100 ns after the setup edge, the
access ended without ``apb_slverr``, and a read returned the word it read.
``apb_ready`` rose 3 to 46 ns after ``rst_n`` fell. The first messages
were:

.. code-block:: text

    ERROR [resets] cycle 268113: write 0x010 (THRESHOLD) with rst_n falling 54.275 ns after its setup edge: done, apb_slverr 0, apb_ready rising 45.725 ns after rst_n fell, expected apb_slverr
    ERROR [resets] cycle 269901: read 0x010 (THRESHOLD) with rst_n falling 55.019 ns after its setup edge: done, apb_slverr 0, read 0x3c000007, apb_ready rising 44.981 ns after rst_n fell, expected apb_slverr

The interface's rule could not hold. The APB side learns of the core reset
through its two-stage synchronizer, so for two ``pclk`` edges after
``rst_n`` falls it still sees the core running, and an access that the core
had answered before the reset ends normally there. The only RTL that could
end every such access with ``apb_slverr`` would feed the asynchronous reset
into the APB side's data logic, where a fall near a ``pclk`` edge could
leave ``apb_ready`` or ``apb_slverr`` metastable. The interface now states
the window (an access that ends at the first or second ``pclk`` edge after
the fall may end normally, one still in progress after it ends with
``apb_slverr``), and the bridge is unchanged. The test checks that rule at
every point. In both revisions 7 writes and 7 reads of 21 or 22 points are
still in progress when the APB side sees the reset and end with
``apb_slverr``, and the rest are served, reads with the written word.
``THRESHOLD`` reads its reset value after every point.

The RTL copy with the bridge fault also fails ``resets`` first on an
existing check (``first access after presetn, read 0x004 (CTRL): timed
out``), so the ``COMMIT`` and ``OVERRUN_COUNT`` held tests were seen to fail
from the bench copies only.

Resets and requests that meet
-----------------------------

The table maps each reset requirement and every outcome that the interface
gives for requests meeting on one address or resource to the bench run that
checks it in each revision. A row marked open has no test, and a row marked
partly says what its test leaves out. The runs are those of the design
descriptions, which the sign-off ran in ``signoff-12`` and ``sttd-6``, with
the additions of Accesses cut by a reset and Commit at a block boundary run
since in Verilator, and Energy reads while the banks are busy and Scheduler
result meeting a commit, run in Verilator only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Requirement or outcome
     - base
     - sttd
   * - **Resets**
     -
     -
   * - Each reset alone in mid-traffic (``rst_n`` alone, ``presetn``
       alone)
     - ``resets``, presetn and then rst_n in zero-sample traffic, with
       the configuration, symbols and reset values checked. Partly, since
       no restart follows the rst_n.
     - ``resets`` as in base. ``sttd_reset`` places presetn between pair
       halves and rst_n with four halves stored, then restarts.
       ``sttd_copy_reset`` cuts the pair copy.
   * - An access in the first cycle after each reset ends (after
       ``rst_n``, after ``presetn``, after both)
     - ``resets``, write and read at pclk edges 1 to 6 after rst_n (20
       phases), read at edge 1 after presetn and after both.
     - ``resets`` as in base. ``sttd_reset`` adds a read at edge 1 after
       each of its resets in traffic.
   * - Resets at their minimum length (8 ``pclk`` cycles), alone and
       together
     - ``resets``, presetn alone, rst_n alone and both at 8 cycles, each
       with its first access and register reads. The 8-cycle rst_n comes
       after the stream.
     - ``resets`` as in base. ``sttd_reset`` and ``sttd_copy_reset`` also
       place 8-cycle resets in traffic.
   * - From a random start state
     - Every run, from X in the simulator and random with ``-r`` (both in
       ``make signoff``), and in the sign-off's netlist runs of
       ``signoff-12``. ``check_reset.sh``, outputs known after both resets
       from X.
     - As in base, with the ``sttd`` runs and ``check_reset.sh`` on the
       ``sttd`` design.
   * - Resets in each cycle of a transfer between the clocks
     - ``resets``, presetn and rst_n each in every clk cycle of a write
       and of a read.
     - ``resets`` as in base.
   * - **Requests that meet**
     -
     -
   * - Block unfinished at the next aligned boundary, so the new block is
       discarded and counted
     - ``overrun``, block 3 discarded, ``OVERRUN_COUNT`` and
       ``STATUS.OVERRUN`` read, then cleared.
     - ``traffic`` (case ``overrun``), and ``sttd_discard`` with block 2
       discarded between pair halves.
   * - A read of ``ENERGY_DATA`` waits until the energy banks are idle
     - ``energy`` (case ``energy_wait``), reads swept across the first
       cycle and the last of an update, one in its middle and one in the
       scheduler's run, each with the model's sums and its wait. Partly,
       the ports can't tell which read landed in the first or last cycle.
     - ``periods`` (case ``energy_wait``) as in base.
   * - A read in a cycle in which a stall of the symbol output holds the
       update is answered as from idle banks
     - ``energy`` (case ``energy_stall``), 1,084 reads in two stalls held
       in stage 2, each timed and its word checked, and every word after
       each stalled block. Partly, no stall holds the update beyond
       stage 2, and no read comes as a stall begins or ends.
     - ``periods`` (case ``energy_stall``) as in base.
   * - ``COMMIT`` written in a boundary cycle
     - ``apb``, a ``COMMIT`` swept across a boundary in steps of at most a
       clk period, with exactly one step from applied to pending. Partly,
       the step's cycle is not pinned.
     - ``apb`` as in base, with the step tied to that of the
       ``PAIR_DROP_COUNT`` clear sweep.
   * - Shadow entry written while a commit is pending
     - ``apb``, ``SHADOW3`` rewritten after ``COMMIT``, and ``ACTIVE3``
       and block 0's symbols follow the new word.
     - ``apb`` as in base.
   * - Scheduler result and pending commit at one boundary
     - ``scheduler`` (case ``commit_meet``), AUTO clear takes the shadow
       list and AUTO set the result, each loser taken after AUTO turns
       over, ``COMMIT``, ``ACTIVE`` and the symbols against the model, and
       the period that the commit opens.
     - ``scheduler`` (case ``commit_meet``) as in base.
   * - ``CTRL.RUN`` cleared with a scheduler result pending
     - ``stop_pending``, the second period's list is dropped and the
       restart keeps the first. Partly, no scheduler run is in work at
       the clear.
     - ``periods`` (case ``stop_pending``) as in base, with the same
       gap.
   * - Scheduler settings written inside a period
     - ``scheduler`` (case ``scheduler``), ``WINDOW`` and ``THRESHOLD``
       written in the first period are taken at the second. Partly,
       ``RULE`` is never written mid-period.
     - ``scheduler`` as in base, with the same gap.
   * - Delay update in a boundary cycle
     - ``apb``, finger 2 updated with the boundary sample, ``DELAY2``
       read before and after the next boundary. ``delays``, finger 2
       restarts a block later.
     - ``apb`` as in base, and ``periods`` (case ``delays``).
   * - Two delay updates of one finger in a block
     - ``apb``, finger 2 updated twice before the first boundary and
       ``DELAY2`` reads the second. ``delays``, finger 1 moved twice in
       one block.
     - ``apb`` as in base, and ``periods`` (case ``delays``).
   * - Delay update inside an evidence period
     - ``scheduler`` (case ``evidence_moves``), finger 2 moved every
       third block while the periods still close after blocks 3, 7 and
       11.
     - ``scheduler`` (case ``evidence_moves``) as in base.
   * - Discard between an ``OVERRUN_COUNT`` read and its clear
     - ``resets``, a held clear lands again after block 2's discard, and
       count and bit read 0. Partly, a same-cycle discard is only proved
       formally.
     - ``resets`` as in base, with the same gap.
   * - APB access while ``rst_n`` is asserted
     - ``resets``, a read and a write in the core reset end with
       ``apb_slverr`` within one wait state, and ``THRESHOLD`` keeps its
       reset value.
     - ``resets`` as in base, and a read in each rst_n of
       ``sttd_reset`` and ``sttd_copy_reset``.
   * - ``PAIR_DROP_COUNT`` cleared in a boundary cycle (sttd)
     - not applicable
     - ``apb``, a clear swept across the boundary of block 1 of
       ``sttd_list``. Partly, the ports can't tell the boundary cycle
       from the next one.
   * - ``PAIR_DROP_COUNT`` cleared after a boundary (sttd)
     - not applicable
     - ``apb``, the sweep's clears after the boundary take all 7 drops,
       never a part. Partly, no read comes between the boundary and such
       a clear.
   * - ``CTRL.RUN`` cleared and set again before a frame strobe inside
       the stop block
     - ``frame`` (case ``frame_meet``), the strobe starts nothing and
       processing restarts at a later frame strobe.
     - ``frame`` (case ``frame_meet``), and ``sttd_discard`` (case
       ``sttd_stop_frame``) with halves completed and stored by the stop
       block.
   * - Stop block still in process at the start boundary
     - ``stop_pending`` (case ``stop_stall``), the stop block closes a
       period after the start boundary and starts no scheduler run, so the
       new run's first block keeps the list of before the stop. Partly,
       the cycle in which the start takes effect is not seen at the ports.
     - ``sttd_discard`` (cases ``sttd_stall_start`` and
       ``sttd_stall_flip``), the stop block's pairs completed and its
       halves dropped once, the count after the next block, and the stop
       block combined with its own run's ``CTRL.STTD``. Partly, the cycle
       in which the start takes effect is not seen at the ports, and the
       scheduler's side is checked in ``base`` and ``base4`` only.
   * - ``CTRL.STTD`` written while running (sttd)
     - not applicable
     - ``apb``, STTD set while running leaves pairwise entries combined
       alone. ``sttd_discard`` (case ``sttd_stall_flip``), STTD turned
       over with the restart's write is used from the next start, and a
       write after the start boundary leaves the run on the sampled
       value.
   * - Pairwise entry changed in mid-pair (sttd)
     - not applicable
     - ``sttd_pairs`` (case ``sttd_commit``), entry 3 changed to code 45
       in mid-pair, with two drops counted in that block.
   * - **An access cut by a reset**
     -
     -
   * - A write cut by ``presetn`` is done fully or not at all
     - ``resets``, presetn in each clk cycle of a ``THRESHOLD`` write,
       and the word reads old or new, never mixed.
     - ``resets`` as in base.
   * - An access cut by ``rst_n`` ends with ``apb_slverr`` unless it ends
       by the second pclk edge after the fall, and a cut write leaves the
       reset value
     - ``resets``, rst_n in each clk cycle of a write and of a read,
       ``THRESHOLD`` read after each.
     - ``resets`` as in base.
   * - A read cut by ``presetn`` is abandoned
     - ``resets``, presetn in each clk cycle of a read, and the next read
       served with its own word.
     - ``resets`` as in base.
   * - An access phase held through ``presetn`` is carried out again
     - ``resets``, held ``COMMIT`` and ``OVERRUN_COUNT`` writes each land
       twice, and a held read completes with the right word.
     - ``resets`` as in base, and ``apb`` with ``PAIR_DROP_COUNT``.
       Partly, no read is held.
   * - **Register written twice**
     -
     -
   * - ``OVERRUN_COUNT``
     - ``resets``, the held clear loses block 2's discard (0, bit clear),
       and the dropped twin keeps it (1, bit set).
     - ``resets`` as in base.
   * - ``PAIR_DROP_COUNT`` (sttd)
     - not applicable
     - ``apb``, the held clear across block 1's boundary of
       ``sttd_list`` loses its 7 drops, and the dropped twin keeps them.
   * - ``COMMIT``
     - ``resets``, the list is applied at blocks 1 and 2 and the energy
       sums restart. Partly, the scheduler's block count restart is not
       checked.
     - ``resets`` as in base, with a drop count of 0. Partly, the list
       holds no pairwise entry, so no stored half is at risk.

Four-finger derivative
----------------------

``base4`` is the base revision with ``FINGERS`` set to 4 by the define
``OVSF_RAKE_FOUR_FINGERS``, built from the RTL with the ECO patch
``period_moves``. Its design description lists the twelve base runs under
the same names. With the define the bench expects ``ID`` to read
0x4F56_5204, reads ``DELAY3`` as 44 after finger 3's update in ``apb``
(three fingers read 0), and loads each case from the folder named
``base4_`` followed by the base case's name. The model writes all 21 of
them at four fingers with::

    python3 model/make_cases.py --revision base4

and ``make model-check`` fails if a committed file differs from the
generator's output. The cases send the stimulus of the base cases, whose
searcher already gives finger 3 a delay (130, the weakest standard path),
with two exceptions:

* ``base4_scheduler`` raises the threshold of its second period to 13
  blocks' worth instead of 12. The node energy sums four fingers, so 12
  would not have dropped SF 32 code 7 from the first period's picks under
  rule 3 as first written. The first period now picks SF 8 code 1 in its
  place, which either threshold drops, and the case keeps 13 so that its
  stimulus is unchanged.
* ``base4_delays`` also moves finger 3 onto the path at 255 for block 3
  and back to 0 with the boundary sample of block 7. This restarts the
  finger that three fingers lack, once from an ordinary update and once
  from one in a boundary cycle.

The model's period, scheduler and energy checks in ``tests/model`` run at
three and at four fingers, and give the same outcomes at both.

You run the derivative with::

    make shipped-design REVISION=base4      # the patched RTL and its design description
    tb/run_bench.sh -R base4 -d build/eco/period_moves/ovsf_rake_base4.json -s verilator
    make bench REVISION=base4               # the sign-off's bench, coverage and mutants

All twelve runs passed in Verilator (logs in
``build/tb/ovsf_rake_base4-period_moves/logs``), in the simulator from an
unknown start, in Verilator from a random start (``-r``), and in the
sign-off's bench check (run ``bench-base4-1``, and again in the whole
sign-off ``base4-2``). The base and
``sttd`` runs passed with the same bench, and their cases regenerate byte
for byte. The bench built with the define but pointed at the three-finger
folders failed ``workload`` at the first block with weights, which shows
that the four-finger cases are the ones being compared::

    ERROR [workload] cycle 43049: symbol 4 of block 1: tag 0 I 25140 Q 23453, expected tag 0 I 25092 Q 22374

The block times equal those of ``base``, because the combiner takes two
cycles a symbol at three fingers and at four. Every block of every timed
run ends with its last energy write:

==================  ========  ======  =======  ==========
Run                 Stage 9   Energy  Symbols  Block time
==================  ========  ======  =======  ==========
``workload``        4,646     4,651   3,886    4,651
``whole_tree``      5,154     5,159   1,553    5,159
``worst_list``      5,662     5,667   4,901    5,667
==================  ========  ======  =======  ==========

The sign-off took the workload's 4,651 cycles and 0 dropped symbols as the
figures of ``base4``, and 5,667 as ``bench_max_block_cycles``. The worst
list holds every block 333 cycles inside the budget of 6,000.

The processor seconds of the twelve runs of each revision were measured
one run at a time on the Verilator models of ``build/tb``, on a machine
shared with other work:

==========  ==================  ==========  ==========
Revision    Longest run         Its time    All twelve
==========  ==================  ==========  ==========
``base``    ``scheduler``       3.2 s       11.6 s
``sttd``    ``sttd_discard``    6.1 s       31.1 s
``base4``   ``scheduler``       2.8 s       9.0 s
``sttd4``   ``sttd_discard``    6.1 s       32.2 s
==========  ==================  ==========  ==========

The ``sttd4`` row was measured in the same way with the cases of the
four-finger diversity derivative.

The sign-off's bench check of ``base4`` counted 14.5 s in the run below,
against the limit of 40 s.

In the same sign-off run, coverage and mutants gave:

=================================  =========================================  ===========
Figure                             ``base4``                                  Bar
=================================  =========================================  ===========
Lines                              99.5% (1,101 of 1,106)                     90%
Branches                           97.7% (499 of 511)                         90%
Mutants drawn over all modules     25 of 30 (1 more proved equivalent)        26 of 30
Mutants in control logic           19 of 20 (1 proved equivalent, 1 set       14 of 20
                                   aside)
=================================  =========================================  ===========

The uncovered lines and branches are those of ``base`` (see Coverage), and
the control draw's survivors are B's saturation, mutant 98 as in
``base``, and mutant 111 (see below). The check over all modules fails. None of its five survivors
changes a port or a register that software reads, so no test can catch
them, and the bench was left as it is:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Why no port or register changes
   * - 5
     - Finger 2's ``restart`` inverted in every estimator clock cycle that
       is not a block start, and set instead of cleared by its update
     - The estimator's clock runs six cycles a pilot at four fingers (the
       pilot, four select cycles and the last update), and finger 2's
       update comes after four of them, so it sees the true flag. The flag
       then ends each pilot at 0, as it should. At three fingers it
       would end each pilot at 1 and restart the estimate at every pilot.
       A copy with the same change on finger 3, whose update comes after
       an odd count, failed ``workload`` with ``symbol 4 of block 1: tag 0
       I 25282 Q 22871, expected tag 0 I 25140 Q 23453``.
   * - 15
     - W0's read enable stuck at 1 at the SRAM pin
     - As mutant 14 of ``base`` (see Mutants).
   * - 20
     - In ``stage_after == 9``, bit 3 of ``stage_after`` stuck at 1
     - As mutant 20 of ``base``.
   * - 25
     - ``estimate_valid[2]`` inverted where an unmoved finger holds it at a
       block start
     - As mutant 23 of ``base``, on finger 2.
   * - 28
     - ``cap_bank`` of the delay line inverted at its output, including
       the path that holds it
     - The register then toggles in every cycle of the delay line's clock
       between a chip's start and its capture write. At four fingers that
       is an even number of cycles, so the write reaches the right bank.
       A copy with the same change on ``base`` wrote the capture bank that
       stage 1 was reading, and failed ``workload`` on the assertion
       ``sram_512x64: read enabled with a write`` of ``u_capture0_ram``.

Mutants 5 and 28 change the outputs at three fingers and become
equivalent at four only by the parity of a cycle count. The sign-off's
proof of neither ends in a verdict, so they stay survivors. The bar of 26 of 30 is
therefore missed by the draw and not by a case, and this is left open.

The mutant check runs two analyses on each survivor, and its logs under
``mutants/proofs`` give what stopped each one. The first is the bounded
proof of equivalence at the ports (``proofN.log``), under a limit of 20 s
of processor time. The second (``spreadN.log``) asks whether all that the
change reaches is an SRAM's pins while it is idle or reads that no output
uses, which sets a mutant aside. It runs under a limit of 13 s. In run
``base4-6`` (release 1.5, the RTL of commit ``59a4971``) the draw left the
same five kinds of survivor, with the inverted ``cap_bank`` numbered 28
instead of 27:

=======  =====================================  =====================================
Mutant   Bounded proof                          Set-aside analysis
=======  =====================================  =====================================
5        Killed at its 20 s limit before it     Time-out: killed at its 13 s limit
         printed a line (empty log)             after frame 134 (11.2 s logged)
15       Killed at its 20 s limit, as for 5     Time-out: killed after frame 37
                                                (11.6 s logged)
20       Frame limit: ``Reached limit on the    Time-out: killed after frame 81
         number of timeframes (8)``             (10.4 s logged)
25       Killed at its 20 s limit, as for 5     Time-out: killed after frame 87
                                                (11.5 s logged)
28       Frame limit, as for 20                 Finished: ``Output 0 of miter
                                                "spread" was asserted in frame 13``,
                                                so the change reaches more than an
                                                idle pin or an unused read
=======  =====================================  =====================================

Run ``base4-4`` of release 1.4 had repeated the mutant check alone with
``patience = 20`` in the configuration, on that release's draw.

A time-out stopped the set-aside analysis of mutants 5, 15, 20 and 25, so
the check was run again with the configuration's ``patience`` key raised
to 20. The command lines of that run still carry ``prlimit --cpu=13`` for
the set-aside analysis and ``prlimit --cpu=20`` for the proof, and every
analysis stopped as before, with the same verdict of 25 of 30 caught. The
key does not reach these two limits, so the setting was not kept, and the
row of ``signoff/pending`` names both limits. Mutant 15 is the case that
the set-aside rule is written for (a read enable of a kit SRAM whose reads
no output uses), and it stays a survivor only because its analysis does
not finish within 13 s.

Differential runs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reasoning in the table above is not a check, so ``make survivor-diff``
(also part of ``make signoff``) runs each of the five survivors against
the unchanged RTL at the ports. The script ``scripts/survivor_diff.sh``
takes the RTL that ships, makes each survivor again as a text edit of a
copy, and builds every copy in Verilator with the port bench
``tb/differential_tb.sv``. The RTL's own assertions are left out, as in
the sign-off's mutant runs, so that only the ports are judged.

The port bench drives long seeded random stimulus that keeps the rules of
the document titled Interface. Samples come 8 to 16 cycles apart and now
and then up to 40, with slot strobes every 5,120 samples, frame strobes
every 15 slots, missed strobes, and frame strobes moved to the timing of
another downlink. Delay updates reach all four fingers at random cycles,
some of them in quick pairs. The APB master writes ``CTRL`` (``RUN``,
``AUTO`` and both enables), ``CODE`` while ``RUN`` is clear, the shadow
list, ``COMMIT``, ``WINDOW``, ``THRESHOLD``, ``RULE``, ``COMB_SHIFT``,
``OVERRUN_COUNT`` and ``ENERGY_INDEX``, reads registers and
unmapped addresses, and writes read-only ones. ``sym_ready`` is held high,
random or low for stretches of up to 20,000 cycles, and ``rst_n`` and
``presetn`` are pulsed alone or together at random times. ``scan_en`` is
held at 0, and ``test_mode`` is 0 from the first clock edge on. In every
``clk`` cycle the bench hashes the value of every output port, and it
prints the hash every 16,384 cycles. Where two runs part, the script runs
that stretch again cycle by cycle and names the first cycle and the ports
that differ.

Each copy runs 8 seeds of 4,000,000 cycles, 32,000,000 cycles in all.
In run ``long-15`` (release 1.5) the unchanged ``base4`` copy took, over
the eight seeds, 2,515,762 samples, 2,225 delay updates and 40,362 APB
accesses (7,806 of them refused), started processing 56 times, saw 16 core
and 175 APB resets, and gave 529,713 symbols. A
run that does not reach its last cycle, an APB access that never ends, or
an unchanged copy with too few symbols fails the check, and so does a
survivor that differs. The results were:

=========  ==========================================================
Mutant     Result
=========  ==========================================================
5          No difference at any output in 32,000,000 cycles, 8 seeds
15         No difference at any output in 32,000,000 cycles, 8 seeds
20         No difference at any output in 32,000,000 cycles, 8 seeds
25         No difference at any output in 32,000,000 cycles, 8 seeds
28         No difference at any output in 32,000,000 cycles, 8 seeds
=========  ==========================================================

Three copies that are not equivalent run alongside, and the check fails if
any of them shows no difference. Each differed on the first seed:

=================================  ===================================================
Copy                               First difference, seed 1
=================================  ===================================================
Mutant 5's change on finger 3      Cycle 52,783, ``sym_q`` 0x0000 instead of 0x0001
Mutant 5's change on ``base``      Cycle 52,783, ``sym_i`` 0xFFFF instead of 0xFFFE
Mutant 28's change on ``base``     Cycle 52,767, ``sym_i`` 0x0001 instead of 0xFFFE
                                   and ``sym_q`` 0xFFFE instead of 0x0000
=================================  ===================================================

With these ten copies alone, the whole script took 211 s on 4 cores, the
builds included (see Four-finger diversity derivative for the run with the
``sttd4`` copies). This is random simulation and not a proof. It shows that the
survivors leave every output unchanged over this stimulus, which reaches
delay updates on every finger, stalls, run restarts and resets, but it
can't rule out a sequence that the stimulus never draws. It does not
change the sign-off's figure, which stays at 25 of 30.

Four-finger diversity derivative
--------------------------------

``sttd4`` is the diversity revision with ``FINGERS`` set to 4. It is built
as ``base4`` is, from the RTL with the ECO patch ``period_moves``, and its
design description sets both ``OVSF_RAKE_STTD`` and
``OVSF_RAKE_FOUR_FINGERS``. It lists the twelve ``sttd`` runs under the same
names. With both defines the bench expects ``ID`` to read 0x4F56_5214 and
``DELAY3`` to read 44 in ``apb``, loads each diversity case from the folder
named ``sttd4_`` followed by the rest of the case's name (``sttd4_workload``
for ``sttd_workload``), and loads each base case from its ``base4_`` folder.
The ``sttd`` model with ``CTRL.STTD`` clear gives the base results at four
fingers as it does at three, which the generator checks on ``pairing_off``,
so the base cases are not written twice. The model writes the 13 diversity
cases at four fingers with::

    python3 model/make_cases.py --revision sttd4

and ``make model-check`` fails if a committed file differs from the
generator's output. The cases send the stimulus of the ``sttd`` cases, with
two changes:

* The diversity cases give finger 3 no delay, so at four fingers the
  searcher also puts it on the weakest path (130 half chips) at sample 4,
  and again after each core reset of ``sttd4_reset`` and
  ``sttd4_copy_reset``, three samples after the other fingers. Left at
  delay 0, finger 3 would add only noise.
* ``sttd4_clean`` also moves finger 3 onto the clean path for block 6,
  between pair halves. The weight rule then drops the half that block 5
  stored at block 6, and the three halves that block 6 stored at block 7,
  so the case counts 15 pair drops instead of 11. This restarts the finger
  that three fingers lack inside the pair store's rules. The generator
  checks these drops, and it refused the case while it still expected none
  at blocks 6 and 7, with ``drops by captured block {0: 2, 1: 2, 4: 4, 5:
  3, 6: 1, 7: 3}``.

No diversity case lets the scheduler change the list, so no threshold had
to be set for four-finger sums. The generator's checks of the diversity
cases pass at four fingers with the counts of three fingers, for example no
wrong decision of 604 in ``sttd4_workload`` and of 436 in ``sttd4_clean``.
Finger 3 changes 320 of the 352 symbols of ``sttd4_workload``. The largest
output part grows from 17,423 to 18,137 (``sttd4_frame``), and
``sttd4_worst`` keeps the 9 clamped parts of ``sttd_worst``. The checks of
``tests/model/test_sttd.py`` run at three and at four fingers, with finger 3
on the other half chip of the clean path, and give the same outcomes. The
``sttd`` column of Resets and requests that meet holds for ``sttd4`` too,
with the same runs on its own cases.

You run the derivative with::

    make shipped-design REVISION=sttd4      # the patched RTL and its design description
    tb/run_bench.sh -R sttd4 -d build/eco/period_moves/ovsf_rake_sttd4.json -s verilator
    make bench REVISION=sttd4               # the sign-off's bench, coverage and mutants

All twelve runs passed in Verilator (logs in
``build/tb/ovsf_rake_sttd4-period_moves/logs``), in the simulator from an
unknown start (21 s of wall-clock time), in Verilator from a random start
(``-r``), and in the sign-off's bench check, run ``bench-sttd4-1``, which
ran the lock, design, bench, coverage and mutant checks with ``-j 4``. The ``base``, ``sttd`` and ``base4`` runs
passed with the same bench in Verilator, and in the sign-off's design and
bench checks ``bench-base-1``, ``bench-sttd-1`` and ``bench-base4-2``. Their
cases regenerate byte for byte. The bench built with both defines but
pointed at the three-finger diversity folders failed ``sttd_workload`` at
the first block with weights, which shows that the four-finger cases are
the ones being compared::

    ERROR [sttd_workload] cycle 42962: symbol 32 of block 1: tag 6 I -1862 Q -1800, expected tag 6 I -1824 Q -1816

The sign-off took the workload's 4,651 cycles and 0 dropped symbols as the
figures of ``sttd4``, and 5,767 as ``bench_max_block_cycles``, so the worst
list holds every block 233 cycles inside the budget of 6,000. The maxima
over the blocks of each case in ``bench-sttd4-1`` were:

==================  ========  ======  =======  ==========
Case                Stage 9   Energy  Symbols  Block time
==================  ========  ======  =======  ==========
``sttd_workload``   4,646     4,651   4,445    4,651
``sttd_worst``      5,762     5,767   5,260    5,767
``worst_list``      4,646     4,651   3,883    4,651
``whole_tree``      4,646     4,651   2,073    4,651
==================  ========  ======  =======  ==========

These are the block times of ``sttd``. The pairwise combiner has one
multiplier a finger, four at four fingers, so a symbol combined alone
still takes one cycle and a pair item four. ``sttd_clean`` and
``sttd_list`` end some blocks one cycle later (stage 9 at 4,647), as they
do in ``sttd``. The sign-off's bench check counted 29.4 s of simulation
against the limit of 40 s.

The sweeps of ``apb`` and ``periods`` found the steps of ``sttd`` in the
same run. Commits were applied up to -12.823 ns and waited from -5.161 ns,
the pair drop clears left the 7 drops of ``sttd4_list`` counted up to
-13.867 ns and took them from -6.185 ns, and the start sweep of
``energy_wait`` returned the old sums up to 4,218.809 ns and the new ones
from 4,226.801 ns.

In the same run, coverage and mutants gave:

=================================  =========================================  ===========
Figure                             ``sttd4`` (``bench-sttd4-1``)              Bar
=================================  =========================================  ===========
Lines                              99.7% (1,454 of 1,459)                     90%
Branches                           98.3% (699 of 711)                         90%
Mutants drawn over all modules     28 of 30 (2 more proved equivalent)        26 of 30
Mutants in control logic           18 of 20 (1 proved equivalent, 1 set       14 of 20
                                   aside)
=================================  =========================================  ===========

The uncovered lines and branches are those of ``sttd`` (see Coverage). Both
mutant checks pass. The proved mutants are ``!stall`` stuck at 0 in the
combiner's activity (8) and in its transfer (105), and the Gold code
generator's ``run_seen`` without reset (10). Mutant 90, ``write_ok`` stuck at
1 in the register file's ``CTRL`` write, was set aside by the check's rule
without a proof. None of the four survivors changes a port or a register
that software reads, so no test can catch them, and the bench was left as
it is:

.. list-table::
   :header-rows: 1
   :widths: 10 26 40 24

   * - Mutant
     - Change
     - Why no port or register changes
     - Set-aside analysis stopped at
   * - 17
     - W0's read enable stuck at 1 at the SRAM pin
     - As mutant 14 of ``base`` (see Mutants).
     - Frame 50
   * - 24
     - In ``stage_after == 9``, bit 3 of ``stage_after`` stuck at 1
     - As mutant 20 of ``base``.
     - Frame 38
   * - 100 (control)
     - B's saturation at 16 never taken
     - As mutant 98 of ``base``. The period count does not depend on the
       fingers.
     - Frame 13
   * - 111 (control)
     - The estimator's turned pilot Q loaded in every enabled cycle
     - As mutant 111 of ``sttd``. At four fingers the select cycles load
       fingers 0 to 3 and each update reads the register in the next cycle,
       finger 3's in the cycle after the last select cycle. The extra loads
       come in that cycle, after the read, and in the pair step and block
       start cycles, and the next pilot's select cycles overwrite them.
     - Frame 71

The check's logs are in ``build/signoff/bench-sttd4/mutants/proofs``. For
each survivor the bounded equivalence proof (``proofN.log``, ABC's
``dprove`` under a processor limit of 20 s) left an empty log. A proof that
ends prints at least ABC's command line, as the other 50 proof logs of the
run do, so the processor limit stopped all four before any frame limit or
verdict. The
set-aside analysis (``spreadN.log``, ABC's ``pdr`` under a limit of 15 s)
was stopped by its processor limit as well, after 11 to 14 s of ``pdr``, at
the frame given in the table and with no verdict. The frame limit of
``base4``'s proofs (see Four-finger derivative) was therefore not reached
here, and the four stay survivors because the check ran out of time, not
because a bounded proof ended.

Differential runs of the sttd4 survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make survivor-diff`` also runs the four survivors of ``sttd4`` against
the unchanged ``sttd4`` RTL at the ports, each made again as a text edit of
a copy and built with both defines. With ``OVSF_RAKE_STTD`` the port bench
adds the diversity stimulus to what Differential runs of the survivors
describes, from random bits that the base revisions leave unused, so the
``base`` and ``base4`` runs draw the same stimulus as before:

* ``CTRL.STTD`` is set at seven of eight restarts and ``CTRL`` writes, and
  ``CTRL.PCCPCH_STTD`` at three of four,
* shadow entries are pairwise at three of four writes, with ``PHASE`` and
  ``OFFSET`` set now and then, also where a commit refuses them, and the
  first list holds an SF 256 and an SF 512 code pairwise,
* half the writes to ``OVERRUN_COUNT`` go to ``PAIR_DROP_COUNT`` instead,
* fingers move about four times less often, so that most stored halves
  meet equal weights,
* in every other stretch of 2^21 cycles no ``COMMIT`` write takes a list,
  so that evidence periods can run to the limit of 16 blocks.

Each copy runs 8 seeds of 4,000,000 cycles. In run ``long-15`` the
unchanged ``sttd4`` copy took, over the eight seeds, 2,515,824 samples, 593
delay updates (2,225 for ``base4``) and 40,523 APB accesses (7,757 of them
refused), started processing 56 times, saw 16 core and 175 APB resets, and
gave 399,658 symbols. The results were:

=========  ==========================================================
Mutant     Result
=========  ==========================================================
17         No difference at any output in 32,000,000 cycles, 8 seeds
24         No difference at any output in 32,000,000 cycles, 8 seeds
100        No difference at any output in 32,000,000 cycles, 8 seeds
111        No difference at any output in 32,000,000 cycles, 8 seeds
=========  ==========================================================

Three ``sttd4`` copies that are not equivalent run alongside, and each
differed on the first seed:

======================================  ===================================================
Copy                                    First difference, seed 1
======================================  ===================================================
B saturating at 8 blocks, not 16        Cycle 2,363,593, an APB read answered with
                                        0x000B6A0D where the unchanged copy still waits
Finger 3's turned pilot Q not loaded    Cycle 73,699, ``sym_i`` 0x0001 instead of 0x0007
in its select cycle                     and ``sym_q`` 0xFFFA instead of 0xFFF7
Second weights held at zero             Cycle 60,764, ``sym_i`` 0x0001 instead of 0xFFFA
                                        and ``sym_q`` 0xFFFF instead of 0x0001
======================================  ===================================================

The first copy differs only after cycle 2,097,152, where the first stretch
without commits begins, so the stimulus does reach periods longer than 8
blocks. The ``base4`` and ``base`` copies gave the results of Differential
runs of the survivors again, cycle for cycle. The whole script, 18 copies
in all, took 869 s on 4 cores in ``long-15``, the builds included, on a
machine that ran sign-off runs beside it. As for ``base4``, this
is random simulation and not a proof, and it does not change the
sign-off's figures, which here meet both bars.

Netlist runs
------------

The sign-off's netlist check (gatesim) runs every bench run of the design
description on the synthesized netlist and on the routed netlist, each from
three random starts and from all ones. In the release 1.1 runs
``signoff-10`` and ``sttd-4`` it passed all 24 items of each revision, the
twelve runs on ``build/flow/REVISION/synth/ovsf_rake.v`` and on the routed
netlist of the DEF ``final/ovsf_rake.def``, each item reading ``passes from
seed1, seed2, seed3, ones`` (647 s for ``base`` and 828 s for ``sttd``).
Those runs used the bench of release 1.1. In the ECO runs ``signoff-12``
and ``sttd-6`` it passed all 24 items again, on the patched synthesis
netlist and on the ECO's routed netlist, with the bench of this document
(600 s and 911 s).

Not run
-------

The simulator's runs from an unknown start and Verilator's from a random
start ran on the RTL that ships (``make signoff``), not on the netlists,
which the sign-off's netlist check runs from random starts instead. The
mutant reruns of the first draw ran in Verilator only. ``base4`` has had
no netlist runs, and its sign-off ran the lock, design, bench, coverage
and mutant checks only. ``sttd4`` has had no netlist runs either. Its
sign-off ran the lock, design, bench, coverage and mutant checks only
(``bench-sttd4-1``), and no whole sign-off of it has run. These outcomes
of the interface have no test yet:

* a check from the ports that the first ``PAIR_DROP_COUNT`` clear that takes
  a boundary's drops landed in the boundary cycle and not in the cycle
  after it (see Pair drop count cleared at a boundary). The register file's
  rule that a clear wins in the boundary cycle is proved (see Counter
  limits).
* in ``base``, the cycle of the ``COMMIT`` sweep's step, which ``sttd``
  ties to the pair drop clears' step (see Commit at a block boundary),
* the symbols of the block after a swept commit, which the sweep does not
  stream far enough to see, only ``ACTIVE2`` and ``COMMIT``,
* an ``ENERGY_DATA`` read that lands in the first cycle of an update or in
  its last, as distinct from the cycles around them (see Energy reads while
  the banks are busy),
* in ``base``, a stop block held past the next start, whose window must
  close without a scheduler run,
* samples every 8 cycles, the closest the specification allows, at which a
  stall of the same length in cycles spans more of a block,
* an ``ENERGY_DATA`` read set up as a stall of the symbol output begins or
  ends, in one of the combiner's own stalls with ``sym_ready`` high, or in
  a stall that holds the update beyond stage 2. A list of SF 512 codes
  would stall it in stage 9, where each node takes one tap a block (see
  Energy reads while the receiver stalls).

Some checks are weaker than they look. ``evidence_random`` no longer judges
SF 128 code 21 on its own (see Channels beside the fixed entries' line).
The write of ``CTRL.STTD`` after the second start boundary of
``sttd_stall_flip`` could not fail on the RTL of ``c16674a``, which puts
the value into use at the start boundary. It guards against a start that
samples the register only when it takes effect.

The table in Resets and requests that meet lists the rows that the bench
checks only in part.
