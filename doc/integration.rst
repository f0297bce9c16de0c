Integration notes
=================

These notes are for you if you place ``ovsf_rake`` in a chip. The block is a
flat hard macro with one core clock, one APB clock and one supply pair. Its
ports and registers are specified in the document titled Interface.

Hand-off views
--------------

Each revision (``base`` and ``sttd``) is handed off as a set of views built by
``make`` from this repository. Nothing in the list is committed, so every
view rebuilds from a clean checkout.

=====================  =================================  ================================
View                   File under ``build/flow/REVISION``  Made by
=====================  =================================  ================================
GDS                    ``final/ovsf_rake.gds``            ``make final``
Netlist                ``final/ovsf_rake.v``              ``make final``
LEF abstract           ``place.lef``                      ``make place``
Constraints            ``constraints/*.sdc`` (source)     committed
=====================  =================================  ================================

The Liberty timing model and SPEF views are not built yet. The base revision
is not signed off: ``signoff/pending`` lists what is open.

Outline and pins
----------------

The outline is an L. The LEF gives the bounding box with the north-east notch
covered by obstructions on every layer, so you can place the path searcher
there. The searcher link pins (``srch_delay_valid``, ``srch_finger``,
``srch_delay``) sit on the notch's west-facing edge and ``srch_slot`` on its
south-facing edge, so that the searcher reaches them without crossing the
block. The sample inputs ``fe_*`` are on the west edge. Every other pin,
the clocks and resets included, is on the south edge.

Signals use Metal1 to Metal5. The supply pins ``VDD`` and ``VSS`` are
TopMetal1 straps running north to south. TopMetal2 is left to the chip and
holds no shape of the block, so you can route your grid over it. If you run
TopMetal2 lines wider than 5 um side by side for more than 50 um, keep them
5 um apart (the kit's rule TM2.bR).

The specification's 3% static IR drop is for the block alone. Your chip-level
grid adds its own drop on top, so share the budget between the levels.

Clocks and resets
-----------------

=========  ==============  ====================================================
Port       Frequency       Notes
=========  ==============  ====================================================
``clk``    122.88 MHz      32 times the chip rate, from a pad, enters at the
                           south edge
``pclk``   40 MHz          asynchronous to ``clk``
=========  ==============  ====================================================

In scan shift both clocks run at 25 MHz. ``test_mode`` bypasses the reset
synchronizers, so you can control every reset pin from ``rst_n`` and
``presetn`` in test. Hold ``test_mode`` and ``scan_en`` low in mission mode.

Both resets may be asserted asynchronously and in any order. Each must stay
low for at least 8 ``pclk`` cycles. The block releases them synchronously
inside.

Port timing
-----------

The block is closed with these external delays, counted from the mean clock
arrival at its port registers. Keep your side within them.

==============================  =====  =====================
Interface                       Clock  Input and output delay
==============================  =====  =====================
Samples ``fe_*``                clk    3.3 ns
Searcher link ``srch_*``        clk    2.9 ns
Symbol output ``sym_*``         clk    4.4 ns
APB ``apb_*``                   pclk   12.5 ns
Test ports                      both   half the period
==============================  =====  =====================

Inputs are assumed to be driven by ``sg13g2_buf_4`` and outputs to load
20 fF.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk`` and chain 7 on ``pclk``, so no chain mixes clocks. Drive ``scan_en``
high to shift. The chain lengths are reported by the scan shift check.
