Design review
=============

The plan was reviewed before any design work by reading only, against the
requirements. Each finding below was worked through as a concrete case, and
the plan was fixed before the RTL was written. The table keeps the case, its
severity, the fix and the test or run that covers it. A test stays named here
until it exists and passes, and the status column says where it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With the whole tree active at one SF the stall is high for about 512
       cycles. Gating the capture writes with it lost about 16 chips of the
       next block, and gating the combiner with it deadlocked the queue.
     - high
     - The stall holds only the FHT side: the stage-1 capture read, working
       banks, lanes, bend registers, squarers and energy update.
     - Bench run ``whole_tree`` (SF 4 and SF 16 lists, block_cycles and a
       stall watchdog), ``backpressure`` (ready low for 300 cycles in mid
       stage), the capture write spacing assertion in ``delay_line``. All
       pass.
   * - R2
     - Counting blocks from the slot strobe put chips 385 to 511 of a finger
       at delay 255 into the next block's bank.
     - high
     - The sequencer runs on the aligned index, the strobe delayed by 255
       samples. Bank swap, delay updates, windows and the budget start there.
     - Bench run ``delays`` (fingers at 0 and 255, changes between blocks),
       block_cycles from the aligned boundary in every run. Both pass.
   * - R3
     - A threshold that accepts P-CCPCH also accepts C128,0 and blocks both
       real channels, and a largest-first pick walks every code down to
       SF 256.
     - high
     - A rule on the energy identity with an evidence gate. CPICH and
       P-CCPCH are fixed entries.
     - Model check over 100 windows of a standard downlink (wrong picks must
       be zero), bench run ``scheduler``. Both pass, with 0 wrong windows
       of 100 for windows of 1 and of 5.
   * - R4
     - A one-cycle stall made the squarer take an item twice, lost one at the
       bend's exit and broke the energy banks' read and write alternation.
     - medium
     - The chain from the lane registers to the energy write is one stalled
       pipeline.
     - Bench run ``energy``, case ``energy_w5`` (two sibling SF 16 codes
       toggle the stall, all 1,020 words read back), the bank access
       assertion in ``energy_acc``. Both pass.
   * - R5
     - A finger moved onto a path in antiphase to its old one was weighted by
       the old estimate, so the block combined to zero.
     - medium
     - A delay change restarts the finger's estimate and gives it zero
       weight until the new path has an estimate.
     - Bench run ``delays`` (two equal paths in antiphase and a finger move).
       Passes, and fails on a copy of the RTL that keeps a moved finger's
       weight.
   * - R6
     - A node at SF 2^k recurs every 2^k taps, so skipping the read for the
       whole first block kept only each node's last symbol.
     - high
     - Only a node's first update in a window skips the read.
     - Bench run ``energy``, cases ``energy_w1`` (one SF 8 code, periods of
       1 block) and ``energy_w5``, all 1,020 words against the model.
       Passes.
   * - R7
     - presetn during a core sample of the held address wrote 0 to address 0,
       and rst_n during a read returned cleared data with no error.
     - high
     - The held address, write data and read data have no reset. Only the
       handshake flip-flops are reset. The APB side's view of the core reset
       starts as "in reset".
     - Bench run ``resets`` (presetn in each clk cycle of a write, rst_n in
       each pclk cycle of a read, minimum lengths, read back every
       register). Passes. It first failed on the bridge, which lost an
       access set up in the first cycle after presetn, and that was fixed.
   * - R8
     - sttd pairs at SF 512 span two blocks and were overwritten or dropped.
     - high
     - A pair is combined in the block of its second symbol, with the first
       symbol's partial sums in the idle capture bank.
     - Cases ``sttd_workload``, ``sttd_discard``, ``sttd_commit`` and
       ``sttd_worst``, and the model's pair store checks. The bench runs
       ``sttd_workload``, ``sttd_pairs``, ``sttd_discard`` and ``sttd_worst``
       pass on the ``sttd`` RTL in runs ``sttd-4`` and ``sttd-6``.
   * - R9
     - Four complex multipliers for sttd cost about 42% of the base logic.
     - medium
     - One complex multiplier a finger in the three-multiply form, from the
       worst list's count and a synthesis count of the multiplier units.
     - The ``sttd`` synthesis gave 41,790 cells against 34,407 (finding
       D10), and ``sttd_worst`` ends every block at 5,767 cycles, inside the
       budget of 6,000 (runs ``sttd-4`` and ``sttd-6``).
   * - R10
     - The SRAM input hold at the slow corner was taken from the smallest
       slew entry and left about -0.21 ns on 384 data-in pins.
     - medium
     - The SRAM clock advance is sized from the data-in hold table at the
       measured clock slew, at least 0.8 ns at the slow corner.
     - Post-tree hold report to every SRAM pin at both corners. No pin is
       short of hold in run ``signoff-5``, with the smallest advance 1.31 ns
       at the slow corner and 0.55 ns at the fast one.
   * - R11
     - A cells-only utilization leaves the west leg 270 um short for the two
       capture strips.
     - medium
     - Utilization counts cells and macros over the L. The floorplan fails
       when the west leg is under 1,659 um.
     - Floorplan step and the CI floorplan check. Runs ``r11-100`` (fits,
       0.4 um to spare at three fingers) and ``r11-85`` (fails as it
       should) in ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The slot strobe looks the same in every slot, so a start in slot 7
       ran the scrambling code out of phase for good.
     - high
     - A two-cycle strobe marks slot 0. Nothing is captured before it.
     - Bench run ``frame``, model check. Both pass.
   * - S2
     - A block kept unfinished by back-pressure at the next boundary had no
       rule, so units could mix two blocks.
     - high
     - The newly captured block is discarded whole, left out of the window,
       and counted in a sticky overrun status.
     - Bench run ``overrun``. Passes.
   * - S3
     - With short windows a random-data channel often looks like a child
       with a silent sibling.
     - medium
     - The evidence gate keeps the parent until the window holds enough
       pairs. Counting pairs across windows came later.
     - Model check with windows of 1 and 5. Passes (0 wrong picks of 100
       with the gate, 53 at SF 256 without it). Counting across windows is
       in the later changes below.
   * - S4
     - sttd pairs of P-CCPCH straddle blocks in even slots.
     - high
     - Each code list entry gets a pairing phase, P-CCPCH's from the slot
       number.
     - Cases ``sttd_pccpch`` and ``sttd_frame``, and the model's P-CCPCH
       checks. The bench runs ``sttd_pairs`` and ``sttd_frame`` pass on the
       ``sttd`` RTL in runs ``sttd-4`` and ``sttd-6``.
   * - S5
     - A code list write in mid-block lost or mixed a channel's block.
     - medium
     - APB writes go to a shadow list that a commit makes active at the next
       block start.
     - Bench run ``apb`` (commit pending), model check. Both pass.

Review of the changes
---------------------

The changes made after the first review (three fingers, the frame strobe,
the discard rule, the evidence gate, the shadow list and the bridge's
settling) were reviewed the same way, separately from their design, against
the requirements, the plan, the RTL and the model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - RUN cleared and set again within one block never stopped capture, so
       a new code was ignored until the next frame's reload.
     - high
     - A RUN that falls while running is remembered, so the next boundary
       stops capture and the restart waits for a frame strobe.
     - Bench run ``frame`` (RUN cleared and set in one block). Passes, and
       fails on the RTL before the fix.
   * - C2
     - With windows of 1 to 3 blocks the evidence gate never picks an SF 256
       channel under a fixed entry's ancestor, such as S-CCPCH at code 3.
     - medium
     - None at first. The plan stated the limit and asked for windows of 4
       or 5 with automatic selection.
     - Fixed in the later changes below.
   * - C3
     - In the diversity revision a discard left stale first halves of pairs
       that the next block would complete.
     - medium
     - The stored partial sums get a valid flag that a discard and a start
       clear.
     - Case ``sttd_discard`` and the model's discard check. The bench run
       ``sttd_discard`` passes on the ``sttd`` RTL in runs ``sttd-4`` and
       ``sttd-6``.
   * - C4
     - The plan and the model waited for the code at the frame strobe, the
       RTL at the start boundary 255 samples later.
     - low
     - The plan and the model now follow the RTL.
     - Model checks and every bench case pass.
   * - C5
     - A discard between a read of ``OVERRUN_COUNT`` and its clear is lost.
     - low
     - None. The interface states it as specified behaviour.
     - None needed.
   * - C6
     - The budget's worst stall is 1,024 cycles, for a list that fills two
       stages, not 512.
     - low
     - The budget now says 5,786 cycles against 6,000.
     - Bench run ``worst_list`` (1,092 symbols a block, ready always high),
       timed by ``BLOCK_CYCLES`` and at the port. Passes, with blocks done
       at cycle 5,667 (last energy write), their last symbol at 4,901.
   * - C7
     - An access phase held through ``presetn`` is carried out again.
     - low
     - The interface states it as specified behaviour.
     - None needed.
   * - C8
     - A scheduler result pending at a stop tags the first window after a
       restart, and clearing AUTO keeps the scheduler's list.
     - low
     - The plan stated both. The pending result is fixed in the later
       changes below, and clearing AUTO keeping the list stays specified.
     - See the later changes.

Later changes
-------------

These changes close findings of the reviews above. The bench runs named
here were written separately from the RTL, from the same rule. Each failed
on the RTL before its change and passes on the RTL after it. The changes
then had a review of their own, below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S3
     - With windows of 1 to 3 blocks the gate counted the pairs of one
       window only, so it kept the descent short of the channel's SF.
     - medium
     - Evidence periods: the energy words sum whole windows until
       2 x B >= N, and the scheduler runs at that close with
       P(k) = B x 2^(8-k). A start, a stop, an applied commit and a moved
       finger open a new period (finding L1 later took the moved finger
       out).
     - Model checks of the period at windows of 1 to 5, of each event that
       opens a period, and of random data at windows of 1, 2 and 3 (0 wrong
       picks in 100 periods each). All pass, and fail on the model before
       the change. Bench run ``scheduler``, case ``evidence_random`` (three
       periods of windows of 1, the list read back in every block).
   * - C2
     - With windows of 1 to 3 blocks the evidence gate never picks an SF 256
       channel under a fixed entry's ancestor, such as S-CCPCH at code 3.
     - medium
     - Evidence periods as for S3. After a start the channel is picked
       within ceil(ceil(N/2)/W) windows.
     - Model check at windows of 1, 2 and 3 (picked after 4, 2 and 2
       windows). Passes, and fails on the model before the change. Bench
       run ``scheduler``, cases ``evidence_w1``, ``evidence_w2`` and
       ``evidence_w3``, each from a start (the entry in ``ACTIVE2`` to
       ``ACTIVE15`` from block 4, 4 and 6 on).
   * - C8
     - A scheduler result pending at a stop tags the first window after a
       restart.
     - low
     - A stop drops a pending result and the result of a run in work, and
       no run starts until the next start.
     - Model check of a stop with a result pending. Passes, and fails on the
       model before the change. Bench run ``stop_pending`` (a stop with the
       second period's list pending, the first list and its tags kept after
       the restart).
   * - B1
     - The throughput figure stopped at the last accepted symbol, before
       stage 9 and the energy update had ended, so the workload printed
       3,886 cycles where the nine stages alone take 4,608 reads.
     - medium
     - ``BLOCK_CYCLES`` gives the cycle of the last stage-9 write and of the
       last energy write of each block. The bench takes the later of those
       two and of the last symbol accepted at the port as the block time.
     - Bench runs ``workload`` (4,651 cycles) and ``worst_list`` (5,667),
       each block held to 6,000. Failed on the RTL before the register
       (0x02C unmapped). Whole run ``signoff-7``.
   * - F1
     - The floorplan sized the L from each netlist, so a change after the
       RTL freeze moved the die and the notch.
     - medium
     - The die and notch are fixed settings. The floorplan stage reports the
       utilization over the L and fails above 60%.
     - Floorplan stage seen failing with the bound set to 50%. Whole run
       ``signoff-7`` at the fixed die (3,580,695 um2, goal 3,580,700).
   * - M1
     - Three mutants survived: the W0 read enable stuck high, a stage
       compare that differs only at stage 0, and an estimate-valid bit
       masked by the weight. A fourth came with the evidence count's
       saturation.
     - low
     - The plan now forbids an SRAM read with a write, and an assertion
       beside each SRAM catches the W0 mutant in the project's own RTL
       simulation. The sign-off removes assertions before it runs mutants,
       so it still counts the mutant. The other three change no port or
       register, as the verification notes argue. The design is unchanged.
     - Mutant check of ``signoff-7``: 27 of 30 and 19 of 20 caught,
       survivors 14, 20, 22 and 97, each argued in the verification notes.

Review of the later changes
---------------------------

The later changes above (S3, C2, C8, B1, F1 and M1) and the capture bank
rule of the pair store (D12) were reviewed separately from their design,
against the requirements, the plan, the interface, the RTL and the model.
Cases were worked at limits, errors and mode changes, on the model and on
a scratch copy of the bench, and only faults that a case shows are listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - A searcher that moves a finger more often than a period lasts keeps
       every period after the first from closing. With windows of 1, N = 8
       and finger 2 moved by a half chip for every third block, each period
       was cut at B = 3, the scheduler ran only after block 3, and SF 128
       code 50, on air from block 5, was never listed. Model and RTL agreed.
     - high
     - A moved finger opens no period. The sums stay valid across a move,
       and the estimator and the ``sttd`` weight rule still restart the
       finger. The plan, the interface, the model and the RTL follow.
     - Model checks ``test_frequent_moves_still_list_a_new_channel`` and
       ``test_moved_finger_keeps_the_period``, failing before. Bench case
       ``evidence_moves`` (run ``scheduler``, both revisions), which fails
       on the RTL of release 1.1 with ``symbol 169 of block 8: tag 4 I
       14622 Q 16688, expected tag 5 I -17421 Q 16167`` and passes on the
       ECO's RTL in ``signoff-12`` and ``sttd-6``.
   * - L2
     - The floorplan stage holds the synthesized netlist to 60% of the L,
       but the layout adds 21 to 26% of cell area, so ``sttd`` passed it at
       55.2% while its routed block took 60.5% (``sttd-1``). The plan gave
       about 153,000 um2 of room where the routed ``sttd`` block leaves
       about 7,000.
     - medium
     - The plan gives the room after layout and names the floorplan check
       of the routed block as the one that holds the bound. The floorplan
       stage's gate stays on the synthesized netlist as an early warning.
     - Floorplan check of the routed block in ``make signoff``: 54.6% and
       59.8% of the L in ``signoff-12`` and ``sttd-6``.
   * - L3
     - With N = 31 and windows of 3 or 5 a period sums 18 or 20 blocks
       while B stops at 16, so a T set for B blocks is up to 20% low.
     - low
     - The plan and the interface say that T is set for the blocks summed,
       W x ceil(ceil(N/2)/W), which can be more than B.
     - Model check ``test_count_saturates_at_16_blocks`` (words of blocks 0
       to 19, B of 16).
   * - L4
     - A read of ``ENERGY_DATA`` waits for the scheduler too, which runs
       for 1,279 cycles after the energy update, so with the worst list it
       can wait about 6,950 cycles, against about 6,000 in the interface.
     - low
     - The interface gives up to about 7,000 cycles.
     - None. The figure comes from the worst list's energy update, which
       ends at cycle 5,666 (run ``worst_list``), and the scheduler's run
       time. No bench run times an energy read.
   * - L5
     - The plan said that the assertions beside the capture banks allow
       exactly the pair store's accesses, but none ties a copy read to the
       other bank or a completion read to the bank in process.
     - low
     - The plan says what the assertions check. The RTL is left as it is: a
       read of the wrong bank gives wrong pairs, which the cases compare.
     - Runs ``sttd_pairs``, ``sttd_discard`` and ``sttd_worst`` pass with
       the assertions active in ``sttd-6``.

Cases that showed no fault: windows of 5 (``WINDOW`` 7) with N of 31, where
B stops at 16 over a period of 20 blocks, ``WINDOW`` 0 with N of 0 and
``WINDOW`` 6 with N of 1, a commit and a finger move in one block with
settings written inside the period, a stop before, during and after a
scheduler run, the count of ``BLOCK_CYCLES`` and its saturation, the pair
store's bank use after a discard, and the outline's figures. Each case run
on the RTL matched the model in every symbol, list and energy word.
``rst_n`` and ``presetn`` in each phase were worked by reading only.

Review of the diversity revision
--------------------------------

The diversity revision's text in the plan and the interface was reviewed by
reading only, against the requirements, before its RTL was written. The
standard's own text could not be retrieved for it. The fixes below are in
the plan, the interface and the reference model, and the model checks named
here are in ``tests/model/test_sttd.py``. Those marked "fails before" failed
on the model as it was before the fix. The bench cases were written before
the ``sttd`` RTL, and the test column gives the runs on that RTL since.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The two halves of a pair took the weights of their own blocks, so
       the first P-CCPCH pair after a start, stored with zero weights,
       decoded in the wrong quadrant and counted no drop. A finger move or
       a new ``COMB_SHIFT`` between the halves did the same.
     - high
     - Weight rule: a stored half is dropped and counted at the boundary if
       a finger restarted, a finger's valid flag differs or ``COMB_SHIFT``
       differs between its two blocks, and its completion then counts
       nothing more.
     - Model checks ``test_first_pairs_after_a_start_are_dropped``,
       ``test_pairs_across_a_finger_move_are_dropped``,
       ``test_pairs_across_a_shift_change_are_dropped`` and
       ``test_pairs_decode_a_clean_channel``, all failing before. Bench
       cases ``sttd_clean`` (block 1 on, finger 0 moved at block 4),
       ``sttd_workload`` and ``sttd_pccpch``, regenerated. They pass on the
       RTL in the bench check of ``sttd-4`` (``run/test=sttd_pairs pass
       BENCH PASS``) and of ``sttd-6``.
   * - D2
     - SF 512 roles were fixed to the P-CCPCH slot, so a DPCH at a timing
       offset of 512 chips paired the wrong symbols with no drop counted.
     - high
     - ``OFFSET`` in ``SHADOW``/``ACTIVE`` [22:20] of a pairwise stage-9
       entry, roles from (j - ``OFFSET``) mod 5, 5 to 7 invalid. SF 512
       needs an even T, a base limit.
     - Model checks ``test_sf512_roles_follow_the_offset`` (``OFFSET`` 1 at
       T = 2, and ``OFFSET`` 0 giving the former roles),
       ``test_offset_outside_the_slot_is_invalid`` and
       ``test_offset_change_drops_only_a_pairwise_sf512_half``, all failing
       before. Bench case ``sttd_clean`` (SF 512 code 45 at ``OFFSET`` 1),
       which passes on the RTL in run ``sttd_pairs`` of ``sttd-4`` and
       ``sttd-6``.
   * - D3
     - The SF 512 reading (first symbol of each slot lone) differs from a
       description built on the October 1999 version of the standard (last
       odd symbol of each frame lone), and the stimulus shares the RTL's
       reading, so no case can catch it.
     - medium
     - The reading is kept and cited by section, and the plan's known
       limits state that it was not checked against the standard's text.
     - Open. No check against the standard's figure or text exists.
   * - D4
     - RUN cleared in slot 14 block 4 and set before the frame strobe in
       that block made the stop and start boundaries meet, with three
       readings of the flags.
     - medium
     - The start boundary is where capture begins, and a frame strobe
       counts for a restart only after the stop boundary, as the base
       sequencer and the model already did.
     - Model check ``test_stop_in_the_last_block_of_a_frame``, which passed
       before too. Bench case ``sttd_stop_frame`` (RUN cleared and set in
       slot 14 block 4, before the frame strobe in that block) in run
       ``sttd_discard``, and ``frame_meet`` with a re-timed strobe in the
       stop block on both revisions. Both pass, and fail on an RTL copy that
       starts at the stop boundary.
   * - D5
     - The interface said both that the first access after ``rst_n`` is
       served and that it may end with ``apb_slverr``, so no result could
       fail.
     - medium
     - The interface states what the bridge does, edge by edge: an access
       sampled at the second ``pclk`` edge after ``rst_n`` or earlier ends
       with ``apb_slverr``, one at the fourth or later is served, and the
       third depends on the phase of the clocks by a stated rule. No RTL
       change.
     - Bench run ``resets`` on both revisions: an access at each of
       ``pclk`` edges 1 to 6 after ``rst_n``, at 20 phases of the release,
       each checked against the exact rule that the interface now gives for
       edges 3 and 4. Passes in ``signoff-12`` and ``sttd-6``, and fails on
       a copy of the bench that expects service one edge earlier.
   * - D6
     - A write carried out twice after ``presetn`` is not harmless for the
       ``PAIR_DROP_COUNT`` clear and ``COMMIT``.
     - medium
     - The interface lists ``OVERRUN_COUNT``, ``PAIR_DROP_COUNT`` and
       ``COMMIT`` with the outcome of each. No RTL change.
     - Bench runs ``resets`` (``COMMIT`` across a boundary and
       ``OVERRUN_COUNT`` with a discard between the writes, both revisions)
       and ``apb`` (``PAIR_DROP_COUNT`` with drops between the writes,
       ``sttd``), each held through ``presetn`` and once dropped at it.
       Pass in ``signoff-12`` and ``sttd-6``, and fail on bench copies
       that expect one write.
   * - D7
     - Whether a boundary's drops are counted in one cycle, and what a
       clear just after them leaves, was not said.
     - low
     - All drops of a boundary are added in its cycle. A clear in that cycle
       wins, and a clear later takes them all.
     - Model check ``test_clear_after_a_boundary_takes_all_of_its_drops``,
       failing before (the model refused the write). Bench run ``apb``
       (``sttd``) sweeps the clear across a boundary with drops in steps of
       at most one ``clk`` period, and the formal proof of the register file
       shows that a clear in the boundary cycle wins. The bench cannot show
       from the ports which step lands in the boundary cycle, which stays
       open.
   * - D8
     - ``PAIR`` and ``PHASE`` invalidated an entry even with ``CTRL.STTD``
       clear, unlike the base, and the ``ACTIVE`` readings were unclear.
     - low
     - The pairing checks apply only with STTD in effect, ``ACTIVE1.PAIR``
       reads STTD and PCCPCH_STTD, and an invalidated entry reads valid 0
       with its fields as written.
     - Model check ``test_pairing_fields_are_ignored_with_sttd_clear``,
       failing before. Bench case ``pairing_off`` (such entries with STTD
       clear, base symbols on both revisions, the fields read 0 in
       ``base``) and ``sttd_pairing`` (the ``ACTIVE`` reads of the refused
       entries). Both pass, and fail on RTL copies that judge the fields
       with STTD clear or keep ``OFFSET`` 7.
   * - D9
     - Floored terms give the I of s1 and the Q of s2 a mean error of -1
       LSB, and a term clamped before the sum distorts an output in range.
     - low
     - Floor is kept, so c1 stays the base symbol. The bias and the limit
       of terms below 2^15 are documented.
     - Model check ``test_floor_bias_of_the_pair_outputs``: -0.998, -0.002,
       +0.001 and -0.999 LSB over 100,000 pairs. It passed before too.
   * - D10
     - The estimate adds 14.5% of logic against the requirements' 8%, the
       base figure was given twice, and utilization assumed average cells.
     - medium
     - The deviation is recorded with its reason, the base figure is that
       of run ``signoff-6``, and utilization is cell area over the L, with
       276,700 um2 left below 60%.
     - The ``sttd`` synthesis gave 41,790 cells against 34,407 (+21.5%),
       615,744 um2 of cells, 55.2% of the L, and the routed block 756,637
       um2, 59.8% (runs ``sttd-3`` and ``sttd-4``). Open as a recorded
       deviation from the requirements' about 8%.
   * - D11
     - "The slot and block of ``STATUS`` at the boundary that starts it"
       could be read one block late, which flips sigma and swaps the
       antennas.
     - low
     - Sigma comes from the block number j of the capture (chips 512j to
       512j + 511), with ``STATUS`` left out.
     - Bench case ``sttd_clean`` now has the stronger path on antenna 2. A
       copy of the model with the sign flipped gets 170 of its 452 parts
       wrong. Model check ``test_estimates_follow_the_rule``. Passes on the
       RTL in run ``sttd_pairs`` of ``sttd-4`` and ``sttd-6``.
   * - D12
     - The base's SRAM rule allowed capture bank reads only for a stage, so
       its assertion would fire at the first copy.
     - low
     - The rule and the assertion also allow copy reads of the other bank,
       and completion reads, store writes and copy writes of the bank in
       process, at addresses 496 to 511.
     - The capture bank assertions in ``fht_engine`` and ``pair_store``,
       which hold in runs ``sttd_discard`` and ``sttd_worst`` of ``sttd-4``
       and ``sttd-6``. They check less than the plan said (finding L5).
   * - D13
     - "No symbol is ever dropped" clashed with the pair drops that
       ``sttd_workload`` expects.
     - low
     - ``dropped_symbols`` counts symbols lost to throughput only, pair
       drops go to ``PAIR_DROP_COUNT``, and the interface's sentence says
       so.
     - Bench case ``sttd_workload`` printed ``pair drop count 3 given, and
       after each block`` and ``FIGURE dropped_symbols 0`` and passed, in
       ``sttd-4`` and ``sttd-6``.

Review of the four-finger derivative
------------------------------------

The plan's section on the four-finger derivative (``base4``) was reviewed
separately from its design, against the rest of the plan, the interface, the
RTL at ``FINGERS`` of 4 and the reference model. Every place in the RTL that
depends on ``FINGERS`` was read at four fingers. The model was run at four
fingers on every base case. The twelve base runs were then made in Verilator
on a scratch copy of the tree, with the ECO ``period_moves`` applied, the
cases generated at four fingers and the bench's ``FINGERS`` set to 4. Only
faults that a case shows are listed, and no fault of the RTL was found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F4-1
     - The ``base4`` bench reads the cases of ``tests/cases``, which the case
       generator writes at the model's default of three fingers, with no way
       to ask for four. The bench also fixes ``FINGERS`` at 3 for its ``ID``
       and ``DELAY3`` checks. At four fingers 140 of the 144 symbols of the
       workload case differ from the committed ones, the first being symbol
       4 (block 1, tag 0), I 25092 and Q 22374 at three fingers against I
       25140 and Q 23453 at four. Written in place, four-finger cases would
       break the base bench and the model check that compares the committed
       cases. Two of the generator's own checks fail at four fingers as
       well. The delays case expects fingers 0 to 2 restarted at block 0
       and gets 0 to 3, and the frame case finds block 6 restarting fingers
       0 to 3.
     - medium
     - The case generator writes every base case at four fingers with
       ``--revision base4``, into folders named ``base4_`` and the case, and
       its restart checks take the finger count. Under
       ``OVSF_RAKE_FOUR_FINGERS`` the bench sets ``FINGERS`` to 4 and reads
       the ``base4_`` folders. The plan says that the cases need folders of
       their own.
     - Closed. All twelve ``base4`` runs pass on the four-finger cases in
       run ``base4-2``, on the RTL and at gate level, with block times of
       4,651 cycles in ``workload``, 5,159 in ``whole_tree`` and 5,667 in
       ``worst_list``, and no dropped symbol. The same bench fails
       ``workload`` on the three-finger cases (verification notes, section
       on the four-finger derivative).
   * - F4-2
     - The node energies sum every finger, so a ``THRESHOLD`` set for three
       fingers gives other picks at four, and the plan's section did not say
       so. In the scheduler case the fourth finger sits on the path at 130
       half chips, and the first period's word of SF 32 code 7 grows from
       340,716 to 367,573. That is above the raised T of 360,000 written
       inside the period, so the raised T no longer changes the first
       period's picks, and the case no longer shows that T waits for the
       next period. The generator stops with ``the raised threshold picks
       as the first one does``.
     - medium
     - The plan now says that T is set for the sums of four fingers. The
       four-finger scheduler case raises T to 13 times the block threshold
       (390,000), which drops the code from the first period's picks
       (367,573) and keeps it in the second (452,707). The three-finger
       case keeps 12 times, so its committed files stay as they were.
     - Closed. The generator raises T to 13 times the block threshold for
       ``base4_scheduler`` only, so the three-finger case is unchanged, and
       its check passes at both finger counts. Run ``scheduler`` of
       ``base4`` passes in ``base4-2``, and the model's scheduler and
       period checks run at four fingers (``make model-check``).

Minor points:

* The plan's ``base`` column gives 34,407 cells, which is the synthesis
  report's count, beside 492,278 um2, which is the floorplan's reading of the
  netlist (34,398 cells, run record titled Area recovery for release 1.1).
  The added 3,090 cells and 48,814 um2 are right only if the ``base4``
  figures come from the same two counts. Take both columns from one count.
* Runs ``base4-synth-1`` and ``base4-flow-1`` have no row in the table of
  runs and no record, so the figures of ``base4`` (37,497 cells, 658,489 um2,
  setup slack +0.476 ns and hold slack +0.048 ns) can't be traced. Record
  both runs.
* The delay line finds its last finger as ``FINGERS[1:0] - 2'd1``
  (``rtl/delay_line.v`` line 61), which is right from 2 to 4 fingers but
  gives 3 at four only by wrapping. ``localparam [1:0] LAST_FINGER =
  FINGERS - 1`` says the same plainly, as the estimator does.
* The plan's derived block time of 5,786 cycles stays a bound. The scratch
  run's 5,667 cycles is no result of the repository's own bench, which still
  has no ``base4`` measurement.

Cases that showed no fault: the worst list's block time (1,092 symbols a
block in the model at four fingers, two combiner passes at three and at
four, and no step of the block that grows with the fourth finger), the
delay line's four reads in cycles 4 to 7 and its capture write in cycle 10
at the closest sample spacing of 8 cycles, the fields, enables and read
paths of W1 and W3 for fingers 2 and 3, the capture bits [63:48], ``DELAY3``
and ``ID`` (0x4F56_5204), the estimator's fourth step, and the stall on lane
3, which takes lane 2's clock gate. At four fingers a tap's energy is at most
33,032,192, below 2^25, and a node word gains at most 66,064,384 a block
(SF 256 at full scale), so 20 blocks stay below 1,321,300,000 and never
saturate. The combiner's sum of eight products stays below 2^33. No port
depends on ``FINGERS``, so the 172 pins are those of ``base``. The
floorplan figures (56.6% of the L after routing, 105,151 um2 left below 60%,
about 62% for ``sttd`` at four fingers) follow from the figures given.

Review of the diversity derivative at four fingers
--------------------------------------------------

The plan's section on ``sttd4`` was reviewed against the sections it builds
on (Four-finger derivative, Diversity revision, Combiner throughput, Pair
store, Cycle budget and Floorplan), the RTL of the patched copy with both
defines, the reference model and the bench. The region figures were
recomputed with ``scripts/region_density.py`` from the placed and routed
DEFs of ``sttd`` and ``base4``. The ``sttd4`` flow has since been run to a
routed block with the same scripts and settings, and its placed and routed
DEFs were read too. For the bench, the diversity cases were generated at
four fingers into a scratch folder and the twelve ``sttd4`` runs were made
in Verilator on the patched RTL. No fault of the RTL was found, and only
the three faults below are serious. Each was open until its test passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S4-1
     - The plan says that the bench measures the worst list and the pair
       lists at four fingers, but no four-finger diversity case exists and
       none can be made. The case generator knows the revisions ``base``,
       ``sttd`` and ``base4``, and writes the ``sttd_`` cases at three
       fingers only. Under ``OVSF_RAKE_FOUR_FINGERS`` the bench prefixes
       every case with ``base4_``, so run ``sttd_worst`` of ``sttd4`` loads
       ``tests/cases/base4_sttd_worst``, which is missing, and stops with
       ``samples.hex missing or empty`` and ``BENCH FAIL: 5 errors in run
       sttd_worst``. The same holds for ``sttd_workload``, ``sttd_pairs``,
       ``sttd_frame``, ``sttd_discard`` and ``sttd_reset``, so the bench
       check of the ``ovsf_rake-sttd4`` sign-off fails and the block time of
       5,850 cycles is never measured. The base runs of ``sttd4`` read the
       ``base4_`` folders and are not affected.
     - high
     - Give the case generator the revision ``sttd4``. It writes every
       diversity case at four fingers into a folder named ``base4_`` and the
       case (``base4_sttd_worst`` and so on), which is what the bench already
       forms, and keeps the generator's checks of drops and restarts with the
       finger count. Commit the cases and name the folders in the plan. In a
       scratch folder made that way, every generator check passes at four
       fingers with the three-finger drop counts (11 in ``sttd_clean``, 9 in
       ``sttd_discard``, 1 in ``sttd_worst``).
     - Closed. The case generator has the revision ``sttd4`` and writes
       the 13 diversity cases at four fingers into ``tests/cases/sttd4_*``,
       which the plan now names, and the bench reads them with both defines (and the ``base4_`` folders for
       the base cases). All twelve runs pass in Verilator, in the
       simulator and in the sign-off's bench check (``bench-sttd4-1``),
       with 5,767 cycles a block in ``sttd_worst`` and 4,651 in the
       workload, and the whole sign-off ``sttd4-2`` passes.
   * - S4-2
     - The region estimate adds the growth to a frozen ``sttd`` placement,
       at the places of the added registers. The placer does not keep the
       old cells where they were. It spreads them to its target density of
       0.60, so much of the growth lands in the east leg even though few
       added registers go there. In the ``sttd4`` placement made since,
       the placed densities are 0.527 (lane channel), 0.506 (finger band),
       0.532 (bend) and 0.452 (east leg), against the plan's 0.592, 0.567,
       0.572 and 0.362. The east leg takes 65,748 of the 127,364 um2 of
       growth (51.6%) against the estimate's 6.1%, while only 8.4% of the
       874 added registers sit there. So the added registers fall about
       where the estimate puts them (45% lane channel, 31% bend), but the
       densities do not. The conclusion that closure must move logic into
       the east leg with a lower placement density and relieve the bend's
       buses rests on these figures. That placement routed with no such
       change (0 DRC violations after detailed routing).
     - medium
     - Drop the extrapolation and take region densities from a placement of
       the ``sttd4`` netlist, which the flow's place stage gives in a few
       minutes. Replace the estimate column with the placed and routed
       ``sttd4`` figures (routed: 0.549, 0.523, 0.565 and 0.471) and remove
       the closure prescription, since the stock placement density met it.
     - Closed. The plan keeps the estimate, which was made before the
       first layout, and adds the placed and routed ``sttd4`` densities
       from ``scripts/region_density.py`` under Routed result, with the
       prescription replaced by what the layout did. The run record titled
       Diversity derivative closure at four fingers gives them with the
       router's overflow (38 edges over the adjusted capacity, all with
       free tracks) and 0 DRC violations (runs ``sttd4-flow-1`` and
       ``sttd4-flow-2``).
   * - S4-3
     - The bound of 63.4% is not a routability limit. A region density at
       which a layout routed shows that this density can route, not that a
       higher one can't. The plan takes the ``sttd`` finger band (0.483),
       although its own text gives the ``base4`` bend routed at 0.526. With
       the same rule on ``base4`` (routed over placed 1.036), the bound is
       (0.526 x 1,714,751 + 2,378) x 1.036 = 937,200 um2, 65.6% of the L.
       So the choice of reference alone decides whether the estimate of
       64.1% passes. The ``sttd4`` block has since routed at 64.1% (890,838
       um2 of cells) with 0 DRC and antenna violations, setup slack +0.204
       ns and hold slack +0.035 ns, with the lane channel, finger band and
       bend at 0.523 to 0.565, all above 0.483. The floorplan check fails
       it: ``placed_utilization: 64.1% of the L ... at most 63.4%``. The plan would then cut about 24,000 um2
       of cells or list a miss for a block that routes. The same setting is
       also applied to the placed DEF in CI, where the placed ``sttd4``
       passes at 62.9% although the derivation's own placed capacity is
       833,300 um2 (62.3%). The clock tree stage already reads 64.0%.
     - high
     - Base the ``sttd4`` bound on a clean route, not on a density that
       routed elsewhere. Hold ``sttd4`` to 64.5% of the L after routing
       (the clean route at 64.1%, with room for hold repair), and state that
       region densities are reported for information. Give the check of the
       placed DEF its own figure, the routed bound less the measured growth
       of 4.1% (63.3% of the L), so that the CI gate means what the final
       check means. Keep the 60% bound of ``base`` and ``sttd``.
     - Not taken. A bound set from the routed block's own result would be
       no derivation, so the bound stays at 63.4% as derived before the
       first run, and the plan now says that it is conservative and that
       the ``base4`` reference would have given 65.6%. ``make check-final
       REVISION=sttd4`` fails at 64.1% against 63.4% (run ``sttd4-flow-2``),
       and the miss is listed in the README and the run record with its
       figure. The placed check keeps the practice of the shipped blocks,
       where the same figure is an early warning and the routed check
       counts, and the plan says so.

Minor points:

* The Size table gives ``base4`` 540,850 um2 of cells, and the Four-finger
  derivative section gives 541,092 um2 for the same netlist. Take both from
  one count. The plan now says that the Size table gives the synthesis
  report's areas and the other section the area ledger's.
* Routability says that the ``base4`` layout is of release 1.3, and the
  Four-finger derivative section gives ``base4-flow-1`` at release 1.2.
  Both hold: ``base4-flow-1`` laid out the RTL of release 1.2 and shipped
  with release 1.3, and the table's release 1.2 column is that of
  ``base``. No change.
* The bound's arithmetic mixes rounded and unrounded figures. 0.483 x
  1,714,751 + 4,253 = 832,478 um2, and 4.1% more is 866,600, not 867,700.
  The script's 867,663 um2 comes from 0.4835 and 1.0413. Give those. The
  plan now gives 0.4835, 833,300 um2 and 4.13%.
* The growth of 129,620 um2 is the placed ``sttd`` area scaled by the ratio
  of ``sttd4`` to the unpatched release 1.1 netlist (615,744 um2), while the
  Size table's ``sttd`` column is the patched netlist (617,921 um2). Say
  which ratio the estimate uses. The plan now names the release 1.1
  netlist.
* Combiner throughput says that the weight sums a - b and a + b are formed
  once a block. The RTL forms them in the operand stage of every pass from
  the selected weight (``weight_sums`` in ``pair_combiner.v``), so each
  multiplier has two 17-bit adders ahead of it. The ``sttd4`` table counts
  them, and the text should match. Combiner throughput now says so.

Cases that showed no fault: the pair combiner generates one three-multiply
unit for each finger up to ``FINGERS``, and every pass covers all four, so a
symbol combined alone takes one cycle and a pair item four. The worst list
(every SF 4 and SF 8 code pairwise and two SF 16 codes alone) then stalls by
512 + 576 = 1,088 cycles, and no other split of the 14 free entries gives
more. Its block is bounded by 5,850 cycles and measured at 5,767 at four
fingers, with 3,272 symbols matching the model. At four fingers the sum over
the fingers is at most 4 x 2 x 32,768 x 32,512 = 8,522,825,728, below 2^34,
so 35 bits stay exact, and each three-multiply product stays within 33 bits.
The queue places are 128 bits for each symbol, the read pair's second symbol
is taken from bits [255:128], and the pair store word (c1 and c2 after the
sum over the fingers, at 496 + e) does not change. ``ID`` reads 0x4F56_5214
and the 51 registers read back as specified in run ``apb``. The 874 added
registers split as the plan says (390, 203, 192, 56 and 33). The synthesized
figures (49,657 cells, 725,592 um2, 58.8% of the L) and the routed estimate
of 891,500 um2 (64.1%) agree with the routed block's 890,838 um2. The
``sttd`` and ``base4`` region tables are reproduced by the script.
