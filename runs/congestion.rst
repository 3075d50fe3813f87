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

6 Gaps beside the drain group
=============================

The flow of pass 4 was run again from synthesis to global route (same
commit, same figures). Its 143 overflows lie in one place, 135 of them
between x = 210 and 220 um and all below y = 20 um, horizontal, at the
east edge of the drain group's last macro (214.4 to 220.5 um)::

    violation type: Horizontal congestion
        srcs: ... u_sdata.g_read\[0\].g_write\[0\].g_half\[0\].u_sram.write_data_i\[35\]
              u_sdata.g_read\[3\].g_write\[0\].g_half\[1\].u_sram.read_data_o\[33\] ...
        comment: capacity:8 usage:10 overflow:2
        bbox = (219.4500, 11.9700) - (220.0200, 12.5400) on Layer -

The nets there are the write data of the far groups and the drain
group's read data. Global placement had put the write registers (172
data bits of the two write ports), the write enables, the live-value
table and the drain's read select in the gaps on either side of the drain
group, inside the macro row band: the registers of the write ports at
x = 145 to 160, 225 to 260 and 300 to 311 um, all at y = 0.9 to 11 um.
The macro pins that these registers feed lie in the same band, which
draws them there. The write broadcast therefore starts in the row and
runs along it past the drain group, where the macros block M2 to M4 and
only M6 crosses. The row band of the gaps held 1,715 um2 of cells in all.

To compare fixes quickly, each globally placed netlist of the new RTL
(``sq_search.rst``), before repair and legalization, was routed globally
with two overflow iterations on the flow's layer adjustments. The table
below gives the overflow of each.

=============================================  ========  =============================
Global placement                               Overflow  Where, x in um
=============================================  ========  =============================
as in pass 4, write taps after placement       309       180 to 240 (232), 40, 100 to 140
write taps firm ahead of global placement      882       180 to 240 (822), 100 to 140
row band of both gaps beside the drain group   28        180 to 200 (21), 100, 160, 260
blocked during placement
=============================================  ========  =============================

With the taps in place during global placement, the write registers
moved up to the top of the row band (y = 17 to 20 um), next to the taps
of the drain group, and the overflow there tripled, so that was not
taken. Placement blockages over the row band of the two gaps beside the
drain group, from the core edge to the top of the macro halos, keep those
cells above the row and cut the overflow of the short route by 91%. The
blocked area is 2 x 41.3 x 17.9 um, 6% of the core, and the placement
density stays at 0.55. The gpl stage now blocks these gaps while global
placement runs (``route.rst`` section 9 gives why not for longer), and
the global route stage fails if any overflow is left after its
iterations.
