.. ===========================================================================
.. power_grid.rst
.. Power grid shorts and via rules
.. ===========================================================================

===============================
Power grid shorts and via rules
===============================

1 Finding
=========

Sign-off's deck and layout checks were run on the final database of
pass 2 (``--only drc,lvs``). Besides the routing violations, six rules
failed in the power grid alone, and the layout trace found VDD shorted to
VSS::

    FAIL  lvs          6 of 7 items passed, 300 s
        fail shorts: 1632 shorts: ..., VDD to VSS to _000006_ to _000008_ (the database has no metal on M8 at 169.395 0.810 um), ...
    fail rule/V6.S.1-2-3: 2763 of 'Min. spacing between V6 : 45nm' at (158.69, 35.64) ...
    fail rule/V8.S.1-2: 1060 of 'Min. spacing between V8 : 57.nm' at (158.71, 35.61) ...
    fail rule/V8.W.1: 1440 of 'Exact width of a V8 instance' at (158.58, 35.11) ...
    fail rule/M8.L.1: 198 of 'Minimum feature length of M8 : 40nm' at (277.39, 47.26) ...
    fail rule/M6.W.2: 11 of 'Max. vertical width of M6 : 640nm' at (107.54, 3.24) ...

2 Cause
=======

Every rail reaches the M9 straps of its net by a via stack, and M8 runs
along the rails. A 1.6 um M8 strap covered four to seven rails, so the
stacks of the other net's rails ran straight into it: 489 stacks lay
inside a strap of the other net and 216 across its edge. The stacks used
the LEF's 34 nm V6 spacing where the deck wants 45 nm, their V8 cuts
overlapped the M8 to M9 arrays where a rail lay under a strap, and the
macro stacks had M6 pads as tall as the 1.6 um strap.

3 Fix
=====

The M8 straps are now 0.4 um wide, each centred on a rail of its own net,
one for each net every 2.7 um, which keeps the same share of M8 for each
net. The rail stacks have three cuts a layer at the V6 rule's pitch, their
V8 arrays are respaced to 57 nm after ``pdngen``, and the M8 to M9 arrays
stand in two rows clear of the rail stack's row. ``flow/pdn.tcl`` stops
when a strap is off its rail or too wide; it was seen to stop on the old
strap setting and on an offset between rails.

The grid was checked alone: a layout of the floorplan with the grid and
the macros and no standard cells, streamed as the flow streams its GDS,
was run through sign-off's ``drc`` on two different samples of windows
(the default and ``--seed 2``), and through ``routing``, before and after
the change. The table below gives the result.

================  ======================  =====
Rule or check     Before                  After
================  ======================  =====
V6.S.1-2-3        2,967 markers           0
V8.S.1-2          1,238                   0
V8.W.1            1,536                   0
M8.L.1            226                     0
M6.W.2            65                      0
V7.M7.EN.1        4                       0
routing, shorts   VDD to VSS on M8        0
drc               fail                    pass, 3 of 3 items
================  ======================  =====

Each rail stack now has three cuts a layer in place of four, which takes
its resistance from about 29 to 35 ohm by the platform's via values. The
static drop of the new grid has not been computed yet; it needs the
placed design. Pass 3 was started before the fix and still has the old
grid.

4 Strap at the north edge
=========================

On the final database of pass 4, sign-off's deck found 29 markers in the
grid: V8 spacing and M8 length on a strap that the core's north edge cut
back, and V6 spacing near the drain group at x = 220 um. The M8 pairs
follow the strap offset and pitch up the core, and with a core 79.92 um
tall the last VSS strap started 0.2 um below the core edge, so pdngen
clipped it to 0.21 um and its vias to the M9 straps and the rail stacks
stood closer than the deck allows.

The number of strap pairs now follows the core height, so that the last
strap ends at least a row below the edge, and the strap check of
``flow/pdn.tcl`` also fails on a strap cut back by the core edge. On the
floorplan of the pass 4 flow the old setting fails the check::

    Error: pdn.tcl, 155 1 M8 straps cut back or reaching the rail stacks of
    the other net: {VSS at y 80.26 um cut back to 0.209 um}

and the new one gives 29 pairs, the last VDD strap at 78.91 to 79.31 um
and the last VSS strap at 77.56 to 77.96 um, with no clipped strap. The V6
markers near the drain group were not traced to their cause in this pass;
they wait for sign-off's deck on the next final database.
