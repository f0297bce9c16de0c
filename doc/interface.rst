Interface
=========

This document gives what is seen at the ports and registers of ``ovsf_rake``,
fully enough to verify the block from. The datapaths and rules behind them
are in the document titled OVSF despreader and rake combiner.

Ports
-----

Every input is sampled on the rising edge of its clock. Port timing budgets
are the specification's limits and count from the mean clock arrival.

====================  ====  ======  =====  ==============================================
Port                  Dir   Width   Clock  Use
====================  ====  ======  =====  ==============================================
``clk``               in    1              Core clock, 122.88 MHz
``rst_n``             in    1              Core reset, active low, asynchronous assert
``pclk``              in    1              APB clock, 40 MHz
``presetn``           in    1              APB reset, active low, asynchronous assert
``fe_valid``          in    1       clk    One sample this cycle
``fe_i``              in    8       clk    Sample I, two's complement
``fe_q``              in    8       clk    Sample Q, two's complement
``srch_slot``         in    1       clk    Slot strobe, with ``fe_valid`` of the slot's first sample
``srch_delay_valid``  in    1       clk    Finger delay update
``srch_finger``       in    2       clk    Finger number of the update
``srch_delay``        in    8       clk    New delay in half chips
``sym_valid``         out   1       clk    Combined symbol offered
``sym_tag``           out   4       clk    Code list entry of the symbol
``sym_i``             out   16      clk    Symbol I, two's complement
``sym_q``             out   16      clk    Symbol Q, two's complement
``sym_ready``         in    1       clk    Receiver takes the symbol
``apb_sel``           in    1       pclk   APB select
``apb_enable``        in    1       pclk   APB access phase
``apb_write``         in    1       pclk   APB write
``apb_addr``          in    12      pclk   APB byte address
``apb_wdata``         in    32      pclk   APB write data
``apb_rdata``         out   32      pclk   APB read data
``apb_ready``         out   1       pclk   APB ready
``apb_slverr``        out   1       pclk   APB error
``test_mode``         in    1              Scan test, bypasses the reset synchronizers
``scan_en``           in    1              Scan shift enable
``scan_in``           in    8              Scan chain inputs
``scan_out``          out   8              Scan chain outputs
====================  ====  ======  =====  ==============================================

Samples and searcher link
~~~~~~~~~~~~~~~~~~~~~~~~~

``fe_valid`` is asserted for one cycle a sample, nominally every 16 cycles and
never closer than 8. The samples have no ready: the block takes every sample.

``srch_slot`` is asserted together with ``fe_valid`` of a slot's first sample,
every 5,120 samples. Held for two cycles it marks slot 0 of a frame, and for
one cycle any other slot. Nothing is captured before the first frame strobe
after ``CTRL.RUN`` is set. A finger delay update (``srch_delay_valid`` with
``srch_finger`` and ``srch_delay``) takes effect at the first aligned block
boundary after it. The last update of a finger before that boundary wins.
An update sampled in the ``fe_valid`` cycle of the boundary sample waits for
the following boundary.

Symbol output
~~~~~~~~~~~~~

A symbol is transferred in a cycle with ``sym_valid`` and ``sym_ready`` both
high. While ``sym_valid`` is high and ``sym_ready`` low, the tag and data hold.
``sym_ready`` may stay low for any time. The output queue, then the combiner
queue fill, and the stall holds the FHT. If a block is still unfinished at the
next aligned boundary, the newly captured block is discarded and counted in
``OVERRUN_COUNT``. The queues never lose a symbol: a discarded block gives
no symbols, and in ``sttd`` a pair that the specification's pair store rules
drop gives none and is counted in ``PAIR_DROP_COUNT`` instead.

While ``sym_ready`` stays high, each block is done within the specification's
block budget: its last stage-9 write and last energy write, which
``BLOCK_CYCLES`` reports, and its last symbol transfer all come within 6,000
cycles of the ``fe_valid`` of its boundary sample. In the bench the
longest-stall code list ends each block at cycle 5,667 (run ``worst_list``)
and the standard list of the workload at 4,651 (run ``workload``), both at
the last energy write.

Symbols of a block leave in tap order: by stage (SF 4 first), then symbol
index, then code number.

APB
~~~

The port follows APB with wait states: a setup cycle with ``apb_sel`` high
and ``apb_enable`` low, then access cycles with both high until ``apb_ready``
is high. Only full 32-bit words are accessed, and ``apb_addr[1:0]`` is
ignored. An access to an address outside the map, or a write to a read-only
register, ends with ``apb_slverr`` high and has no effect. An access takes
about 4 ``pclk`` cycles and 4 ``clk`` cycles through the bridge.

Registers
---------

All registers are in the core domain. All but ``ENERGY_DATA`` reset with
``rst_n``. Fields marked (sttd) exist only in the ``sttd`` revision. The base
revision reads them as 0 and ignores writes to them, and it answers an access
to ``PAIR_DROP_COUNT`` with ``apb_slverr``, as for any address outside its
map.

=========  ====================  ====  ============  ============================================================
Offset     Name                  Type  Reset         Fields
=========  ====================  ====  ============  ============================================================
0x000      ``ID``                RO    see below     [31:8] identifier, [7:4] revision (0 base, 1 sttd),
                                                     [3:0] ``FINGERS``
0x004      ``CTRL``              RW    0x0           [0] RUN, [1] AUTO, [2] CPICH_EN, [3] PCCPCH_EN,
                                                     [4] STTD (sttd), [5] PCCPCH_STTD (sttd)
0x008      ``CODE``              RW    0x0           [12:0] scrambling code number n
0x00C      ``WINDOW``            RW    0x1           [2:0] window length in blocks
0x010      ``THRESHOLD``         RW    0x0010_0000   [31:0] scheduler energy threshold T
0x014      ``RULE``              RW    0x208         [4:0] evidence pairs N, [9:8] split shift s
0x018      ``COMB_SHIFT``        RW    0x10          [4:0] combiner output shift
0x01C      ``COMMIT``            RW    0x0           [0] write 1 to commit the shadow list. Reads 1 while pending
0x020      ``STATUS``            RO    0x0           [0] RUNNING, [1] CODE_READY, [7:4] aligned slot,
                                                     [10:8] aligned block in slot, [16] OVERRUN,
                                                     [17] PAIR_DROP (sttd)
0x024      ``OVERRUN_COUNT``     RW    0x0           [15:0] discarded blocks. It stops at 65,535. A
                                                     write clears it and ``STATUS.OVERRUN``
0x028      ``WINDOW_COUNT``      RO    0x0           [15:0] completed windows
0x02C      ``BLOCK_CYCLES``      RO    0x0           [13:0] cycles to the last stage-9 write, [29:16] cycles
                                                     to the last energy write, of the last block whose FHT
                                                     finished
0x030+4f   ``DELAY0..3``         RO    0x0           [7:0] capture delay of finger f in half chips
0x040+4e   ``SHADOW0..15``       RW    0x0           [31] valid, [30] PAIR (sttd), [29] PHASE (sttd),
                                                     [22:20] OFFSET (sttd), [19:16] stage k (2 to 9),
                                                     [8:0] code
0x080+4e   ``ACTIVE0..15``       RO    see below     Same layout, the list in use
0x0C0      ``ENERGY_INDEX``      RW    0x0           [9:0] node index n for ``ENERGY_DATA``
0x0C4      ``ENERGY_DATA``       RO    none          [31:0] energy word of node ``ENERGY_INDEX``
0x0C8      ``PAIR_DROP_COUNT``   RW    0x0           (sttd) [15:0] dropped pairs and halves. A write
                                                     clears it and ``STATUS.PAIR_DROP``
=========  ====================  ====  ============  ============================================================

Field rules:

* ``ID`` reads 0x4F56_5200 + ``FINGERS`` in the base revision and
  0x4F56_5210 + ``FINGERS`` in ``sttd``.
* ``WINDOW`` holds the written value. The window length used is 1 for 0 and 5
  for 6 or 7.
* ``WINDOW``, ``THRESHOLD`` and ``RULE`` are sampled at the first block of
  each evidence period, at the boundary at which the FHT takes it, and hold
  for the whole period. The specification's Scheduler section says which
  blocks open a period and when the scheduler runs. Set T for all the
  blocks that the period sums, W x ceil(ceil(N/2)/W), since it is compared
  with their sum. With N of 31 that can be more than the count of 16.
* ``WINDOW_COUNT`` counts every window, whether or not its end closes a
  period, when the energy update of its last block ends. A window cut short
  by a commit that opens a period is not counted. It wraps to 0 after
  65,535.
* ``BLOCK_CYCLES`` counts from the cycle of ``fe_valid`` of the boundary
  sample (cycle 0) to the cycle in which each write is presented at the SRAM
  pins. Both fields saturate at 16,383. The energy field reads 0 from the
  block's last stage-9 write until its last energy write, a few cycles later.
  A block discarded at a boundary is not counted.
* ``CODE`` must be written while ``CTRL.RUN`` is 0. The generator loads it
  when RUN rises, and ``STATUS.CODE_READY`` is set n + 1 cycles later. It is
  cleared when RUN is cleared.
* ``STATUS.RUNNING`` is set from the start boundary until the stop boundary,
  and 0 while waiting for a frame strobe.
* The aligned slot and block in ``STATUS`` follow the aligned timeline from
  the first frame strobe, whether or not processing runs.
* ``CTRL.AUTO`` is sampled at each boundary at which the FHT takes a block.
* ``COMB_SHIFT`` is sampled at the same boundaries.
* ``ACTIVE0`` and ``ACTIVE1`` always read stage 8 with codes 0 and 1, with
  the current valid bits of ``CTRL.CPICH_EN`` and ``CTRL.PCCPCH_EN``, so they
  reset to 0x0008_0000 and 0x0008_0001. The combiner takes those enables at
  each boundary at which the FHT takes a block. ``SHADOW0`` and ``SHADOW1``
  are stored but not used. ``ACTIVE2`` to ``ACTIVE15`` reset to 0.
* A read of ``ENERGY_DATA`` waits until the energy banks are idle. They
  are busy from a block's first stage-2 tap to its last energy write, and
  then while the scheduler runs. A read that reaches the core before the
  first tap is answered at once with the sums of the blocks before it. A
  read in a cycle in which a stall of the symbol output (the output queue
  full) holds the update is answered as fast as from idle banks, with the
  word as it stands: the sum up to the block in process where that node's
  update is already written, and the sum before it otherwise. A read therefore takes up to about 7,000 cycles whatever
  ``sym_ready`` does: a block's energy update ends by cycle 5,666 with the
  longest-stall list, counting only the cycles that no stall holds, and
  the scheduler then runs for about 1,280 cycles. The node index
  is n = 2^k - 4 + c for code c at stage k. An index of 1,020 or more reads 0.
  The words hold the sums of the current evidence period so far. The word of
  a closed period stays readable until the node's first energy update of
  the next period. ``rst_n`` does not clear the energy words. Until the
  first energy update after a reset, they read as they stand, unknown after
  power-up.
* A shadow entry with a stage outside 2 to 9 or a code of 2^k or more is
  stored as written and treated as invalid when committed. ``ACTIVE`` reads
  such an entry with valid 0 and its stage and code as written.

Fields of the ``sttd`` revision:

* ``CTRL.STTD`` is sampled at the start boundary, the aligned boundary at
  which capture begins, and holds until the next start. It comes into use
  when the start takes effect, after the block taken at the stop boundary
  has finished (the specification's section Sample timeline). Set, it turns on the
  second estimate and pairwise combining. Clear, the revision gives the base
  revision's results for a list committed while it is clear.
* ``CTRL.PCCPCH_STTD`` is sampled with ``CTRL.PCCPCH_EN`` at each boundary
  at which the FHT takes a block, and makes entry 1 pairwise.
* ``PAIR`` marks a pairwise entry, ``PHASE`` its pairing phase at SF 256 and
  ``OFFSET`` (0 to 4) the block of the aligned slot in which the slot of a
  pairwise SF 512 code starts, T/2 mod 5 for a channel timing offset of
  256 T chips. An SF 512 code needs T even. The three fields are stored in
  ``SHADOW0`` to ``SHADOW15`` and committed with the list. While
  ``CTRL.STTD`` is in effect, a commit makes an entry invalid if it has
  ``PAIR`` and ``PHASE`` set at a stage other than 8, or ``PAIR`` set at
  stage 9 with ``OFFSET`` 5 to 7. ``ACTIVE`` reads it with valid 0 and its
  other fields as written. With ``CTRL.STTD`` clear these fields are not
  judged. ``OFFSET`` is ignored for every entry but a pairwise stage-9 one.
* ``ACTIVE1`` reads ``PAIR`` from the ``CTRL.STTD`` and ``CTRL.PCCPCH_STTD``
  bits as written, set where both are set, and ``PHASE`` and ``OFFSET`` as 0.
  ``ACTIVE0`` reads all three as 0. The scheduler writes all three as 0.
* ``PAIR_DROP_COUNT`` counts each half dropped at a boundary and each pair
  whose first half is missing, as the specification's pair store rules
  give, so each lost pair counts once. All drops of a boundary are added in
  the boundary cycle, and those of a start in the cycle in which it takes
  effect. It stops at 65,535. ``STATUS.PAIR_DROP`` is sticky.

Symbol order in ``sttd``
~~~~~~~~~~~~~~~~~~~~~~~~

A symbol combined alone leaves as in the base revision. A pair leaves as s1
then s2, both with the entry's tag, in the block of its second symbol. Pairs
of stage k codes (SF 2^k up to 256) are taken at the reads of stage k + 1 and
SF 512 pairs at the taps of stage 9. Within a stage, the pair item of
butterfly j leaves after the symbols of the tap at write address 2j - 2 and
before those of the tap at write address 2j - 1. A skipped P-CCPCH symbol, a
stored first half and a dropped pair give no symbol.

Requests that meet
------------------

=======================================================  ===========================================================
Case                                                     Outcome
=======================================================  ===========================================================
``COMMIT`` written in a boundary cycle                   Applied at the following boundary
Shadow entry written while a commit is pending           The commit takes the shadow list as it is at the boundary
Scheduler result and pending commit at one boundary      ``CTRL.AUTO`` decides: set takes the scheduler's entries,
                                                         clear takes the shadow list. The other is kept. A kept
                                                         commit stays pending, and ``COMMIT`` reads 1, until a
                                                         boundary at which AUTO is clear. A kept result is taken
                                                         at the first boundary with AUTO set, unless a newer
                                                         result replaces it. A commit taken opens a new evidence
                                                         period, and a result taken opens none
``COMMIT`` pending with AUTO set and no result coming    Kept pending, and ``COMMIT`` reads 1, until a boundary
                                                         at which AUTO is clear
``CTRL.RUN`` cleared with a scheduler result pending     The result is dropped, and so is that of a run in work.
                                                         No scheduler run starts until the next start takes
                                                         effect, so the blocks after the restart keep the list
                                                         in use before the stop
Scheduler settings written inside a period               ``WINDOW``, ``THRESHOLD`` and ``RULE`` are taken at the
                                                         first block of the next period
Delay update in a boundary cycle                         An update sampled in the ``fe_valid`` cycle of the
                                                         boundary sample waits for the following boundary
Two delay updates of one finger in a block               The last one is applied
Delay update inside an evidence period                   The period runs on, and the moved finger's estimate
                                                         restarts
Discard between an ``OVERRUN_COUNT`` read and its clear  Lost from the count and from ``STATUS.OVERRUN``, which
                                                         the clear takes to 0, also in the clear's own cycle.
                                                         This is the specified behaviour
APB access while ``rst_n`` is asserted                   Ends at once with ``apb_slverr``, no effect
``PAIR_DROP_COUNT`` cleared in a boundary cycle (sttd)   The clear wins. The count and ``STATUS.PAIR_DROP`` read 0
                                                         after it, and that boundary's drops are lost from them
``PAIR_DROP_COUNT`` cleared after a boundary (sttd)      Every drop of that boundary was counted in its cycle, so
                                                         a read before the clear shows them all and the clear
                                                         takes them all. A pair dropped later in the block is
                                                         counted in its own cycle
``CTRL.RUN`` cleared, set again, strobe in stop block    The strobe starts nothing, because it comes before the
                                                         stop boundary. Processing restarts at a later frame
                                                         strobe, and the stop block finishes with its own flags
Stop block still in process at the start boundary        The start takes effect in the cycle after that block
                                                         finishes, before the first block of the new run is
                                                         taken (the specification's section Sample timeline)
``CTRL.RUN`` cleared between a frame strobe and start    Nothing starts, and processing starts at a later frame
                                                         strobe with RUN set
``CTRL.STTD`` written while running (sttd)               Used from the next start of processing
Pairwise entry changed in mid-pair (sttd)                The old code's stored half is dropped and counted,
                                                         and so is the new code's first pair if its first
                                                         symbol completes one
=======================================================  ===========================================================

Resets
------

========================  ==============================  =====================================================
Reset                     Minimum length                  Effect
========================  ==============================  =====================================================
``rst_n`` alone           8 ``pclk`` cycles (200 ns)      Core domain, configuration included, to reset values
                                                          except the energy words.
                                                          ``sym_valid`` low, samples and delay updates ignored,
                                                          every APB access ends at once with ``apb_slverr``.
                                                          Processing restarts only after RUN and a frame strobe.
                                                          In ``sttd`` every stored half is forgotten uncounted,
                                                          so a pair cut by the reset gives no symbol.
``presetn`` alone         8 ``pclk`` cycles (200 ns)      APB side of the bridge to idle. ``apb_ready`` stays low
                                                          while it is asserted. The core keeps its configuration
                                                          and runs on.
Both                      8 ``pclk`` cycles               Both of the above.
========================  ==============================  =====================================================

The minimum length covers the two-stage release of the other domain's view
of the reset and the bridge's handshake. Each reset is released
synchronously, two cycles of its own clock after the port rises, unless
``test_mode`` is high.

An access cut by a reset:

* A write cut by ``presetn`` is done fully or not at all. The held address and
  data do not change, so the core never writes a mixed word.
* The APB side sees ``rst_n`` through its two-stage synchronizer, from the
  second rising edge of ``pclk`` after ``rst_n`` falls. An access that ends
  (``apb_ready`` rising) at the first or second of those edges can still end
  normally, because the core may have answered it before the reset: a read
  then returns the word read before the reset, and a write has landed and
  is then cleared by the reset. An access that is still in progress after
  the second edge ends with ``apb_slverr`` by the fourth edge. Either way a
  write cut by ``rst_n`` leaves the register at its reset value.
* A read cut by ``presetn`` is abandoned. An access phase that the master holds through ``presetn`` is
  carried out again after the settling time, so such a write lands twice.
  This is the specified behaviour. A write done twice has the effect of one
  write, except for the registers below.

=============================  ========================================================
Register written twice         Outcome
=============================  ========================================================
``OVERRUN_COUNT``              A block discarded between the two writes is lost from
                               the count and from ``STATUS.OVERRUN``
``PAIR_DROP_COUNT`` (sttd)     A drop counted between the two writes is lost from the
                               count and from ``STATUS.PAIR_DROP``
``COMMIT``                     If a boundary at which the FHT takes a block falls
                               between the two writes, the shadow list is applied there
                               and again at the next such boundary. The second
                               application opens another evidence period, so the energy
                               sums and the scheduler's block count restart. In
                               ``sttd`` the entries are unchanged, so it drops no
                               stored half
=============================  ========================================================

The APB side of the bridge sees the core reset through a two-stage
synchronizer on ``pclk``. An access whose setup phase is sampled while the
APB side still sees the core in reset ends in its first access cycle with
``apb_slverr`` and has no effect. Number the rising edges of ``pclk`` from
the rising edge of ``rst_n``, edge 1 being the first after it. The reset
state that the APB side sees changes at the third rising edge of ``clk``
after ``rst_n`` rises, one cycle after the core's own release, so 16.3 to
24.4 ns after the rise. The synchronizer takes the change at the first
``pclk`` edge after that ``clk`` edge, edge k, and the APB side sees the
core out of reset from edge k + 1. An access whose setup phase is sampled
at edge k + 1 or earlier ends with ``apb_slverr``, and one sampled at edge
k + 2 or later is served. Edge 2 comes more than 25 ns after the rise,
always after the third ``clk`` edge, so k is 1 or 2:

* k is 1 where edge 1 comes after the third ``clk`` edge, and an access
  sampled at edge 3 is then served.
* k is 2 where edge 1 comes before it, and an access sampled at edge 3 then
  ends with ``apb_slverr``.

An access sampled at edge 2 or earlier therefore always ends with
``apb_slverr``, and one sampled at edge 4 or later is always served. Where
``rst_n`` rises within the setup and hold window of a ``clk`` edge, or the
third ``clk`` edge falls within that window of edge 1, a synchronizer can
take either edge, and an access sampled at edge 3 can end either way.

The first access that the bridge takes after ``presetn`` is sampled at edge 6
after ``presetn`` rises. An access set up earlier waits in its access phase
until then, with ``apb_ready`` low. By then the core reset state has crossed,
and the access is served, or ends with ``apb_slverr`` if the core is still in
reset. After both resets released together, the first access is therefore
served.
