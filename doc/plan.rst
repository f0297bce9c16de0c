OVSF despreader and rake combiner
=================================

``ovsf_rake`` despreads the downlink of one WCDMA cell for a base-station test
receiver. Complex samples arrive at two per chip. Up to four rake fingers align
and descramble them, and a fast Hadamard transform (FHT) gives the despread
symbols of every OVSF code from SF 4 to SF 512 at once. Node energies select
the active codes, and the fingers of those codes are weighted by a CPICH
channel estimate and summed. Combined symbols leave on a valid/ready port with
a channel tag.

The block is flat, in IHP SG13G2, with the kit's standard cells and nine
single-port SRAMs. The core clock ``clk`` runs at 122.88 MHz (32 cycles a chip)
and the APB clock ``pclk`` at 40 MHz, asynchronous to it. Ports and registers
are specified in the document titled Interface. This document fixes every
datapath, timeline and rule that the reference model (``model/``) and the RTL
must agree on bit for bit.

Two revisions and a derivative build from one tree. ``base`` is described here. ``sttd`` adds
space-time transmit diversity decoding and is described in the section on the
diversity revision. ``base4`` is the base revision with four fingers, built
from the same tree, and is described in the section on the four-finger
derivative.

Sizes and terms
---------------

=====================  =========================================
Term                   Value
=====================  =========================================
Chip                   32 cycles of ``clk``, two samples
Block                  512 chips, 1,024 samples, 16,384 cycles
Slot                   5 blocks, 2,560 chips
Frame                  15 slots, 38,400 chips
Fingers                ``FINGERS`` (2 to 4), set to 3, or to 4 in ``base4``
Window                 1 to 5 processed blocks
Evidence period        whole windows, counted up to 16 blocks
Block budget           6,000 cycles from the aligned boundary
=====================  =========================================

The parameter ``FINGERS`` sets the number of fingers, FHT lanes, squarers and
channel estimates. Memories keep their size whatever its value. A finger field
above ``FINGERS - 1`` is written as zero and read as zero.

The revisions ``base`` and ``sttd`` set ``FINGERS`` to 3. Synthesis gave
37,200 cells at 4 fingers, 34,221 at 3 and 31,124 at 2 (run records in
``runs/``). At 2 fingers the working banks W1 and W3 carry no finger and
would be removed, so 3 is the setting nearest the planned 31,000 cells that
keeps all nine SRAMs in use. The derivative ``base4`` sets ``FINGERS`` to 4.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memory
   * - Delay line
     - ``delay_line``
     - ``u_dl_ram``, 256x16
   * - Fingers
     - ``rake_finger``, ``gold_code``
     - none
   * - Capture
     - in ``fht_engine``
     - ``u_capture0_ram``, ``u_capture1_ram``, 512x64
   * - FHT
     - ``fht_engine``, ``fht_lane``
     - ``u_work0_ram`` to ``u_work3_ram``, 512x64
   * - Energy
     - ``energy_acc``
     - ``u_energy0_ram``, ``u_energy1_ram``, 512x32
   * - Scheduler
     - ``tree_scheduler``
     - none
   * - Estimator
     - ``chan_est``
     - none
   * - Combiner
     - ``combiner``
     - none
   * - Output
     - ``sym_queue``
     - none
   * - APB
     - ``apb_bridge``, ``reg_file``
     - none
   * - Sequencer
     - ``block_seq``
     - none
   * - Wrappers
     - ``sram_256x16``, ``sram_512x64``, ``sram_512x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - every SRAM, clock gate and synchronizer

Every SRAM wrapper ties the BIST inputs off, ties ``A_DLY`` to 1 and the bit
mask to all ones. ``A_DOUT`` holds its value until the next read.

An SRAM's read enable is high only in the cycles of its unit's own reads: a
stage's reads of a capture or working bank, the finger reads of the delay
line, and the update, scheduler and register reads of an energy bank. It is
never high together with the write enable. The macro would then read the
written word through to ``A_DOUT`` at the cost of a read, which nothing uses.
An assertion beside each SRAM instance checks this.

Sample timeline
---------------

Samples are counted, not cycles. ``fe_valid`` marks one sample (8-bit I and Q,
two's complement). It is asserted nominally every 16 cycles, and never closer
than 8 cycles.

``srch_slot`` is asserted in the cycle of ``fe_valid`` for the first sample of
a slot. Asserted for one cycle, it marks an ordinary slot. Asserted for two
consecutive cycles, it marks slot 0 of a frame. The slot number is the
frame reference for the scrambling code, so nothing is captured before the
first frame strobe.

The slot sample index r counts samples from the strobe's sample (r = 0). The
aligned sample index is a = r - 255, taken modulo 5,120, and it belongs to
the slot of the strobe 255 samples earlier. So the aligned timeline is the
strobe delayed by a fixed 255 samples (4,080 cycles), whatever the finger
delays are.

* Chip c of the aligned slot (0 to 2,559) is processed at the sample with
  a = 2c. A finger at delay d (half chips, 0 to 255) then reads the sample
  with slot index 2c + d, which was written 255 - d samples earlier. The delay
  line holds exactly the last 256 samples.
* An aligned block boundary is the ``fe_valid`` cycle with a a multiple of
  1,024. Block j of the aligned slot holds chips 512j to 512j + 511.
* Capture bank swap, new finger delays, window counting and the start of the
  block budget all happen at the aligned block boundary.
* The capture write of a chip completes within 16 cycles of its ``fe_valid``.

Processing starts at the aligned boundary of slot 0, block 0, of the first
frame strobe that comes while ``CTRL.RUN`` is set, if the code generator is
ready by that boundary (255 samples after the strobe). Otherwise it waits for
the next frame. When ``CTRL.RUN`` is cleared, capture stops at the next
boundary, even if RUN is set again before it. The block captured before it
is still processed, and a restart waits for a frame strobe as above.

A stall of the symbol output can keep the block taken at the stop boundary
in process past the next start boundary. The start then takes effect in the
cycle after that block finishes, which is always before the first block of
the new run is taken, so the block finishes with the flags and settings of
its own run. The start boundary itself still begins capture and samples
``CTRL.STTD``.

Delay line and fingers
----------------------

Each sample is written once, at the delay line's write pointer, which steps by
one for every sample. For chip c, finger f reads the word at write pointer
minus (255 - d_f), modulo 256, where the write pointer is that of the sample
with a = 2c.

The scrambling code follows the standard's downlink scrambling code
(3GPP TS 25.213, section 5.2.2). With the x sequence
x(i+18) = x(i+7) + x(i), x(0) = 1, x(1..17) = 0, and the y sequence
y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i), y(0..17) = 1, all modulo 2:

* z_n(i) = x(i + n) + y(i), and the I chip bit is z_n(i).
* The Q chip bit is z_n(i + 131,072). In the generator it is
  x(i+4) + x(i+6) + x(i+15) + y(i+5) + y(i+6) + y(i+8) + ... + y(i+15)
  (taps 5, 6, 8, 9, 10, 11, 12, 13, 14, 15 of y).
* Bit 0 stands for +1 and bit 1 for -1.

Code numbers 0 to 8,191 are supported. When ``CTRL.RUN`` rises, the generator
loads x(0..17) and steps it n times (n + 1 cycles), then reports ready. Aligned
chip c of aligned slot s uses code chip i = 2,560 s + c. The generator reloads
at chip 0 of slot 0 and steps once for every captured chip. A strobe that
comes early or late moves the aligned timeline, and the code stays out of
phase until the next reload at slot 0, so the searcher must keep its strobes
exactly 5,120 samples apart. A missing slot strobe is covered: the slot
number steps when the slot sample index passes 5,119. The slot number wraps
from 14 to 0 by counting, and the generator reloads there as at a frame
strobe.

A block whose capture was cut short by a stop keeps the bank's older words
at the chips that it did not capture.

Each finger multiplies its sample (x + jy) by the conjugate code
(c_I - j c_Q), with c_I and c_Q in {+1, -1}:

* u = x c_I + y c_Q and v = y c_I - x c_Q (10-bit signed).
* The captured I is u >>> 1 and Q is v >>> 1 (arithmetic shift, floor),
  each clamped to [-127, 127].

The symmetric clamp keeps every FHT value within 16 bits.

A new delay from the searcher link is held as pending and takes effect at the
first aligned boundary after the cycle in which ``srch_delay_valid`` is
sampled. A later update for the same finger before that boundary replaces it.
An update for a finger number of ``FINGERS`` or more is ignored.

Capture banks
-------------

Chip c of a block is written at address c mod 512 of the capture bank in use.
Finger f occupies bits [16f+15:16f] with I in the upper byte. Banks C0 and C1
alternate at every boundary at which the FHT takes a block.

Overrun. At a boundary the FHT takes the just-captured block only if the FHT,
the energy update, the combiner and the scheduler are all idle. Otherwise the
block is discarded whole: the banks do not swap, the next block overwrites it,
the discarded block counts toward neither the window nor the evidence period,
and the sticky overrun status and the overrun count are updated. A block that sustained traffic
keeps within the budget never meets this.

FHT
---

The FHT walks the OVSF tree bottom up in nine stages of 512 reads. Stage k
(1 to 9) produces the despread symbols of all 2^k codes at SF 2^k. Values are
stored symbol-major: stage k keeps symbol m of code c at address
m 2^k + c.

Reads and writes. For butterfly j (0 to 255) of stage k, with
m = j >> (k-1) and p = j mod 2^(k-1):

* Operand A is read at m 2^k + p, then operand B at m 2^k + p + 2^(k-1), in
  consecutive cycles.
* The sum goes to address 2j and the difference to 2j + 1, in consecutive
  cycles. Writes are in address order.
* The sum is code 2p and the difference code 2p + 1, so the child numbering
  is the standard's OVSF numbering.

Banks by stage:

=======  ==========================  =====================
Stage    Reads                       Writes
=======  ==========================  =====================
1        capture bank of the block   pair A (W0, W1)
even     pair A                      pair B (W2, W3)
odd > 1  pair B                      pair A
=======  ==========================  =====================

Working words hold two fingers. W0 and W2 hold fingers 0 and 1, W1 and W3
fingers 2 and 3. Finger f uses bits [32g+31:32g] with g = f mod 2, I in the
upper half (16-bit, two's complement).

Arithmetic, separately on I and Q:

* Stage 1 takes the 8-bit captured values, sign-extended. Stages 1 to 8
  give a + b and a - b exactly. After stage k every value lies within
  127 x 2^k, at most 32,512.
* Stage 9 gives (a + b + 1) >>> 1 and (a - b + 1) >>> 1, from 17-bit sums.

Pipeline. Each lane does one butterfly every two cycles, and the four lanes
run in lockstep on the same addresses. From a read address register to the
SRAM's sampling of the butterfly result takes at most 6 cycles: address, SRAM
read, ``A_DOUT`` register, butterfly, result register at the destination
pins, write. Every ``A_DOUT`` bit enters a register with no logic in between,
because the SRAM's clock-to-output leaves under 1 ns of the period at the
slow corner. Stage k + 1 starts only after the last write of stage k.

Taps. Each result of stages 2 to 9 is offered, in write order, to the energy
update, the estimator and the combiner as one tap: stage k, code c = address
mod 2^k, symbol m = address >> k, and the values of all fingers.

Stall
-----

The stall is a register output of the combiner, raised when its input queue
can take no more taps. In the cycle that it rises it holds the FHT side as
one pipeline: the capture bank's read in stage 1, every working bank enable,
every lane register, every register across the bend, the squarers and the
energy update. A held read loses nothing, because ``A_DOUT`` holds until the
next read.

The stall never reaches the delay line, the fingers, the code generator, the
capture writes, the combiner, the estimator, the output queue or the register
file. The samples have no ready, and the combiner must drain its queue for
the stall to fall.

Energy update
-------------

Every tap updates one node word. Node (k, c), for k from 2 to 9, has index
n = 2^k - 4 + c (0 to 1,019), and lives in bank E(n mod 2) at address n >> 1.

* Each finger gives e_f = (I^2 + Q^2) >> 8. The tap's energy is the sum over
  the fingers, at most 2^25.
* The node word becomes e if this is the node's first update of the evidence
  period, and min(word + e, 2^32 - 1) otherwise. So the words sum every block
  of the period (see the Scheduler section).
* The first update of a node in a period is its symbol 0 in the period's
  first block. A node at SF 2^k recurs every 2^k taps within a stage, so only
  symbol 0 may skip the read.

Consecutive taps alternate between the banks, and the read-modify-write
distance is 3 cycles. So each bank alternates one read and one write, and no
bank sees two accesses in one cycle. The next update of a node comes at least
4 taps later, after its write. The stall holds the whole chain from the lane
registers to the energy write, so the alternation survives a stall.

Scheduler
---------

The scheduler runs when an evidence period closes, after the energy update of
the period's last block has finished, in the cycles left in that block period.
It reads the 1,020 node words two a cycle (a sibling pair from E0 and E1 at
one address).

Energy alone can't give the SF. A butterfly keeps
``|a+b|^2 + |a-b|^2 = 2(|a|^2 + |b|^2)``, so the two children of a node always
hold twice its energy between them. A node that carries a channel of random
data shows two children of about its own energy. A child that carries the
channel shows about twice its parent's energy and a silent sibling. The rule
is built on this.

Normalized energy. E(k, c) is the node word, times 4 at stage 9, which undoes
the stage-9 scaling (34-bit compare).

Evidence periods. An evidence period is a run of whole windows, and the
energy words sum every block of it. B counts the blocks that the FHT takes in
the period (a discarded block is not counted). At each window end the period
closes if 2 x B >= N, so that stage 7 holds at least N pairs and an SF 256
child can be judged. Otherwise it goes on into the next window. The
scheduler runs only when a period closes. A period can run to 20 blocks
(windows of 5 with N of 31). B saturates at 16, and the gate then counts 16.
Because 2 x 16 is more than the largest N, every test comes out the same with
or without the saturation, so it never changes a list.

==========  ================  ====================
``WINDOW``  Windows a period  Blocks B, with N = 8
==========  ================  ====================
1           4                 4
2           2                 4
3           2                 6
4           1                 4
5           1                 5
==========  ================  ====================

In general a period holds ceil(ceil(N/2)/W) windows, and one window with N
of 0. A block opens a new period, and B starts again from 1 with it, when:

* it is the first block after a start (``CTRL.RUN`` rising, then a frame
  strobe),
* it is taken at the boundary where a stop ends capture (``CTRL.RUN``
  cleared while processing runs),
* a commit is applied at the boundary that takes it,
* or the previous period closed with the block before.

A moved finger opens no period. The energy identity holds block by block
wherever the fingers sit, so the sums stay valid across a move, and a
searcher that moves a finger more often than a period lasts would otherwise
keep every period from closing and the list from following the downlink.
The estimator still restarts a moved finger (see Channel estimator).

``WINDOW``, ``RULE`` and ``THRESHOLD`` are sampled at the first block of each
period and hold for the whole period, so T is compared with the sum of the
period's blocks and should be set for them. Those are W x ceil(ceil(N/2)/W)
blocks, 20 for windows of 5 with N of 31, which can be more than the count B
of 16. No other event changes what the energies
mean while processing runs: a discarded block leaves the words alone, and
``CODE`` changes only while ``CTRL.RUN`` is 0. A slot strobe off the
5,120-sample grid leaves the code out of phase until the next frame reload,
which the searcher must not cause, so it restarts no period.

Pairs. A node at stage k sees P(k) = B x 2^(8-k) pairs of symbols in a period
of B blocks. Each pair gives one symbol to each child.

Tests, with ``THRESHOLD`` (T) and the fields of ``RULE`` (evidence N and
split shift s):

* split(k, c) is true at k = 9. Below that it is true if
  min(E(k+1, 2c), E(k+1, 2c+1)) << s >= E(k, c), or if P(k) < N (too few
  pairs to judge, so the tree is not descended).
* Node (k, c) is selected if all of these hold:

  1. E(k, c) >= T.
  2. split(k, c).
  3. k = 2, or split(k-1, c >> 1) is false (the parent's energy is not shared
     evenly, so it carries no channel of its own), or the parent is a fixed
     entry or an ancestor of one, which is never selected itself. Both
     children of such a parent can be selected when both pass the other
     tests.
  4. The node is not a fixed entry, an ancestor of one or a descendant of one
     (c = 0 at k <= 7, c <= 1 at k = 8, c <= 3 at k = 9).
  5. No ancestor is selected already.

Nodes are visited by stage (2 to 9) and code (ascending), and the selected
ones fill list entries 2 to 15 in that order until the list is full. The new
list takes effect at the next boundary at which the FHT takes a block, if
``CTRL.AUTO`` is set then. The scheduler writes every entry from 2 to 15,
marking unused ones invalid with every field 0.

A channel at SF 256 under a fixed entry's ancestor, such as S-CCPCH at SF 256
code 3, is judged at the first period's close. It is selected, if its energy
passes T, within ceil(ceil(N/2)/W) windows after a start (4, 2 and 2 windows
for ``WINDOW`` of 1, 2 and 3 with N = 8), and its list takes effect with the
next block taken.

Known limits of the rule:

* Two sibling channels of nearly equal power look like their parent. With a
  split shift of 2, siblings within a power ratio of 7 are taken as the parent.
* Energy is summed over the fingers whatever their path strength. A finger
  on a weak path or on no path adds about the whole received power to every
  node, which can hide the silent sibling of a low-SF channel. Fingers should
  sit on the strongest paths (two half chips of one path serve) for the
  scheduler to find SF 16 and SF 32 channels.
* With few pairs a random-data channel can look like a child with a silent
  sibling. The evidence gate N stops the descent until the period holds N
  pairs at that level, and the parent is used meanwhile, which loses no data
  (each child symbol appears as two parent symbols). A period closes once
  stage 7 holds N pairs, so stage 8 is judged only where B reaches N. With
  the default N of 8, SF 512 codes are never inferred. They can be set by the
  code list.
* The list follows a change of the downlink only at a period's close, so
  with short windows it follows more slowly than one window would. With
  N = 8, windows of 1 to 3 blocks give periods of 4 to 6 blocks. A channel
  that starts or stops within a period is seen with part of its energy.

Code list
---------

The active code list has 16 entries, each valid, stage (2 to 9) and code
number. Entry 0 is fixed to CPICH (SF 256, code 0) and entry 1 to P-CCPCH
(SF 256, code 1). Their valid bits are ``CTRL.CPICH_EN`` and
``CTRL.PCCPCH_EN``. They are never inferred.

Entries 2 to 15 come from the scheduler when ``CTRL.AUTO`` is set, and from the
shadow list by a commit otherwise. Clearing ``CTRL.AUTO`` keeps the
scheduler's last list until a commit.

A stop (``CTRL.RUN`` cleared while processing runs) drops a scheduler result
that is pending, and the result of a scheduler run that is in work, from the
cycle in which RUN clears. From then until the next start takes effect no
scheduler run begins, not even for the block taken where capture stops. So the blocks
after a restart use the list that was in use before the stop, until the first
period after the restart closes.

APB writes go to the shadow list only. A write of 1 to
``COMMIT`` sets a pending flag, and at the next aligned boundary at which the
FHT takes a block the whole shadow list becomes active and the flag clears. A
commit in the boundary cycle itself waits for the following boundary. The
boundary cycle is two ``clk`` cycles after ``fe_valid`` of the boundary
sample, so a commit that lands within a few cycles of it can apply at either
boundary. The
list used for a block never changes while that block is processed.

Channel estimator
-----------------

The CPICH (SF 256, code 0) gives two symbols a block at stage 8. For each
finger the pilot is p = ((I + Q) >>> 1, (Q - I) >>> 1), the symbol turned by
(1 - j)/2, since the CPICH symbol is 1 + j.

* A finger's estimate h restarts with p at the first pilot after a restart.
  After that h becomes h + ((p - h) >>> 2) for each pilot, on I and Q
  separately.
* At each boundary at which the FHT takes a block, the estimator compares each
  finger's delay for that block with the delay of the block processed before.
  If it differs, or the block is the first since ``CTRL.RUN``, the finger
  restarts and its estimate is marked invalid.
* The weight w_f used for the whole block is taken at that boundary: h if the
  estimate is valid and zero otherwise. A finger's estimate becomes valid once
  both pilots of a block have updated it.

So block n is combined with an estimate from blocks before n, and a moved
finger gets zero weight until its new path has given an estimate. An
estimate of the old path could cancel the other fingers.

Combiner
--------

A tap whose stage and code match a valid active entry becomes a symbol with
that entry's number as its tag (the lowest entry wins on duplicates). The
combiner queue takes it, and two complex multipliers weight and sum the
fingers:

* y = sum over f of conj(w_f) S_f, exact (35-bit).
* The output is each part of y >>> ``COMB_SHIFT`` (floor), clamped to 16 bits.

Two multipliers take two cycles a symbol with three fingers or four. With
the whole tree active at one SF the combiner is slower than the taps, and
the stall holds the FHT for about 512 cycles of a block.

Symbols leave in tap order. The output queue holds 8 symbols and presents
them on ``sym_valid``, ``sym_tag``, ``sym_i`` and ``sym_q``.

Cycle budget
------------

=============================================  ======
Step                                           Cycles
=============================================  ======
Nine stages of 512 reads                       4,608
Drain between stages, at most 6 each           54
Combiner stall, worst case                     1,024
Start and tail                                 100
Total, against 6,000                           5,786
=============================================  ======

The worst stall comes from a legal list of SF 4, SF 8 and SF 16 codes that
fills two whole stages (1,092 symbols a block), each taken at the combiner's
two cycles a symbol. A list that fills one stage stalls about 512 cycles.

A block is done when its stages, energies and combining are all clear, at
the latest of three writes or transfers: its last stage-9 working-bank write,
its last energy word write and its last combined symbol accepted at the
output. The cycles count from cycle 0 of the Block time section below, the
``fe_valid`` cycle of the boundary sample. The testbench reads the first two
from ``BLOCK_CYCLES`` once a block and takes the third at the symbol port.
Every run in which the receiver never holds ``sym_ready`` low holds each
block to 6,000 cycles and reports ``block_cycles``, the largest block time
of the run. The workload run's figure is the design's. Every case run also
reports ``dropped_symbols``.

The bench measured these block times in Verilator, at three fingers, on the
RTL that added ``BLOCK_CYCLES``. The stage-9 and energy times repeat in every
block of one list, and the workload's symbol time moves by a cycle with its
random ready.

==============================  ===========  ======  =======  ==========
Run and list                    Stage 9      Energy  Symbols  Block time
==============================  ===========  ======  =======  ==========
``workload``, standard list     4,646        4,651   3,886    4,651
``whole_tree``, every SF 4      5,154        5,159   1,553    5,159
``whole_tree``, 14 SF 16 codes  5,028        5,033   2,459    5,033
``worst_list``, longest stall   5,662        5,667   4,901    5,667
==============================  ===========  ======  =======  ==========

Without a stall the nine stages end at cycle 4,646, 38 cycles after their
4,608 reads, and the energy update 5 cycles later. The longest-stall list
adds 1,016 cycles of stall, and its block ends 333 cycles inside the budget.
In every run the last energy write, not the last symbol, ends the block.

Block time
~~~~~~~~~~

``BLOCK_CYCLES`` gives the block time of the last block whose FHT finished,
so that the testbench can see when stages and energies are clear without
reaching inside. Cycle 0 is the cycle of ``fe_valid`` of the boundary sample
at which the FHT took the block. A write counts in the cycle in which its
enables are presented at the SRAM pins, and the SRAM takes it at the edge
that ends that cycle, so a write stalled by the combiner counts when it is
made.

* The low field is the cycle of the last stage-9 working-bank write (the
  write of the last tap, stage 9 and address 511).
* The high field is the cycle of the last energy word write, at least 5
  cycles later.

One counter is loaded with 2 at the end of the block start cycle (cycle 2),
so it reads k - 1 in each cycle k from 3 on, and counts until the block's
last energy write.
Each field captures it in the cycle after its write, so it holds the write's
own cycle exactly. Both fields saturate at 16,383. The high field reads 0
from the last stage-9 write until the last energy write, and both hold until
the next block's writes.

Clocks, resets and test
-----------------------

======  =========  ==========================  ============
Clock   Port       func                        shift
======  =========  ==========================  ============
core    ``clk``    8.138 ns (122.88 MHz)       40 ns
APB     ``pclk``   25 ns, asynchronous to clk  40 ns
======  =========  ==========================  ============

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-stage ``reset_sync`` in
its own domain, bypassed by ``test_mode``. The reset behaviour seen at the
ports is given in the document titled Interface.

The APB bridge carries each access to the core domain by a four-phase
handshake. The request and acknowledge each cross through ``sync_2ff``. The
address, write data and read data are held in registers with no reset, so a
reset of one side never changes a word that the other side is sampling. Only
the handshake flip-flops are reset, and the APB side's copy of the core reset
state resets to "in reset".

Full scan uses eight chains, chains 0 to 6 on ``clk`` and chain 7 on ``pclk``,
so no chain mixes clocks. No chain ends on a synchronizer's first stage. Clock
gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with ``scan_en`` on the
test input. Only the FHT side's gates take the stall.

Floorplan
---------

The outline is an L whose bounding box is 1.6 times as wide as it is high.
The north-east notch, kept for the path searcher, takes 0.3 of the width and
0.4 of the height, and holds no rows, no supply wires and a routing
blockage on every layer. Utilization is the area of standard cells and
SRAMs, without fill, over the L's core area. The outline was sized from the
netlist frozen for the first sign-off, at 51%, and has been fixed since:
every later build of both revisions and of ``base4`` uses the die and notch
below.

=============================  =====================================
Figure                         Value
=============================  =====================================
512x64 SRAM                    784.48 x 191.34 um, six of them
512x32 SRAM                    416.64 x 191.34 um, two of them
256x16 SRAM                    236.8 x 118.78 um
SRAM area                      1,088,181 um2
Synthesized cell area          486,940 um2
L core area at 51%             about 3,088,000 um2
Die, fixed                     2,386.08 x 1,500.66 um (3,580,695 um2)
Notch, fixed                   708.00 x 601.02 um from the die's corner
Core                           2,366.88 x 1,477.98 um, 9.6 um and
                               11.34 um inside the die
L core area                    3,086,369 um2
West leg needed                2 x 784.48 + 3 x 30 = 1,659 um
West leg                       1,668.5 um, notch at 0.295 of the core
Most utilization that fits     60% of the L
=============================  =====================================

The west leg must hold both capture strips side by side with 30 um gaps.
The figures were derived from the frozen netlist: its cells and SRAMs at 51%
of the L, a bounding box 1.6 times as wide as high, and a notch of 0.4 of the
height. At 0.30 of the width the leg was 0.1 um short, so the notch was
narrowed one step to 0.295 of the width. The floorplan stage now takes the
die and notch as fixed figures, reports the utilization over the L from the
synthesized netlist, and fails if the west leg can't hold the capture strips
or the netlist takes more than 60% of the L. That gate is an early warning
only, because the layout adds 21 to 26% to the synthesized cell area (scan
flops, the clock tree, buffering and hold cells). The floorplan check of the
routed block holds the 60% bound on the routed cells, and it is the check
that counts. At release 1.5 the routed blocks take 54.8% (``base``) and
56.8% (``base4``) of the L, which leaves about 161,000 and 98,500 um2 of
cell area below the bound, and ``sttd`` takes 60.1%, about 3,100 um2 over
it, a listed miss of the floorplan check.

The strips block Metal1 to Metal4, and Metal5 runs east to west over them,
so north-south traffic passes only through the gaps and around the strips'
ends. The capture strips run along the north edge with their pins facing
the fingers. The delay line and the energy strips form one row above pair B,
the delay line at the west edge beside the sample pins and the energy strips
facing north to the energy update and the scheduler. W2 and W3 face W0 and
W1 across the lane channel, so a lane's read and write pins are straight
across it. The height left after the strips goes 40% to the lane channel and
60% to the finger band. The combiner, estimator, output queue, APB and
sequencer sit under the notch, above their pins on the south edge.

Power comes in on TopMetal1 straps running north to south, which are the
block's supply pins and feed the Metal1 rails. Each SRAM has its own grid of
Metal5 straps running east to west across its Metal4 supply stripes, at a
27 um pitch that puts a strap on the 38.8 um periphery band at its pin edge.
TopMetal2 is left to the chip.

The clock enters on the south edge at the lane channel's mouth. A trunk of
large buffers runs along the channel, north through the bend to the capture
and energy region, and east to the combiner region. Each SRAM clock pin
hangs on its nearest trunk node, and every register feed is padded so that
the SRAMs are clocked at least 0.8 ns earlier than the registers. That
advance is sized from the SRAM data-in hold at the measured clock slew
(1.009 ns at 0.116 ns at the slow corner). Delay cells stay out of the
20 um pin rows in front of the SRAMs.

Four-finger derivative
----------------------

``base4`` is the base revision with ``FINGERS`` set to 4, the count that this
document plans and that the memories, the ports (``srch_finger`` is 2 bits),
the register fields and the cycle budget are sized for. Its RTL is the
base revision's. The define ``OVSF_RAKE_FOUR_FINGERS`` sets
``FINGERS`` to 4 in ``ovsf_rake``, and without it the parameter stays 3.
``base4`` keeps the base revision's outline, pins and locked limits, and
``ID`` reads 0x4F56_5204. You build it with ``make REVISION=base4``. The
diversity revision at four fingers, ``sttd4``, has a section of its own below.

========================  ===========  ===========  ===========================
Figure                    ``base``     ``base4``    Run
========================  ===========  ===========  ===========================
Cells, synthesized        34,407       37,497       ``base4-synth-1``
Cell area, synthesized    492,278 um2  541,092 um2  ``base4-synth-1``
Utilization, synthesized  51.2%        52.8%        ``base4-synth-1``
Cells, after clock tree                42,433       ``base4-flow-1``
Cell area, routed         595,501 um2  658,489 um2  release 1.2, ``base4-flow-1``
Utilization, routed       54.6%        56.6%        release 1.2, ``base4-flow-1``
========================  ===========  ===========  ===========================

The fourth finger adds 3,090 cells (9.0%) and 48,814 um2 (9.9%) to the
synthesized netlist, and the layout adds 21.7% to its cell area, within the
range that Floorplan gives. The routed block leaves 105,151 um2 of cell
area below the 60% bound. In the layout flow's own timing, setup slack is
+0.476 ns and hold slack +0.048 ns, and the route has no DRC or antenna
violation. The die, core and notch are those of ``base``, and the west leg
of 1,668.5 um holds the 1,659.0 um that the capture strips need.

The per-finger logic is generated for each finger, and the words that the
fingers share (capture and working words, taps, weights, delays) are four
fingers wide and padded with zeros at three. At four fingers the padding
becomes live:

=================  ====================================  ===========================================
Unit               Added by the fourth finger            Zero or ignored at three, live at four
=================  ====================================  ===========================================
Fingers            ``rake_finger`` 3                     Capture bits [63:48], updates for finger 3
Delay line         none, delays padded to 32 bits        Fourth read of each chip, at delay d_3
FHT                Lane 3, on lane 2's clock gate        W1 and W3 bits [63:32], tap bits [127:96]
Energy update      A squarer and its 24-bit register     Fourth term of the tap energy
Estimator          Estimate, last delay and valid flag   Fourth step of each pilot's finger sequence
Combiner           32 bits of weight and of each of      Second multiplier of the second pass, which
                   the four queue places                 multiplies zero by zero at three
Register file      none, delays padded to 32 bits        ``DELAY3``
=================  ====================================  ===========================================

The working banks then hold one finger in each half of every word:

====  ====  ===================  ===================
Bank  Pair  Bits [31:0]          Bits [63:32]
====  ====  ===================  ===================
W0    A     finger 0             finger 1
W1    A     finger 2             finger 3
W2    B     finger 0             finger 1
W3    B     finger 2             finger 3
====  ====  ===================  ===================

Note that the delay line finds its last finger as ``FINGERS[1:0] - 1`` in two
bits, which gives 3 at four fingers only by wrapping from 0. Its four reads
of a chip come in cycles 4 to 7 after ``fe_valid``, so they end before the
next sample's write in cycle 9 at the closest spacing of 8 cycles, and the
capture write comes in cycle 10, within the 16 cycles that Sample timeline
allows.

The base combiner makes (``FINGERS`` + 1) / 2 passes with its two complex
multipliers, two at three fingers and at four, so a symbol still takes two
cycles. The lanes run in lockstep and the squarers in parallel, so no other
step of the block time depends on the finger count either. The worst list
is the one in Cycle budget, and the reference model run at four fingers on
it gives the same 1,092 symbols a block. A stage stalls by the combiner's
work beyond its 512 cycles:

=======  ==================  =======  ===============  =====
Stage    Entries             Symbols  Combiner cycles  Stall
=======  ==================  =======  ===============  =====
2        every SF 4 code     512      1,024            512
3        every SF 8 code     512      1,024            512
4        two SF 16 codes     64       128              0
8        CPICH, P-CCPCH      4        8                0
Total                        1,092    2,184            1,024
=======  ==================  =======  ===============  =====

The block then takes 4,608 + 54 + 1,024 + 100 = 5,786 cycles against 6,000.
That is the total of the table in Cycle budget, which was written for the
planned four fingers and is quoted again for the base revision's worst list
under Combiner throughput. It holds at three fingers too, because the base
combiner takes two cycles a symbol at both counts, and it is a bound from
the rules, not a measurement. A search over every way of placing the 14 free
entries on stages 2 to 9 finds no stall above 1,024. The bench measured
5,667 cycles for this list at three fingers and again at four (run
``base4-2``), within the bound. The
four-finger cases differ from the base cases in almost every symbol, so
they have folders of their own (``tests/cases/base4_*``), and the testbench
takes the finger count from the define.

The node energies sum every finger, so ``base4`` gives larger words than
``base`` for the same downlink, and a ``THRESHOLD`` set for three fingers does
not carry over. The fourth finger adds the power of its path to every node,
or about the received noise power when it sits on no path. Set T for the sums
of four fingers. In the scheduler case, for example, the fourth finger on the
path at 130 half chips raises the first period's word of SF 32 code 7 from
340,716 to 367,573.

The floorplan leaves room for the fourth finger's logic. The lane channel is
0.40 of the 622.6 um left after the strips, 249.0 um high across the west
leg. In ``base4-flow-1`` the four lanes line up along it from west to east,
and lane 3 takes its east end beside the east leg, next to the pins of W1
and W3. The estimator and the combiner, with the fourth finger's state,
stay in the east leg below the notch.

The floorplan, placement and clock scripts find the SRAMs by instance name,
the tie cells by the nets on constant SRAM pins, the scan flops by cell
type and the clock loads from the clock net, so none of them counts
fingers, and ``base4-flow-1`` ran with no script changed. The counts that
do appear in them, the three rows of wide SRAMs in the macro placement and
the seven ``clk`` scan chains, come from the SRAMs and the ports. The SRAM
data pins that were tied low at three fingers (W1 and W3 bits [63:32],
capture bits [63:48]) are driven at four, and the tie sharing finds fewer
constant pins.

Diversity derivative at four fingers
------------------------------------

``sttd4`` is the diversity revision with ``FINGERS`` set to 4. Its RTL is
that of release 1.2 with both defines, ``OVSF_RAKE_STTD`` and
``OVSF_RAKE_FOUR_FINGERS``, built from the patched copy as ``base4`` is.
``ID`` reads 0x4F56_5214. It keeps the base revision's die, notch, pins and
locked limits, and you build it with ``make REVISION=sttd4``.

The fourth finger makes live, besides what it makes live in ``base4``:

=================  =============================================================
Unit               Added at four fingers in the diversity path
=================  =============================================================
Estimator          The fourth finger's second estimate (``estimate2``), its
                   first-pilot hold and its 32 bits of ``weight2``
Pair combiner      A fourth complex multiplier in the three-multiply form, with
                   its three product registers, operand sums and weight sums
Combiner queue     32 more bits in each of the three first and second symbol
                   places, the heads and the operand registers
Pair store         No change, since a stored half holds the terms c1 and c2
                   after the sum over the fingers (one 64-bit word an entry)
=================  =============================================================

The pair store and its copy, the drop count and the symbol queue to the
port keep their widths.

Worst-list block time
~~~~~~~~~~~~~~~~~~~~~

The ``sttd`` combiner has one complex multiplier a finger, and every pass
covers all fingers. At four fingers it therefore still takes one cycle for a
symbol combined alone and four for a pair item, and the counts of Combiner
throughput do not change. The list with the most work (pairwise codes on
every entry of stages 2 and 3, the two free entries on SF 16 codes combined
alone) stalls by 1,088 cycles, so a block takes 4,608 + 54 + 100 + 1,088 =
5,850 cycles, within the 6,000 of the cycle budget. The sweep and the lanes
are the same as in ``base4``, so no other step depends on the finger count.
The model generates the diversity cases at four fingers into
``tests/cases/sttd4_*`` (``make_cases.py --revision sttd4``), and with both
defines the bench reads them, and the ``base4_`` folders for the base
cases. It measures the worst list and the pair lists at four fingers and
fails any block over 6,000 cycles. Run ``bench-sttd4-1`` measured 5,767
cycles for the worst list.

Size
~~~~

Synthesis of ``sttd4`` (run ``sttd4-synth-1``) gives the netlist below,
beside the netlists of the same patched RTL:

========================  ===========  ===========  ===========
Figure                    ``base4``    ``sttd``     ``sttd4``
========================  ===========  ===========  ===========
Cells, synthesized        37,497       42,057       49,657
Registers                 4,890        5,681        6,555
Cell area, synthesized    540,850 um2  617,921 um2  725,592 um2
Utilization, synthesized  52.8%        55.3%        58.8%
========================  ===========  ===========  ===========

The areas are the synthesis report's. The area ledger counts 541,092 um2
for the same ``base4`` netlist (Four-finger derivative), about 240 um2
more, as it does for every netlist. The fourth finger adds 3,090 cells to
the base revision and 7,600 (18.1%)
to the diversity revision, because its multiplier, second estimate and
queue bits come on top of the base revision's fourth finger. Of the 874
added registers, 390 are in the pair combiner, 203 in the estimator, 192
in FHT lane 3, 56 in the energy update and 33 in finger 3. The synthesized
cell area grows by 17.8% over the release 1.1 ``sttd`` netlist (615,744
um2), and the layout of ``sttd`` added 22.9% to that. At the same growth the
routed ``sttd4`` block holds about 891,500 um2 of cells, 64.1% of the L.

Routability
~~~~~~~~~~~

The cells can use the L without the SRAM strips, their 10 um halos and the
notch, 1,844,798 um2 in all. The regions below are taken from the strips'
places (``scripts/region_density.py``):

* lane channel, between pair A and pair B, west of the strips' east end
* finger band, between the energy row and the capture strips
* bend, east of the energy strips, from pair B up to the capture strips and
  east to the notch
* east leg, below the notch and east of the strips
* edges, the gaps between strips and along the core's edges

The placed density of a region is its cell area over its usable area. The
figures of ``sttd`` and ``base4`` come from their placed layouts of
releases 1.1 and 1.3. For ``sttd4``, the script grows the placed ``sttd``
cell area in the ratio of the synthesized cell areas (725,592 um2 against
615,744 um2 for the release 1.1 ``sttd`` netlist that was placed), which is
129,620 um2, and shares the growth out
by where the 874 added registers sit: in ``sttd`` for those it already has,
in ``base4`` for the fourth finger's lane and finger, and by their
module's spread in ``sttd`` for the rest.

==============  ==========  ======  =======  ===========  ==========
Region          Usable um2  sttd    base4    Added share  sttd4, est.
==============  ==========  ======  =======  ===========  ==========
Lane channel    375,331     0.457   0.417    39.3%        0.592
Finger band     413,010     0.483   0.292    26.5%        0.567
Bend            286,426     0.445   0.526    28.0%        0.572
East leg        639,984     0.350   0.321    6.1%         0.362
Edges           130,047     0.033   0.018    0.1%         0.033
All             1,844,798   0.394   0.344                 0.464
==============  ==========  ======  =======  ===========  ==========

The densest region that routed in ``sttd`` with no overflow is the finger
band at 0.483. In ``base4`` the bend routed at 0.526. Every 100 um window
of both stays at 0.65 or less, since the placer's target density is 0.60.
The estimate puts the lane channel, finger band and bend of ``sttd4`` at
0.57 to 0.59, above any region that has routed here, while the east leg
stays at 0.36. The added logic follows its connections: the fourth lane
into the lane channel, the multiplier and the second estimates toward the
bend and the finger band, where ``sttd`` placed the pair combiner and the
estimator. By this estimate closure would have to move logic into the
east leg. The routed result below shows that the placer does that alone.

The bound of the floorplan check for ``sttd4`` follows from the densest
``sttd`` region. If every region but the edges holds cells at its density
(0.4835 to four places), the usable L takes 0.4835 x 1,714,751 + 4,253 =
833,300 um2 of placed cells. Routing, the clock tree and hold repair grew
the placed cell area of ``sttd`` by 4.13%, so the routed block would hold
867,700 um2 of cells. With the SRAMs that is (867,700 + 1,088,181) /
3,086,369 = 63.4% of the L, the bound that the floorplan check holds
``sttd4`` to. The 60% bound of the shipped blocks stays as it is. As for
them, the floorplan stage and the check of the placed block apply the same
figure as an early warning, and the check of the routed block is the one
that counts. The estimate of 64.1% lies above the bound, so ``sttd4`` meets
it only with about 24,000 um2 less cell area than the growth of ``sttd``
gives, or it stands as a listed miss of the floorplan check.

Note that a region density at which a layout routed shows that density
can route, not that a higher one can't, so the bound is conservative.
The ``base4`` bend (0.526) would have given 65.6% by the same rule. The
bound was fixed from the ``sttd`` reference before the first run and is
not moved to fit a result.

Routed result
~~~~~~~~~~~~~

The first layout (runs ``sttd4-flow-1`` and ``sttd4-flow-2``, the run
record titled Diversity derivative closure at four fingers) spread the
growth otherwise than the estimate. The placer filled the east leg, which
took about half of the added area, and the three regions west of the
notch stayed below the estimate:

==============  ===========  ==============  ==============
Region          sttd4, est.  sttd4, placed   sttd4, routed
==============  ===========  ==============  ==============
Lane channel    0.592        0.527           0.549
Finger band     0.567        0.506           0.523
Bend            0.572        0.532           0.565
East leg        0.362        0.452           0.471
All             0.464        0.463           0.483
==============  ===========  ==============  ==============

The total matched the estimate (890,838 um2 routed, 64.1% of the L), and
the block routed with no violation at the stock placement density, with
every region above the ``sttd`` reference. The estimate's split by region
was therefore wrong, and no region needed a lower density or padding.
The floorplan check failed that block at 64.1% against its bound of
63.4%. The layout of release 1.5, from the RTL with its three mends, holds
899,781 um2 of cells, 64.4% of the L, and that miss stays listed (the run
record titled Release 1.5).

Diversity revision
------------------

``sttd`` decodes space-time transmit diversity (STTD). The cell sends from
two antennas, and every finger gets a second channel estimate, of the path
from the diversity antenna, from the CPICH. Codes that you mark as STTD
channels are combined pairwise (Alamouti) with both estimates. Everything
else in this document holds for ``sttd`` too, except where this section says
otherwise. The registers that ``sttd`` adds are listed in the document titled
Interface.

``CTRL.STTD`` switches the diversity path on. It is sampled at the start
boundary and used from the cycle in which the start takes effect until the
next start. The start boundary is the aligned
boundary at which capture begins, 255 samples after the frame strobe that
starts processing. A frame strobe counts for a restart only if it comes
after the stop boundary, the boundary at which a stop ends capture. The base
revision's sequencer already behaves so. A start therefore never falls on a
stop boundary, and the block taken at a stop boundary finishes with its own
flags. With ``CTRL.STTD`` clear, the ``sttd`` revision gives the base
revision's symbols, energies and picks bit for bit for a code list committed
while it is clear, only sooner, since its combiner takes a symbol in one
cycle.

The standard is 3GPP TS 25.211, Physical channels and mapping of transport
channels onto physical channels (FDD). Its section 5.3.1.1.1 (Space time
block coding based transmit antenna diversity, STTD) sends the channel bits
b0 b1 b2 b3 as b0 b1 b2 b3 from antenna 1 and as -b2 b3 b0 -b1 from antenna
2. For QPSK symbols s1 and s2 that is s1, s2 from antenna 1 and -conj(s2),
conj(s1) from antenna 2. A finger that sees the two antennas through h1 and
h2 receives r1 = h1 s1 - h2 conj(s2) and r2 = h1 s2 + h2 conj(s1).

Diversity pilot pattern
~~~~~~~~~~~~~~~~~~~~~~~

Section 5.3.3.1 (Common Pilot Channel, CPICH) sends A = 1 + j in every
symbol from antenna 1. Antenna 2 sends the same code with a fixed pattern of
20 bits a slot, 00111100001111000011 in even slots and its inverse in odd
slots. The pattern restarts in every slot by the slot number, so slot 14 and
the next frame's slot 0, both even, carry the same pattern. The CPICH symbol
n of a slot (0 to 9, two a block) is sent from antenna 2 as:

==========  =====================================================
Slot        Antenna 2, symbols 0 to 9
==========  =====================================================
even        A, -A, -A, A, A, -A, -A, A, A, -A
odd         -A, A, A, -A, -A, A, A, -A, -A, A
==========  =====================================================

Block j of a slot holds CPICH symbols 2j and 2j + 1, so the two pilots of
every block carry opposite antenna 2 signs. The first pilot's sign is
sigma = +1 when the slot number plus j is even, and -1 otherwise. The slot
number and the block number j are those of the block's capture: the block
holds chips 512j to 512j + 511 of that aligned slot. No other rule is needed
at the frame boundary.

Second estimate
~~~~~~~~~~~~~~~

With ``CTRL.STTD`` set, the estimator forms both estimates from the pilot
pair of each block. The pilots p0 (symbol 0) and p1 (symbol 1) of a finger
are turned as in the base revision, p = ((I + Q) >>> 1, (Q - I) >>> 1). On
I and Q separately, with 17-bit sums:

* u = (p0 + p1) >>> 1, the antenna 1 pilot.
* v = (p0 - p1) >>> 1 when sigma is +1, and (p1 - p0) >>> 1 when sigma is
  -1, the antenna 2 pilot.

Both lie within 16 bits, as p does. Each block updates the finger's two
estimates once, after its second pilot:

* At the first update after a restart, h1 = u and h2 = v.
* After that, h1 becomes h1 + ((u - h1) >>> 2) and h2 becomes
  h2 + ((v - h2) >>> 2).

Restart and validity follow the base estimator. A finger restarts both
estimates when its delay differs from the previous block's or the block is
the first since the start. Its estimates become valid with the update of a
block's pilot pair. The weights of a block are taken at its boundary, w1 = h1
and w2 = h2 if the finger's estimates are valid, and zero otherwise. The
base revision's estimator, which updates h once for each pilot, is used when
``CTRL.STTD`` is clear.

Pairwise combining
~~~~~~~~~~~~~~~~~~

For one received symbol S (the tap values of every finger) the combiner
forms two terms, each summed over the fingers exactly (35-bit) and then
floored by ``COMB_SHIFT`` and clamped to 16 bits:

* c1 = clamp(sum over f of conj(w1_f) S_f >>> COMB_SHIFT)
* c2 = clamp(sum over f of conj(w2_f) S_f >>> COMB_SHIFT)

c1 is the base revision's combined symbol. For a pair of received symbols r1
(first) and r2 (second), each output part is the sum of two terms, clamped to
16 bits from a 17-bit sum:

=========  ===========================================  ===========================================
Output     I                                            Q
=========  ===========================================  ===========================================
s1         c1_I(r1) + c2_I(r2)                          c1_Q(r1) - c2_Q(r2)
s2         c1_I(r2) - c2_I(r1)                          c1_Q(r2) + c2_Q(r1)
lone       c1_I(r) + c2_I(r)                            c1_Q(r) + c2_Q(r)
=========  ===========================================  ===========================================

So s1 = conj(h1) r1 + h2 conj(r2) and s2 = conj(h1) r2 - h2 conj(r1), each
``|h1|^2 + |h2|^2`` times the sent symbol, summed over the fingers. A lone
symbol is one that the standard sends with equal power from both antennas
(r = (h1 + h2) s), and it is combined with conj(h1 + h2). Both symbols of a
pair carry the entry's number as their tag, and s1 leaves just before s2. A
pair leaves in the block of its second symbol. Each half uses the weights
and ``COMB_SHIFT`` of its own block. The cross terms cancel only if both
blocks use the same weights, so the weight rule of the pair store drops a
pair whose blocks differ in weighting (a restarted finger, a finger whose
estimate became valid, or a new ``COMB_SHIFT``). Ordinary drift of an
estimate between two blocks needs no rule, since its residue is first order
in the estimate error, as with the weights of one block.

Each term is floored before the sum, as the base combiner floors its
symbol, so that c1 equals the base revision's symbol bit for bit. The I of
s1 and the Q of s2 add two floors and carry a mean error of -1 LSB against
the exact value, while the Q of s1 and the I of s2 take the difference of
two floors and carry none. A term is clamped before the sum, so a term
beyond 16 bits distorts an output that would be in range. Set
``COMB_SHIFT`` so that every term stays below 2^15.

Entries and pairing phase
~~~~~~~~~~~~~~~~~~~~~~~~~

A code list entry is combined pairwise when ``CTRL.STTD`` is set and its
``PAIR`` bit is set. Entry 1 (P-CCPCH) is combined pairwise when
``CTRL.STTD`` and ``CTRL.PCCPCH_STTD`` are set. Every other entry, and entry
0 (CPICH) always, is combined alone with w1, as in the base revision. Note
that the CPICH symbols then carry the antenna 2 pattern in a term of
conj(h1) h2. The scheduler writes its entries with ``PAIR`` clear, so
pairwise combining needs a committed list.

The ``PHASE`` bit of an entry picks which symbols pair at SF 256, and the
3-bit ``OFFSET`` field (0 to 4) places the slot of an SF 512 code. Symbol m
of a block is counted from 0 in the block, the slot number and block number
j are those of the block's capture, and b = (j - ``OFFSET``) mod 5. The roles
are:

=======================  ==================================  ===============================================
Entry                    Block                               Symbols
=======================  ==================================  ===============================================
PHASE 0, stage 2 to 8    every block                         2i and 2i + 1 pair within the block
PHASE 1, stage 8         every block                         0 completes a pair, 1 is stored
stage 9 (SF 512)         b = 0                               0 is lone
stage 9                  b = 1 or 3                          0 is stored
stage 9                  b = 2 or 4                          0 completes a pair
P-CCPCH, even slot       block 0                             0 is skipped, 1 is stored
P-CCPCH, even slot       blocks 1 to 4 (slot 14: 1 to 3)     0 completes a pair, 1 is stored
P-CCPCH, slot 14         block 4                             0 completes a pair, 1 is lone
P-CCPCH, odd slot        block 0                             0 is skipped, 1 completes a pair
P-CCPCH, odd slot        blocks 1 to 4                       0 and 1 pair within the block
=======================  ==================================  ===============================================

The SF 512 rows take this reading of section 5.3.1.1.1 of the standard for
the DPCH at SF 512: the first symbol of each of the channel's slots is sent
from both antennas with equal power, and its other four symbols pair (see
Known limits below). A DPCH slot starts 256 T chips after the P-CCPCH slot,
with T from 0 to 149 (section 7, Timing relationship between physical
channels). An SF 512 symbol lies within one 512-chip block only when T is
even, so an SF 512 code needs T even, and its entry's ``OFFSET`` is T/2 mod
5. With T odd every SF 512 symbol straddles two blocks, which the FHT can't
despread, in the base revision as well. The P-CCPCH rows follow section
5.3.3.3.1 (Primary CCPCH structure with STTD encoding). The P-CCPCH is off for the first 256 chips of each slot, so
symbol 0 of block 0 is skipped: it gives no symbol and counts nothing. Its
last symbol in an even slot pairs with the first in the following odd slot,
across the skipped one. Slot 14 is followed by slot 0, also even, so its last
symbol is lone. Odd phase exists for SF 256 alone, because an SF 256 code has
two symbols a block.

While ``CTRL.STTD`` is in effect, a commit makes two combinations invalid,
like an entry outside the tree: ``PAIR`` and ``PHASE`` set at a stage other
than 8, and ``PAIR`` set at stage 9 with an ``OFFSET`` of 5 to 7. ``ACTIVE``
then reads the entry with valid 0 and its other fields as written. With
``CTRL.STTD`` clear a commit does not judge these fields, so such an entry
is combined alone as in the base revision. ``PHASE`` is ignored while
``PAIR`` is clear, and ``OFFSET`` for every entry but a pairwise stage-9
one. An entry committed while ``CTRL.STTD`` was clear keeps its valid bit
after a restart with it set, and the combiner then uses ``PHASE`` only at
stage 8 and takes b from the 3-bit ``OFFSET`` as it stands. Commit the list
again after such a restart.

A pairwise code should change only at a pair boundary, a block boundary that
leaves no half stored for the entry and after which its first symbol does not
complete a pair. For SF 512 codes these are the boundaries before the
blocks with b of 0, 1 or 3, and for P-CCPCH those before block 0 of an even
slot and blocks 1 to 4 of an odd one. An SF 256 code of odd phase has none. A change
elsewhere drops the old code's stored half and, when the new code's first
symbol completes a pair, that pair as well.

Where pairs are taken
~~~~~~~~~~~~~~~~~~~~~

Stage k + 1 reads symbols 2i and 2i + 1 of a stage k code as operands A and
B of one butterfly, in consecutive cycles. So a pairwise code of stages 2 to
8 is taken at the next stage's reads, from the lanes' read registers, and
needs no store within the block. Butterfly j of stage k + 1 gives one pair
item (code p, symbols 2m and 2m + 1 with m = j >> k and p = j mod 2^k).
SF 256 codes are taken at the reads of stage 9, whatever their phase, as
one item holding both symbols of the block. SF 512 codes are taken at the
taps of stage 9. Codes combined alone are taken at their taps as in the base
revision. A tap or a read pair matches the lowest valid entry of its stage
and code, whatever that entry's kind.

Within stage s the read word of read i reaches the combiner in the cycle of
the tap at write address i - 2. The items of a stage are therefore ordered so:
the pair item of butterfly j comes after the tap at write address 2j - 2 and
before the tap at write address 2j - 1. Symbols leave in item order. Stages
follow one another as in the base revision.

Pair store
~~~~~~~~~~

A first half that completes in the next block is stored as its two terms in
one 64-bit word of a capture bank, at address 496 + e for entry e:

=======  =========
Bits     Term
=======  =========
[63:48]  c1_I
[47:32]  c1_Q
[31:16]  c2_I
[15:0]   c2_Q
=======  =========

The store lives in the capture bank of the block in process, which is idle
after stage 1. After the last read of stage 1, the combiner copies the words
of every stored half that the block may complete from the other capture
bank, where the previous block left them, to the same addresses. The fingers
reach those words only at chip 496 of the block period, about 15,900 cycles
after the boundary, and the copy is done about 50 cycles after stage 1. A
copy read yields to a capture write in the same cycle. The stall does not
hold the copy. Note that a capture cut short keeps the bank's older words,
and those may be stored halves.

The pair store widens the SRAM access rule of the Units section for the
capture banks. Besides a stage's reads, a capture bank's read enable is
high for a copy read, only of the other bank, and for a completion read,
only of the bank of the block in process. Its write enable, besides the
capture writes, is high for a store write or a copy write, only to the bank
of the block in process. All four use addresses 496 to 511. The assertions
check part of this rule: the store accesses stay at addresses 496 to 511,
store writes go only to the bank of the block in process, store accesses
never meet capture accesses, copy and completion reads never wait together,
and each SRAM's read and write enables are never high together. No assertion
ties a copy read to the other bank or a completion read to the bank in
process. A read of the wrong bank gives wrong pairs, which the bench
compares with the model.

Each entry has two flags. F[e] marks a half that the block in process may
complete, and N[e] a half that the block in process has stored. Every rule
below depends on blocks only, so the reference model follows it exactly.

* A completion with F[e] set reads the word, combines the pair and clears
  F[e]. With F[e] clear the pair is dropped, unless W[e] is set.
* A store writes the word and sets N[e].
* At a boundary at which the FHT takes a block, W is cleared and every F[e]
  still set is dropped. Then F takes N and N is cleared, except that after
  a discard since the last taken block every N[e] is dropped instead, and
  an N[e] whose entry changed at this boundary (valid, stage, code,
  ``PAIR``, ``PHASE``, ``OFFSET`` of a pairwise stage-9 entry, and for entry
  1 the sampled ``PCCPCH_EN`` and ``PCCPCH_STTD``) is dropped.
* Weight rule. At the same boundary, an N[e] that the rules above would
  move to F is dropped instead, and W[e] is set, if the new block is
  weighted differently from the block that stored it: a finger restarted
  at this boundary, a finger's estimate-valid flag differs between the two
  blocks, or ``COMB_SHIFT`` differs. A completion with W[e] set gives no
  symbol, counts nothing more and clears W[e].
* When a start takes effect every F[e] and N[e] still set is dropped, and W
  is cleared. That is the cycle after the start boundary, or, if the block
  taken at the stop boundary is still in process then, the cycle after it
  finishes.
* ``rst_n`` clears the three flags without counting.

Block 0 after a start has zero weights for every finger, so the halves that
it stores always meet the weight rule at block 1, and the first pair after
a start is dropped and counted, never emitted wrong. A finger move drops
the halves stored before it, at the block where the finger restarts, and
those stored by that block, at the next one, where its estimate becomes
valid.

Every dropped half and every dropped pair adds one to ``PAIR_DROP_COUNT``
and sets ``STATUS.PAIR_DROP``, so each lost pair counts once. All drops of a
boundary are added in the boundary cycle, and those of a start in the cycle
in which it takes effect, before the block's own drops, which come when a
completion finds no half. A dropped pair gives no
symbol. After a discard no stale half is completed (finding C3 of
the design review), and the block still in process when the discard happens
finishes with its own flags. When one item of an SF 256 code both completes
a pair and stores a half, the completion reads the word before the store
writes it.

Combiner throughput
~~~~~~~~~~~~~~~~~~~

A pairwise symbol needs two complex products a finger (c1 and c2), against
one for a symbol combined alone. At three fingers a pair item takes 12
products, an SF 512 or lone symbol 6 and a symbol combined alone 3. The
combiner's work in the window of stage s is its single symbols of stage s,
its pair items of stage s - 1 and, at stage 9, its SF 512 symbols. The stall
adds the work beyond the stage's 512 cycles.

A list reaches the most work with pairwise codes filling stage 2 (4 entries,
256 pair items at the reads of stage 3) and stage 3 (8 entries, 256 pair items
at the reads of stage 4), and its two free entries on SF 16 codes combined
alone (64 taps in the window of stage 4). A search over the number of single
and pairwise entries at each stage, 14 in all, finds no list with more
stall. At three fingers:

=============================================  ========  ======  =========  =====  =====
Multipliers                                    Products  Single  Pair item  Stall  Block
=============================================  ========  ======  =========  =====  =====
Two complex, four-multiply form (the base's)   2         2       6          2,176  6,938
Eight real in three-multiply form, packed      2.67      1.125   4.5        1,352  6,114
Three complex, four-multiply form (12 real)    3         1       4          1,088  5,850
Three complex, three-multiply form (9 real)    3         1       4          1,088  5,850
=============================================  ========  ======  =========  =====  =====

Products are complex products a cycle and the item columns are cycles. Block
is 4,608 + 54 + 100 cycles (stages, drains, start and tail) plus the stall,
against 6,000. The base's eight real multipliers miss the budget in either
form, even packed across items. The ``sttd`` combiner therefore has one
complex multiplier a finger, each in the three-multiply form: t1 = a(c + d),
t2 = d(a - b) and t3 = c(a + b) give conj(w) r = (t1 - t2) + j(t1 - t3) for
w = a + jb and r = c + jd. The weight sums a - b and a + b are formed from
the selected weight in the operand stage of each pass, beside c + d. Every pass covers all
fingers, so a symbol combined alone takes one cycle and a pair item four. The
worst list then takes 5,850 cycles by this count, against 5,786 for the base
revision's worst list. That list (1,092 symbols combined alone) no longer
stalls the ``sttd`` combiner.

The multiplier units alone were synthesized at the slow corner with their
operand and product registers: 3,930 cells for a complex multiplier in the
four-multiply form and 3,360 in the three-multiply form. The expected
increase of ``sttd`` over the base netlist of run ``signoff-6`` (34,050
cells, 486,940 um2 of cell area) is an estimate:

=====================================================  ===========
Part                                                   Cells
=====================================================  ===========
Three three-multiply units in place of two             2,200
Second estimates, pilot hold, weight sums              900
Read items and the wider combiner queue                600
Terms, shift and clamp, pair sums, output order        600
Pair store path, copy, flags and roles                 500
Registers and the drop count                           150
Total                                                  about 4,950
=====================================================  ===========

That is about 14.5% more logic, against the requirements' about 8%, and most
of it sits in the combiner. This deviation from the requirements is
recorded here with its reason. At three fingers the budget needs one complex
multiplier a finger, since the base's eight real multipliers, even packed,
take the worst list to 6,114 cycles against 6,000, and the added multipliers
alone are 2,200 cells. The other parts add about 2,750 cells (8.1%). A
commit-time limit on pairwise work would let the base's multipliers meet
the budget, but it would refuse legal lists and was not taken. Nothing is
padded or removed to meet either figure.

Utilization is the cell and SRAM area over the L's core area of 3,086,369
um2, and the ``sttd`` synthesis's cell area sets it. At the base's average
cell area (14.3 um2) the added cells would give about 53.3%, but multiplier
cells are larger than the average, so this is a low estimate. The
floorplan accepts up to 60%, which leaves 276,700 um2 for the added cells.
The ``sttd`` synthesis of the RTL replaces these figures. From the same
tree at release 1.5 it gives 42,304 cells against the base's 34,902
(+21.2%) and 621,817 um2 of cell area against 497,898 (+24.9%, 123,919 um2
of the 276,700 that the floorplan leaves), so utilization over the L is
55.4% after synthesis. The deviation from the requirements is therefore
larger than estimated above. The layout then adds about 23%, so the routed
``sttd`` block takes 60.1% of the L, about 3,100 um2 over the 60% bound
(see Floorplan). The run record titled Diversity revision RTL gives where the cells go.

Known limits
~~~~~~~~~~~~

* The SF 512 roles, the P-CCPCH roles and the CPICH pattern follow this
  plan's reading of the standard. The reference model's stimulus generator
  and the RTL share that reading, so no bench case can catch a wrong one,
  and the reading was not checked against the standard's own text here. A
  receiver-test encoder description built on the October 1999 version of
  the standard sends the last odd SF 512 symbol of each frame lone, instead
  of the first symbol of each slot. The two readings agree for the
  P-CCPCH.
* An SF 512 pairwise code needs an even timing offset T.
* The first pair after a start, and the pairs across a finger move or a
  change of ``COMB_SHIFT``, are dropped and counted.
* The pair outputs carry the floor bias given under Pairwise combining.

Bench cases
~~~~~~~~~~~

The reference model generates the cases of the revision into
``tests/cases``, each named ``sttd_`` and so on. Each runs with ``CTRL.STTD`` set on a two-antenna
downlink, and each must match the model symbol for symbol, with its
``PAIR_DROP_COUNT`` (``pairdrop.hex``) and ``OVERRUN_COUNT`` at the end. The
model's own checks of the revision are in ``tests/model/test_sttd.py``.

The bench's ``dropped_symbols`` counts the model's symbols that did not
leave the port, so it counts symbols lost to throughput only. A pair that
the pair store rules drop gives no symbol in the model either, and it is
reported through ``PAIR_DROP_COUNT``.

==================  ============================================  ================================================
Case                Stimulus                                      Must show
==================  ============================================  ================================================
``sttd_workload``   Three paths on each antenna, two SF 512       Every pair decoded. Three drops: the odd-phase
                    pairwise codes, an SF 256 code of odd phase,  code's first symbol, whose first half comes
                    SF 128 and SF 32 pairwise codes, one code     before the start, and at block 1 the P-CCPCH
                    alone, P-CCPCH pairwise, ten blocks           and odd-phase halves that block 0 stored with
                                                                  zero weights. block_cycles as the base workload
                                                                  run, dropped_symbols 0
``sttd_clean``      One path from each antenna, antenna 2 the     Every decoded symbol from block 1 on in the
                    stronger, no noise, the workload's codes and  quadrant of the sent one. Eleven drops: two in
                    an SF 512 code at T = 2 with ``OFFSET`` 1,    block 0 (the odd-phase and ``OFFSET`` 1 codes
                    finger 0 moved off the path for block 4,      find no first half), two at block 1, four at
                    eight blocks                                  block 4 and three at block 5 (the move)
``sttd_pccpch``     P-CCPCH pairwise over slots 0 to 2            No symbol for the skipped ones, pairs across
                                                                  blocks in even slots, the pair across the slot
                                                                  boundary, pairs within blocks in odd slots, one
                                                                  drop (the first pair, at block 1)
``sttd_frame``      P-CCPCH and an SF 512 code through slot 14    Three P-CCPCH symbols in block 4 of slot 14, the
                    into slot 0 (76 blocks)                       last one lone, the pilot pattern restarting at
                                                                  the frame, one drop (at block 1)
``sttd_discard``    Ready held low so that block 2, between the   No stale half combined, six drops in the block
                    halves of block 1's pairs, is discarded       after the discard and nine in all
``sttd_stop``       RUN cleared while block 1 is captured, set    Block 1's four stored halves dropped and counted
                    again before a new frame strobe               at the start, pairs decoded after it
``sttd_commit``     An SF 512 entry changed before block 3, a     No drop at the pair boundary, two before block 4
                    pair boundary, and another before block 4     (the old code's half and the new code's first
                                                                  pair), and the first P-CCPCH pair at block 1
``sttd_worst``      The worst list above, ready always high       block_cycles at most 6,000, dropped_symbols 0,
                                                                  one pair drop (the first P-CCPCH pair)
``sttd_reset``      The setup written only after the bench's own  After ``rst_n`` alone between a pair's halves:
                    traffic, in which the bench resets, and a     no symbol of the cut pair, every register at its
                    new frame strobe                              reset value and the model's symbols after the
                                                                  restart. After ``presetn`` alone between the
                                                                  halves: the pair completes. The first access
                                                                  after each reset as the Interface's Resets
                                                                  section gives
==================  ============================================  ================================================

The bench also runs the base cases with ``CTRL.STTD`` clear, which must give
the base results.
