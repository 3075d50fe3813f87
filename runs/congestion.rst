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

4 Pin order and cell padding
============================

The trials of section 2 left the routing demand almost where it was, so
the next trials looked at the data flow. With the north pins in the order
``ld0`` to ``ld2``, the store ports, then ``fwd0`` to ``fwd2``, every load
entered in the west third of the strip and left in the east third, while
its macro group could be anywhere along the row. In the new order each
load port and its result port stand above the group that serves them, the
store ports above the middle, and the drain group moves next to the gap
that holds the drain pins (``flow/config.tcl``, ``doc/lsq.rst`` section
6.4).

Both placements below come from the flow of commit ``0411ab8`` (pass 3 in
``README.rst``); the second only changes the pin and group order. Each
placed database was routed globally with five overflow iterations on the
adjustments of ``flow/config.tcl``, before the clock tree. The table below
compares them.

=============================================  ========  ===========  ============  ===============
Placement                                      Overflow  Wire, um     HPWL, um      Setup WNS, ps
=============================================  ========  ===========  ============  ===============
loads west, results east (pass 3)              594       1,613,288    1,164,991     -139.4
each load and result above its group           338       1,592,990    1,141,264     -93.8
=============================================  ========  ===========  ============  ===============

The overflow falls by 43%, mostly on M6 (418 to 216), and the placement
slack improves by 46 ps, but the total demand moves by only 1.3%. The
floorplan check passes on the new placement. The order is taken into the
flow for the next pass.

Padding of one site on each side of every cell was tried on the clock tree
database of pass 2, to give the pin access on M2 more room. Legalization
moved cells by 5.1 um at most and added 1% to the wire length, but the
global route left 1,097 overflows against 865 without padding, and the
first pass of the detailed router stood at 26,500 violations halfway,
against 26,021 without padding at the same point. The run was stopped
there, and padding was not taken.

5 Synthesis buffers
===================

Synthesis maps with a delay script that builds buffer trees for large
fanouts (9,983 buffers), before any cell has a place. Placement then has
to put each tree's buffers somewhere between loads that end up far apart.
In this trial ``remove_buffers`` took them out at the start of the
floorplan stage, on the flow of section 4 with the new pin order. The core
is sized on the netlist without them, so it came out 6% smaller, and
repair after global placement buffered the large fanouts by location. The
table below compares the two placements, routed globally as in section 4.

=============================  ========  ===========  ======  ===========  ===============
Placement                      Overflow  Wire, um     Usage   Instances    Setup WNS, ps
=============================  ========  ===========  ======  ===========  ===============
synthesis buffers kept         338       1,592,990    54.3%   93,567       -93.8
synthesis buffers removed      191       1,325,115    46.9%   87,912       -166.2
=============================  ========  ===========  ======  ===========  ===============

Global routing needs 17% less wire, and the demand falls on every layer
(M4 from 66.6% to 60.3%, M6 from 61.8% to 50.7% of their resources). The
placement misses setup by 72 ps more, with a total of -10.6 ns against
-3.7 ns, which is left to the repair after the clock tree. The removal is
taken into the flow. The picture below shows this placement as pass 4
built it (``route.rst`` section 8).

.. image:: place.png
   :width: 100%
