Clock tree
==========

These runs built the clock tree on the placed block of ``place-1`` (FINGERS 4)
and carried it through routing. Figures are at the slow corner.

Stock tree
----------

The run ``cts-stock`` gave the tree builder the whole of ``clk`` with eight
sinks a cluster. It placed its own trunk, clocked the SRAMs about 1 ns ahead
of the registers (0.92 against 1.91 ns) and left 856 ps of skew, which it
spends on timing when no limit bounds it. Given the drawn trunk as well, it
buffered the trunk again, put delay between trunk nodes and balanced the
SRAM clocks with the registers at 2.5 ns, which left 384 data-in pins short
of hold by up to 1.0 ns::

    u_work0_ram.u_macro/A_DIN[60]  3.51  2.51  -1.00 (VIOLATED)

So the tree builder now builds only the leaves below the head buffers and the
clock gates, and the trunk and the SRAM taps are the flow's own.

Feeds and pads
--------------

With the SRAM clocks on the trunk, the register latency depends on what hangs
below each feed. The clock gates of the FHT, energy, scheduler and combiner
drive 384 to 1,052 registers spread over 1,000 um or more, and their leaves
took 1.0 to 1.2 ns, against 0.2 to 0.5 ns below a head with a few registers.
Fed from the band node, the slowest gate reached 3.2 ns. The gates now take
the node that reaches them soonest, counting a trunk stage as 400 um of wire,
and the bend is fed straight from the mouth. The latest feed came down to
2.4 ns.

Every other feed is padded up to the latest with ``sg13g2_buf_2`` cells. A
target that followed the latest feed from round to round ran away (3.2 to
4.0 ns in four rounds), since a pad too many lifted it each time. The target
is now set once, and the pad delay is learned from each round, about 0.10 ns.

Estimates against extraction
----------------------------

The run ``cts-2`` balanced the feeds to 2.34 to 2.43 ns on estimates made
from the flow's wire values alone. Those read some feeds up to 0.38 ns slower
than the extraction rules do, the band's western head most, so a balance on
them does not hold on the routed wires. With the extraction rules set for the
estimates, the placement estimate, the global route estimate and the
extraction of the routed block agree within 70 ps for every feed:

==================================  ===========  =========  ============  =========
Feed                                Wire values  Placement  Global route  Extracted
==================================  ===========  =========  ============  =========
``clk_registers_band_east``         2.950        2.830      2.826         2.785
``u_combiner.u_clock_gate``         2.878        2.691      2.705         2.641
``u_energy_acc.u_data_gate``        2.909        2.741      2.776         2.694
``clk_registers_band_west``         2.876        2.494      2.480         2.462
``u_fht_engine.g_lane_gate[0]``     2.974        2.815      2.815         2.767
==================================  ===========  =========  ============  =========

The first column is the placement estimate from the wire values alone, the
others use the extraction rules.

A first reading of the routed block showed the registers at 1.6 to 2.5 ns.
That session had extracted the wires without ``-for_timing``, so timing kept
no wire load at all, and the reading is void. The clock report now extracts
for timing.

Result
------

The run ``route-2`` (FINGERS 3) balanced the feeds to 2.41 to 2.49 ns on the
placement estimate. On the routed and extracted block:

==============================  ==============  ==============
Figure (ns)                     Slow            Fast
==============================  ==============  ==============
Register insertion delay, late  2.37 to 2.56    1.03 to 1.13
Register skew, late             0.19            0.10
Late less early, with derates   0.45            0.22
SRAM clock insertion delay      0.40 to 1.07    0.17 to 0.50
Least SRAM advance              1.37            0.57
SRAM pins short of hold         0 of 544        0 of 544
Worst SRAM hold slack           0.48            0.20
==============================  ==============  ==============

At FINGERS 3, 16 data-in bits of each capture bank and 32 of W1 and W3 are
tied, and the report counts them apart from the timed pins.

The advance is sized from the SRAMs' hold at the measured clock slew: 1.008 ns
of hold at 0.114 ns of slew, plus 0.05 ns of uncertainty and 0.05 ns of
margin, less the shortest launch of 0.308 ns, gives 0.800 ns, which is also
the least allowed. Every SRAM is ahead by more, because the registers wait
for the latest gated tree. No delay cell stands in the rows along an SRAM's
pin edge.

Latency by level
----------------

The clock report splits the arrival at the latest register of each feed into
levels: the port and the mouth buffer (root), the trunk buffers, the feed
from a head buffer to a clock gate, the pads that balance the feeds, the
gate and the leaves that the tree builder put below it. The figures below
come from the routed block of ``signoff-7`` (the base closure), extracted
for timing, at the slow corner. The fast corner reads 1.06 to 1.14 ns in
all.

===============================  =====  =====  =====  =====  =====  ======  =====
Feed (registers)                 Root   Trunk  Feed   Pads   Gate   Leaves  Total
===============================  =====  =====  =====  =====  =====  ======  =====
Energy data gate (367)           0.252  0.353  0.426  0.000  0.169  1.327   2.528
Channel estimator gate (351)     0.252  0.205  0.358  0.668  0.146  0.936   2.565
FHT lane gate 0 (384)            0.252  0.205  0.358  0.543  0.161  0.997   2.515
Combiner gate (924)              0.252  0.353  0.421  0.350  0.146  0.959   2.480
Scheduler gate (547)             0.252  0.353  0.426  0.649  0.174  0.696   2.550
Band east head (387)             0.252  0.625  0.000  0.750  0.000  0.914   2.541
Lane east head (4)               0.252  0.167  0.000  1.978  0.000  0.153   2.550
===============================  =====  =====  =====  =====  =====  ======  =====

The energy data gate's feed is the only one without a pad, so it sets the
register latency for the whole block (about 2.5 ns at the slow corner). Every
level stands for a reason:

* Root, 0.25 ns. The port's input slew and the 16x mouth buffer that drives
  the trunk from the south edge.
* Trunk, 0.17 to 0.80 ns. Two to four 16x stages along the lane channel,
  through the bend and east to the combiner, set by the distance across a
  2.4 mm die.
* Feed, 0.36 to 0.43 ns. The head buffer and one level of tree that carry
  the clock to the gates, which sit by their registers.
* Gate, 0.15 to 0.22 ns. The gate cell itself, one per unit, enabled by
  activity.
* Leaves, up to 1.33 ns. A tree of three to five levels under the fan-out
  limit of 8, across units of 350 to 920 registers spread over 1,000 um
  and more. This is the level that sets the latency.
* Pads, 0 to 2.0 ns. Chains of ``sg13g2_buf_2`` that bring every other feed
  up to the latest, which keeps the register skew at 0.13 ns (slow).

The latency has a floor below which it can't be taken with the SRAMs
clocked from the trunk. Their data-in hold of about 1.0 ns at the measured
slew needs the SRAM clock at least 0.8 ns ahead of the registers, and the
latest SRAM clock pin is at 1.07 ns, so the registers must be at 1.87 ns or
later. Splitting the energy data gate into gates near its register groups
would take at most about 0.6 ns off, and with it about 0.06 ns of the
derated difference between regions, against a setup slack of 0.76 ns at the
slow corner. It would move the RTL and the clock tree of a signed-off block
for little gain, so the tree is kept as it is. The integration notes give
the latency that the chip's clock must assume.

Release 1.1: cluster drivers
----------------------------

For release 1.1 the tree builder drives each cluster of up to eight
register clock pins with ``sg13g2_buf_4``, the smallest cell of its leaf
list, in place of the 8x and 16x buffers that it had chosen to even out
loads. The clusters still meet the tree's slew aim of 103.6 ps. Nothing
else in the tree changed: the trunk, the heads, the gates, the pads and the
levels are as above, and the register latency is still set by the latest
gated leaf tree. The run record titled Area recovery for release 1.1 gives
why and what it saved: about 5,000 um2 on ``base`` and 9,200 on ``sttd``
of routed cell area against the tree builder's own choice. The release's
clock power fell by 0.86 and 0.74 mW; this change and the other recovery
changes both count in that, and they were not measured apart.

On the routed base block of ``signoff-9`` (release 1.1), at the slow corner,
from the clock report of ``make check-clocks``:

===============================  =====  =====  =====  =====  =====  ======  =====
Feed (registers)                 Root   Trunk  Feed   Pads   Gate   Leaves  Total
===============================  =====  =====  =====  =====  =====  ======  =====
Energy data gate (367)           0.256  0.354  0.423  0.234  0.170  0.954   2.392
Channel estimator gate (351)     0.256  0.206  0.438  0.000  0.226  1.385   2.511
FHT lane gate 0 (384)            0.256  0.206  0.371  0.212  0.152  1.173   2.370
Combiner gate (924)              0.256  0.354  0.423  0.240  0.180  0.958   2.411
Scheduler gate (547)             0.256  0.354  0.396  0.416  0.178  0.713   2.314
Band east head (345)             0.256  0.630  0.000  0.758  0.000  0.733   2.377
Lane east head (5)               0.256  0.171  0.000  1.778  0.000  0.138   2.343
===============================  =====  =====  =====  =====  =====  ======  =====

The channel estimator's gate is now the feed without a pad and sets the
latency. The registers arrive at 2.30 to 2.51 ns (skew 0.215 ns) at the slow
corner and 1.01 to 1.09 ns at the fast one. On ``sttd`` (``sttd-3``) they
arrive at 2.24 to 2.47 ns (skew 0.226 ns) and 0.97 to 1.10 ns, and its
latest feed is the channel estimator's gate too (2.435 ns). The SRAMs stay
at least 1.29 ns (``base``) and 1.23 ns (``sttd``) ahead of the
registers' mean, against the least advance of 0.8 ns.
