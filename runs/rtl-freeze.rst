RTL freeze and outline
======================

The base RTL is frozen at commit ``0e18245``. The bench's eleven runs, the
coverage bars and the mutant bars passed on it, and the whole sign-off run
``signoff-5`` passed on the layout built from it. A later RTL change needs a
reason from a report, a review or a failing test.

The outline is sized from the frozen netlist at 51% over the L, counting
cells and SRAMs without fill:

====================================  ================================
Figure                                Value
====================================  ================================
Synthesized cell area                 487,513 um2 (34,114 cells)
SRAM area                             1,088,181 um2 (nine SRAMs)
Die bounding box                      2,389.44 x 1,504.44 um
Die area                              3,594,770 um2
Core bounding box                     2,370.24 x 1,481.76 um
Notch                                 720.48 x 604.80 um of the die
L core area                           about 3,090,000 um2
West leg                              1,659.4 um, 0.4 um to spare
Routed utilization over the L         54.9% (run ``signoff-5``)
====================================  ================================

The routed figure is higher than the frozen one because scan flops, the clock
tree, and the repair and hold buffers add 24% to the cell area.
