Integration notes
=================

These notes are for you if you place ``ovsf_rake`` in a chip. The block is a
flat hard macro with one core clock, one APB clock and one supply pair. Its
ports and registers are specified in the document titled Interface.

Hand-off views
--------------

Each revision (``base``, ``sttd``, ``base4`` and ``sttd4``) is handed off as a set of
views that ``make views-revision REVISION=NAME`` builds from the routed
block of that revision into ``build/flow/NAME/views``. Nothing in
the list is committed, so every view rebuilds from a clean checkout. The target ends by checking the views against
each other.

==========================  ========================  ============================================
File                        View                      Content
==========================  ========================  ============================================
``ovsf_rake.gds``           GDS                       Stream of the routed block, as in ``final/``
``ovsf_rake.v``             Netlist                   Routed netlist, as in ``final/``
``ovsf_rake.def``           DEF                       Routed block, as in ``final/``
``ovsf_rake.lef``           LEF abstract              Outline, pins and obstructions
``ovsf_rake_func.sdc``      Constraints               Functional mode, flattened into one file
``ovsf_rake_shift.sdc``     Constraints               Scan shift mode, flattened into one file
``ovsf_rake_CORNER.lib``    Liberty timing model      Functional mode at one corner
``ovsf_rake_CORNER.spef``   Parasitics                Extracted wires of the routed block
==========================  ========================  ============================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. At
the fast corner the SRAMs inside are timed by their views at -55 C, since the
kit has none at -40 C. The kit gives one set of extraction rules, so the three
SPEF files hold the same wires.

Each timing model is written with its corner alone loaded, from the
functional constraints without the driving cells of the inputs. Its arcs
start at the pins, so count the delay of your own drivers on top. On the base
block of release 1.1, against flat timing of the routed block, the models'
input arcs gave 0.04 to 0.13 ns less slack on both setup and hold, and their
output arcs agreed. That comparison was not repeated on the blocks of release
1.5.

The flattened constraints name the block's ports and leaf pins. Their port
delays count from the register nearest the mean clock arrival, as the block
was closed, so read them with the routed netlist.

Differences between the revisions
---------------------------------

All four revisions have the same outline, the same pins on the same
layers at the same places, and the same supply straps, so any of them can
drop into the same place in your chip. ``make signoff`` compares their pins
and fails on any difference.

.. list-table::
   :header-rows: 1

   * - Item
     - ``base``
     - ``sttd``
     - ``base4``
     - ``sttd4``
   * - Ports
     - as in the Interface
     - the same
     - the same
     - the same
   * - ``ID``
     - 0x4F56_5203
     - 0x4F56_5213 (revision field [7:4] is 1)
     - 0x4F56_5204 (fingers field [3:0] is 4)
     - 0x4F56_5214
   * - Registers
     - as in the Interface
     - adds ``CTRL.STTD``, ``CTRL.PCCPCH_STTD``, ``STATUS.PAIR_DROP``, the
       ``PAIR``, ``PHASE`` and ``OFFSET`` fields of the lists, and
       ``PAIR_DROP_COUNT`` (0x0C8)
     - as ``base``, and ``DELAY3`` and ``srch_finger`` 3 move the fourth
       finger
     - as ``sttd``, with the fourth finger as in ``base4``
   * - Access to 0x0C8
     - ends with ``apb_slverr``
     - served
     - ends with ``apb_slverr``
     - served
   * - Clock latency, slow
     - 2.35 to 2.55 ns
     - 2.39 to 2.63 ns
     - 2.64 to 2.76 ns
     - 2.68 to 2.85 ns
   * - Power, workload
     - 16.3 mW
     - 17.3 mW
     - 18.0 mW
     - 19.7 mW
   * - Cells, synthesized
     - 34,902
     - 42,304
     - 38,040
     - 50,103

With ``CTRL.STTD`` clear, ``sttd`` gives the base revision's symbols,
energies and picks, only sooner, since its combiner takes a symbol a cycle.
Software written for ``base`` runs on ``sttd`` unchanged, as long as it
writes 0 to the fields that ``sttd`` adds. On ``base4`` it runs unchanged
too, but the node energies sum four fingers, so set ``THRESHOLD`` for the
larger sums (the specification's Four-finger derivative section). The same
holds for software of ``sttd`` on ``sttd4``.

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

The block's clock trees are built and balanced inside it. Budget the
latencies below from each clock port to the registers, measured by the
clock check on the routed blocks of release 1.5 (runs ``signoff-17``,
``sttd-11``, ``base4-6`` and ``sttd4-4``), extracted for timing.
Budget the larger figure if the chip may take more than one revision. The SRAMs are
clocked from the trunk ahead of the registers, at 0.39 to 1.12 ns (slow) and
0.17 to 0.52 ns (fast), which the block's own hold budget needs.

=====================  =========================  =========================
Port and revision      Slow, late (ns)            Fast, late (ns)
=====================  =========================  =========================
``clk``, ``base``      2.35 to 2.55, mean 2.42    1.03 to 1.16, mean 1.06
``clk``, ``sttd``      2.39 to 2.63, mean 2.50    1.04 to 1.17, mean 1.09
``pclk``, ``base``     0.74 to 0.75               0.32
``pclk``, ``sttd``     0.37 to 0.38               0.16
``clk``, ``base4``     2.64 to 2.76, mean 2.69    1.14 to 1.25, mean 1.20
``pclk``, ``base4``    0.73                       0.31
``clk``, ``sttd4``     2.68 to 2.85, mean 2.77    1.14 to 1.25, mean 1.19
``pclk``, ``sttd4``    0.47                       0.20
=====================  =========================  =========================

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
