RTL freeze and outline
======================

The base RTL was frozen at commit ``0e18245``. The bench's eleven runs, the
coverage bars and the mutant bars passed on it, and the whole sign-off run
``signoff-5`` passed on the layout built from it. A later RTL change needs a
reason from a report, a review or a failing test. One change has come since,
from the review of the changes (finding C1 of the design review): the
sequencer now stops capture at the next boundary after RUN falls (commit
``a972b47``). The figures below are of the netlist after that change and the
run ``signoff-6``.

The outline is sized from the frozen netlist at 51% over the L, counting
cells and SRAMs without fill:

====================================  ================================
Figure                                Value
====================================  ================================
Synthesized cell area                 486,940 um2 (34,050 cells)
SRAM area                             1,088,181 um2 (nine SRAMs)
Die bounding box                      2,386.08 x 1,500.66 um
Die area                              3,580,695 um2
Core bounding box                     2,366.88 x 1,477.98 um
Notch                                 708.00 x 601.02 um of the die, 0.295 of the width
L core area                           about 3,088,000 um2
West leg                              1,668.5 um after one narrowing step
Routed utilization over the L         54.8% (run ``signoff-6``)
====================================  ================================

The routed figure is higher than the frozen one because scan flops, the clock
tree, and the repair and hold buffers add 24% to the cell area.
