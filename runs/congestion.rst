.. ===========================================================================
.. congestion.rst
.. Global route overflow of the placed block
.. ===========================================================================

=================================
Global route overflow and density
=================================

1 Finding
=========

With the M4 tracks corrected (``route.rst``, section 5) the global router
sees the real M4 capacity, half of what it saw before, and the first
global route of the new clock tree database needed over 40 extra
iterations without clearing its overflow. Horizontal tracks are the
limit in a 4:1 strip::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              608290        385388           63.36%             4 /  0 / 765
    M4              790019        531034           67.22%             8 /  0 / 1281
    M6              664313        409064           61.58%             9 /  0 / 1872
    M7              646730        122618           18.96%             1 /  2 / 11

To compare placements quickly, each was routed globally with three extra
iterations and overflow allowed, on the adjustments of ``flow/config.tcl``,
and the overflow counted. The congestion report put most of the overflow
in two places: the macro row between x = 120 and 280 um, and the middle of
the strip above it. Over the macros M2 to M4 are blocked, so a net along
the row can cross a group only on M6. The nets there are mostly the write
broadcast (each write port reaches one macro in every group), with the
long-wire buffers of ``repair_design`` placed along the row, and the read
data of the groups.

2 Trials
========

Each trial starts from the same floorplan. The table below gives the
overflow of the short global route and the slack after placement.

=========================================  ===========  ===============
Placement                                  Overflow     Setup WNS, ps
=========================================  ===========  ===============
density 0.60 (first full pass)             2,704        -50.3
density 0.60, routability driven           2,738        -50.3
density 0.55                               1,409        -141.3
density 0.60, row band at 40% in GPL       2,454        -99.7
density 0.60, drain group beside the gap   3,131        -55.4
density 0.60, write taps                   2,583        -48.6
=========================================  ===========  ===============

Routability-driven placement found no congestion by its own estimate and
placed the cells as before. A target density of 0.55 spread the cells
into the ends of the strip, which were empty at 0.60, and halved the
overflow, most of the remainder now in the macro row. A partial blockage
over the row during global placement and moving the drain group next to
the south pins did little or made it worse. Buffers above each group for
the write broadcast (``flow/write_taps.tcl``) took off a little.

3 Decision
==========

The flow now places at a density of 0.55 with the write taps. The slack
lost at placement is left to the repair after the clock tree, which took
the first full pass from -50 ps to +3 ps. The row itself stays the most
crowded place: a floorplan with more room between the groups, or the
write registers split by group, are the next steps if detailed routing
does not converge there.
