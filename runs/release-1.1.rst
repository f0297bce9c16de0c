Release 1.1
===========

Release 1.1 is commit ``c69dad1``.

Release 1.1 recovers the area and power that the layout added beyond the
function and the scan, in release 1.0's outline and pins, with the same RTL,
testbench and constraints. The run record titled Area recovery for release
1.1 gives the causes, the changes and the figures.

The release runs read the layouts built from commit ``c0f552b``, whose RTL,
constraints and flow are the release's, and the figures that ``signoff-9``
and ``sttd-3`` recorded in ``runs/signoff.csv`` (commit ``b28f3a6``). The
only later change to the flow makes the global-route stage count the antenna
diodes in its log; both routed DEFs hash as before it.

Run ``signoff-10``
------------------

The release run of the base revision passed::

    SIGNOFF PASS ovsf_rake-base: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The record check compared 17 figures with ``signoff-9`` and passed. The own
checks passed after it: the floorplan targets (45 of 45, 54.6% of the L),
the clock and SRAM hold report at both corners (30 of 30 each), the empty
TopMetal2, scan shift through every chain and the four-state reset, each
refusing its damaged input.

Run ``sttd-4``
--------------

The release run of the diversity revision passed::

    SIGNOFF PASS ovsf_rake-sttd: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The own checks passed after it, the floorplan check included (45 of 45)::

    check: PASS placed_utilization: 59.8% of the L (756637 um2 of cells, 1088181 um2 of macros), at most 60%

The pin comparison of the two routed blocks then passed, and refused a copy
with ``srch_slot`` moved::

    pins: PASS all 172 pins equal in name, direction, use, layer, shape and location

Figures
-------

=================================  ===============  ===============  ===============  ===============
Figure                             base, 1.0        base, 1.1        sttd, 1.0        sttd, 1.1
=================================  ===============  ===============  ===============  ===============
Runs                               ``signoff-8``    ``signoff-10``   ``sttd-2``       ``sttd-4``
Cell area, routed (um2)            610,085          595,508          778,149          756,637
Utilization over the L, routed     55.0%            54.6%            60.5%            59.8%
Power, workload (mW)               16.92            16.07            17.62            16.77
Setup slack (ns)                   +0.757           +0.606           +0.536           +0.202
Hold slack (ns)                    +0.066           +0.057           +0.046           +0.034
=================================  ===============  ===============  ===============  ===============

Hand-off views
--------------

``make views`` built the views of both revisions from the release layouts
and checked each set: 12 of 12 views present, 170 pins in the abstract and
in each timing model against 170 port bits, and each damaged abstract
refused. Each corner's timing model is written in a session of its own.

From a clean checkout
---------------------

``make signoff SIGNOFF_FLAGS="--release -j 7"`` then ran in a fresh clone of
``c69dad1`` with an empty ``build/``. It built both revisions from the RTL to
the stream, with routed DEFs that hash as those of ``signoff-10`` and
``sttd-4``, and passed (runs ``signoff-11`` and ``sttd-5``)::

    SIGNOFF PASS ovsf_rake-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ovsf_rake-sttd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pins: PASS all 172 pins equal in name, direction, use, layer, shape and location

The own checks after each passed as above (floorplan 45 of 45, clocks 30 of
30 at each corner, TopMetal2, scan shift, reset), and ``make views area`` in
the same clone built and checked both sets of views and the area tables,
each refusing its damaged input. The test command, ``.ci/run``, passed in
another fresh clone of ``c69dad1`` with an empty home folder, in 9 minutes.

Not run
-------

The release runs leave the sign-off's density check out, as its deck does,
and feed the supplies ideally at the TopMetal1 pins for the IR check. No
fault is configured for the release bars of this project.
