First synthesis and placement
=============================

The first synthesis of the full RTL at FINGERS 4 gave 37,200 cells, 4,840 of
them registers, for 538,343 um2 of standard cells and 1,088,181 um2 of
macros. The planned size is about 31,000 cells, so the same RTL was
synthesized at the other settings that the architecture accepts.

=======  ======  =========  =====================================
FINGERS  Cells   Registers  Synthesis estimate of setup slack (ns)
=======  ======  =========  =====================================
4        37,200  4,840      0.14
3        34,221  4,325      0.11
2        31,124  3,810      0.06
=======  ======  =========  =====================================

At FINGERS 2 the second fingers of each working word are gone, so W1 and W3
hold nothing and synthesis removes them. The block would then carry seven
SRAMs instead of the nine that the requirements name. FINGERS 3 is the
setting nearest 31,000 cells that keeps every SRAM in use, and it is the one
chosen.

The placement run ``place-1`` was made at FINGERS 4 before that choice, on
the L outline sized at 51%, with eight stitched scan chains. It reached a
slow-corner setup WNS of +0.604 ns with ideal clocks, TNS 0, and hold WNS
-0.680 ns at the SRAM data inputs, which the clock tree's SRAM advance is to
cover. The worst setup endpoints were the capture-bank read registers of
lane 2 and the combiner's product registers::

    u_fht_engine.g_lane[2].u_lane.capture1_word[9]  7.545  6.940  0.604 (MET)
    u_combiner.product_qi[1][30]                    7.530  6.829  0.701 (MET)
    u_combiner.product_qi[1][27]                    7.529  6.818  0.712 (MET)

Placement repair after legalization (0.1 ns margin, unbuffered wires
limited to 400 um) moved WNS from about -0.3 ns to +0.6 ns. The placed
design holds 42,673 cells at 54.4% of the L.
