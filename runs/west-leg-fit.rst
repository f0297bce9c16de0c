West-leg fit of the capture strips
==================================

The two capture strips need 1,659 um side by side with 30 um gaps in the
west leg. The floorplan stage sizes the L from the synthesized cell area and
the macros at the target utilization, narrows the notch from 0.30 toward 0.28
of the width when the leg is short, and fails below that. Both runs below
used the FINGERS 3 netlist (487,513 um2 of cells, 1,088,181 um2 of macros).

==========================  ===========  ============  ===========  ========
Run                         Utilization  Notch width   West leg     Result
==========================  ===========  ============  ===========  ========
``r11-100``, full area      51.0%        0.300         1,659.4 um   fits
``r11-85``, 85% of cells    53.5%        0.280         1,658.4 um   fails
==========================  ===========  ============  ===========  ========

The 85% case is made by raising the target utilization to 53.5%, which gives
the same L as 85% of the cell area at 51%. Its log ends with::

    flow: notch 0.285 of the width leaves a west leg of 1649.3 um
    flow: notch 0.280 of the width leaves a west leg of 1658.4 um
    flow: FAIL the west leg is narrower than 1659 um even with the notch at 0.28 of the width

At the full area the leg has 0.4 um to spare, so a smaller netlist at RTL
freeze will narrow the notch. The first review's estimate was a 35 um margin
with four fingers. With three fingers the cell area is 9% smaller, which uses
up nearly all of it.
