.. ===========================================================================
.. README.rst
.. Table of the lsq layout runs
.. ===========================================================================

===============
lsq layout runs
===============

1 Runs
======

Every run is on ASAP7, with 32 load queue entries unless the table says
48. Runs up to ``route`` start from the placement ``place``, whose RTL came
before the re-pipelining of the RTL timing record, and their floorplan had
the doubled M4 track grid of ``route.rst`` section 5. Pass 1 and pass 2
are full passes of the RTL of commit ``42fd749`` on the corrected
floorplan; pass 2 also has the stitching fix of ``equivalence.rst``, the
clock tree of ``cts.rst`` section 5, a placement density of 0.55 and the
write taps (``congestion.rst``). Pass 3 is the first complete ``make
signoff`` (``route.rst`` section 7), and its timing on the routed
database is sign-off's, with its own extraction. Pass 4 adds the pin
order, the removal of the synthesis buffers and the power grid fix, and
its final database went through sign-off's layout and timing checks only
(``route.rst`` section 8); run again from synthesis to global route
for ``sq_search.rst``, it gave the same figures at each stage. Pass 5
has the store queue search cut in two, the port buffers and the gaps
beside the drain group kept free, and stops at global route
(``route.rst`` section 9); E1 is pass 5 with the gaps left free to place.
Pass 6 is the flow of commit ``5918672`` with the timing repair at global
route (``route.rst`` section 10), and 6b is pass 6 with the flush select
of ``flush_select.rst``, stopped after the clock tree; 6c is pass 6 with
the store queue entry gates of ``sq_entry_gates.rst``. Pass 7 is pass 6
from its clock tree on, with the resistance-aware global route of commit
``6e537dc`` (``route.rst`` section 10). Pass 8 is the flow of commit
``10724b5`` from synthesis, which repeats pass 6 and pass 7, and its
detailed route was stopped after the first iteration. G1 to G3 are changes
of the global route stage on pass 8's clock tree database, and pass 9 is
G3, the stage of commit ``21450fd`` (``route.rst`` section 11). R1 is the
flow of ``10724b5`` with the load queue result select of
``result_select.rst``. P1 (padding of the six-pin cells at legalization)
and S1 (``AO32x1`` left out of synthesis) are trials on pass 9's marker
cluster (``route.rst`` section 12). Pass 10 is S1 routed in detail, and C1
is S1's placement with the macro clock delay of commit ``09d0ff1``
(``route.rst`` section 13); both were stopped by a shutdown of the build
machine. Pass 11 is the full ``make signoff`` of ``route.rst`` section
14, whose routed and ECO databases are timed on sign-off's extraction.
Pass 12a is pass 11's flow with the scan stitch that knows a synchronizer
by its register name, stopped after global route to move the west output
registers to their pins; pass 12 is the full ``make signoff`` with that
move and the ECO in rounds (``route.rst`` section 15). Pass 13 is the
full ``make signoff`` with the wire estimates calibrated to pass 12's
extraction and the clock gate copies sized at their register clock pins
(``route.rst`` section 16); it was stopped after its ECO stage, whose
route had not converged. Pass 13b is pass 13's routed database through
the ECO stage of commit ``57245cc``, with no sign-off run. Pass 14 is
the full ``make signoff`` of commit ``0c35e0d``, release 1.0, which
repeats pass 13 and 13b stage by stage (``route.rst`` section 18). E2 is
the flow of pass 14 with placement estimates that count the cut
resistance (``route.rst`` section 17), on 3 threads, stopped after
global route. Pass 15 is the full ``make signoff`` of commit ``2d419ee``,
whose estimates count the cut resistance at every stage (``route.rst``
sections 19 and 20). T1 is the clock tree stage of commit ``10a241d``
with four trunk levels, on pass 15's placed database and 3 threads,
stopped after its balance step with a target of 366.5 ps against pass
15's 337.1 ps.
T2 is the clock tree stage of commit ``ff88745`` with the balance
ceiling at 330 ps, on pass 15's placed database and 4 threads, judged
on its legalized tree before timing repair and after it (``route.rst``
section 20).
Pass 16 is the full ``make signoff`` of commit ``1e4bef0``, whose clock
tree stage is T2's (``route.rst`` section 21).
Pass 16, eco x2 is its ECO stage run again with ``ECO_ROUNDS=2``, which
ended after its first round (``route.rst`` section 21).
E3 is pass 16's ECO database taken on by a second ECO round of commit
``aad7cbd`` in a resumed session, on 3 threads, with the final stage and
sign-off after it (``route.rst`` section 22).
Pass 17 is the full ``make signoff`` of commit ``aad7cbd``, whose ECO
stage takes a second round (``route.rst`` section 23).
R1 to R5 are the repaired RTL of ``port_repairs.rst`` in five forms,
run to placement on 4 threads (R5 on 8) and R4 and R5 on through the
clock tree on 8, with release 1.2's power grid; G1 is release 1.2's RTL
with the new power grid, on 4 threads to global route (``route.rst``
section 24). Pass 18 is ``make signoff`` of commit ``05feda4``, the
first layout of the repaired RTL and the new grid (``route.rst`` section
25); its route stage was stopped once and run again from its global route
database. P2 and P3 are global placement without ``-skip_io`` on pass
18's grid and netlist, on 4 threads, P2 timing-driven and
routability-driven and P3 timing-driven alone, each through the place
stage and a global route of its placed database (``route.rst`` section
26). Pass 19 is ``make signoff`` on 12 threads of commit ``69dfd1a``
through the ECO stage and of commit ``cedd978`` from the marker stage
on, whose placement is P2's (``route.rst`` section 26). M1 to M4 are
trials of the marker stage on pass 19's ECO database, on 7 threads, that
moved cells off the rail stacks before the reroute, and pass 20 is
``make signoff`` on 12 threads of commit ``9993580`` from the marker
stage on, in pass 19's build folder, whose marker stage takes out the
rail stacks of the shorts that its reroute leaves (``route.rst`` section
27). Pass 20 is release 1.3's layout. Pass 21 is ``make gds final`` on
12 threads of commit ``57d20b3`` from an empty build folder, then ``make
signoff`` of commit ``cd657bc``, whose bench is the only change
(``route.rst`` section 28).
Slack is at the slow corner (SS) for
setup and at the fast corner (FF) for hold, with the parasitics of the
stage: placement estimates up to the clock tree, global route estimates at
global route. Area is the total of the stage's cell report, which holds
the standard cells, the macros and, once placed, the taps, but no fill.
The table below lists the runs.

=================  ==============  =========  =========  =========  ========  =======  ==========
Run                Stage reached   WNS, ps    TNS, ns    Hold, ps   Overflow  DRC      Area, um2
=================  ==============  =========  =========  =========  ========  =======  ==========
synth, 48          synthesis       not run    not run    not run    not run   not run  15,023
place, 48          placement       -622.6     -816.1     not run    not run   not run  not kept
place              placement       -328.4     -28.6      not run    not run   not run  14,395
r1 to r9           placement       see below  see below  not run    not run   not run  see below
r6                 placement       -72.1      -0.6       not run    not run   not run  14,006
r9 (RTL kept)      placement       -45.5      -0.3       not run    not run   not run  14,107
cts, tree 1        clock tree      -410.3     -91.7      -161.4     not run   not run  14,970
cts, tree 2        clock tree      -382.8     -62.4      -166.9     not run   not run  not kept
cts, tree 3        clock tree      -376.5     -71.5      -54.3      not run   not run  15,004
route              global route    -395.4     -133.6     -56.1      0         not run  15,004
route              detailed, 1st   not timed  not timed  not timed  0         306,778  15,004
pass 1, place      placement       -50.3      -0.3       not run    not run   not run  14,220
pass 1, cts        clock tree      +3.2       0          +13.6      not run   not run  15,435
pass 1, grt        global route    stopped    stopped    stopped    not 0     not run  15,435
pass 2, place      placement       -139.4     -3.5       not run    not run   not run  14,292
pass 2, cts        clock tree      -14.0      -0.04      +10.4      not run   not run  15,307
pass 2, grt        global route    -28.8      -0.35      -6.5       865       not run  15,307
pass 2, route 16   detailed, 1st   not timed  not timed  not timed  865       96,222   15,307
pass 2, route 2    GDS, dirty      not timed  not timed  not timed  865       62,508   15,307
pass 3, place      placement       -139.4     -3.5       not run    not run   not run  14,292
pass 3, cts        clock tree      -14.1      -0.04      +10.4      not run   not run  15,316
pass 3, grt        global route    -94.0      -2.6       -27.4      757       not run  15,316
pass 3, route 4    GDS, sign-off   -318.9     -40.7      -32.6      757       25,851   15,316
pass 4, place      placement       -166.2     -10.6      not run    not run   not run  14,741
pass 4, cts        clock tree      -11.0      -0.13      +13.2      not run   not run  15,844
pass 4, grt        global route    -80.1      -2.0       +0.5       143       not run  15,844
pass 4, route 4    GDS, sign-off   -201.0     -38.8      -2.2       143       6,057    15,844
pass 5, place      placement       -228.9     -22.5      not run    not run   not run  14,998
pass 5, cts        clock tree      -75.4      -1.9       +12.5      not run   not run  16,013
pass 5, grt        global route    -122.8     -19.5      -13.4      0         not run  16,013
E1, cts            clock tree      -26.1      -0.21      +10.9      not run   not run  16,027
E1, grt            global route    -193.8     -14.3      -28.6      0         not run  16,027
pass 6, place      placement       -273.0     -15.2      not run    not run   not run  15,104
pass 6, cts        clock tree      -46.3      -1.1       +10.1      not run   not run  16,107
pass 6, grt        global route    -70.0      -1.8       -1.6       0         not run  16,140
6b, place          placement       -236.5     -33.1      not run    not run   not run  15,323
6b, cts            clock tree      -93.1      -16.0      +11.8      not run   not run  16,440
6c, place          placement       -239.3     -10.9      not run    not run   not run  14,982
6c, cts            clock tree      -29.5      -0.88      +7.0       not run   not run  16,018
6c, grt            global route    -203.6     -5.5       -5.7       0         not run  16,110
pass 7, grt        global route    -75.9      -2.4       +3.5       0         not run  16,124
pass 8, place      placement       -273.0     -15.2      not run    not run   not run  15,104
pass 8, cts        clock tree      -46.3      -1.1       +10.1      not run   not run  16,107
pass 8, grt        global route    -75.9      -2.4       +3.5       0         not run  16,124
pass 8, route      detailed, 1st   not timed  not timed  not timed  0         74,125   16,124
G1, grt            global route    stopped    stopped    stopped    67        not run  not kept
G2, grt            global route    -208.8     -17.1      -8.5       0         not run  16,124
pass 9, grt        global route    -0.0       -0.0       +6.2       0         not run  16,124
R1, place          placement       -226.7     -24.2      not run    not run   not run  15,367
R1, cts            clock tree      -20.4      -0.21      +9.3       not run   not run  16,378
R1, grt            global route    stopped    stopped    stopped    158       not run  16,378
pass 9, route      detailed, 10th  not timed  not timed  not timed  0         2,896    16,124
P1, place          placement       -271.4     -15.2      not run    not run   not run  15,104
S1, place          placement       -236.6     -47.3      not run    not run   not run  15,137
S1, cts            clock tree      -86.2      -7.6       +9.5       not run   not run  16,109
S1, grt            global route    -13.4      -0.01      +15.0      0         not run  16,146
pass 10, route     detailed, 53rd  not timed  not timed  not timed  0         1        16,146
C1, cts            clock tree      -86.2      -7.6       +9.5       not run   not run  16,109
C1, grt            global route    +0.3       0          +15.0      0         not run  16,151
C1, route          detailed, 1st   not timed  not timed  not timed  0         stopped  16,151
pass 11, place     placement       -236.6     -47.3      not run    not run   not run  15,137
pass 11, cts       clock tree      -86.2      -7.6       +9.5       not run   not run  16,110
pass 11, grt       global route    +0.3       0          +15.0      0         not run  16,151
pass 11, route     detailed, 15th  -149.0     -33.8      +9.8       0         34       16,151
pass 11, eco       ECO route       -135.3     -14.1      +12.8      0         28       16,275
pass 11, final     GDS, sign-off   -135.3     -13.7      +12.8      0         28       16,275
pass 12a, place    placement       -236.6     -47.3      not run    not run   not run  15,137
pass 12a, cts      clock tree      -86.2      -7.6       +9.5       not run   not run  16,110
pass 12a, grt      global route    -1.1       -0.0011    +14.2      0         not run  16,149
pass 12, place     placement       -232.2     -44.9      not run    not run   not run  15,140
pass 12, cts       clock tree      -10.1      -0.077     +10.7      not run   not run  16,097
pass 12, grt       global route    -11.2      -0.011     +15.0      0         not run  16,128
pass 12, route     detailed, 15th  -160.4     -35.8      +9.5       0         33       16,128
pass 12, eco       ECO route       -68.9      -4.39      +10.0      0         3        16,242
pass 12, final     GDS, sign-off   -68.9      -4.35      +10.0      0         3        16,242
pass 13, place     placement       -179.6     -44.2      not run    not run   not run  15,381
pass 13, cts       clock tree      -7.0       -0.037     +11.7      not run   not run  16,334
pass 13, grt       global route    -1.7       -0.0043    +15.0      0         not run  16,364
pass 13, route     detailed, 15th  -87.0      -8.91      -6.8       0         68       16,364
pass 13, eco       ECO route       -90.7      -5.48      +5.4       0         3,533    16,487
pass 13b, eco      ECO route       -75.4      -6.91      +8.0       0         28       16,487
pass 14, place     placement       -179.6     -44.2      not run    not run   not run  15,381
pass 14, cts       clock tree      -7.0       -0.037     +11.7      not run   not run  16,334
pass 14, grt       global route    -1.7       -0.0043    +15.0      0         not run  16,364
pass 14, route     detailed, 15th  -87.0      -8.91      -6.8       0         68       16,364
pass 14, eco       ECO route       -75.4      -6.91      +8.0       0         28       16,487
pass 14, final     GDS, sign-off   -73.2      -6.91      +7.0       0         28       16,487
E2, place          placement       -255.6     -105.6     not run    not run   not run  see E2 grt
E2, cts            clock tree      -134.3     -36.6      -10.6      not run   not run  see E2 grt
E2, grt            global route    -2.1       -0.0039    +13.2      0         not run  17,030
pass 15, place     placement       -255.6     -105.6     not run    not run   not run  15,529
pass 15, cts       clock tree      -82.2      -12.9      -0.0       not run   not run  16,706
pass 15, grt       global route    -13.7      -0.195     +13.3      0         not run  16,776
pass 15, route     detailed, 14th  -5.7       -0.0057    +3.9       0         89       16,776
pass 15, eco       ECO route       +0.7       0.0        +12.1      0         2        16,834
pass 15, final     GDS, sign-off   +0.7       0.0        +12.1      0         2        16,834
T1, cts            tree balance    not run    not run    not run    not run   not run  not run
T2, cts            clock tree      -83.0      -7.7       -1.6       not run   not run  16,538
pass 16, place     placement       -255.6     -105.6     not run    not run   not run  15,529
pass 16, cts       clock tree      -83.0      -7.7       -1.6       not run   not run  16,538
pass 16, grt       global route    -2.5       -0.009     +11.4      0         not run  16,591
pass 16, route     detailed, 14th  -16.8      -0.077     -0.3       0         60       16,591
pass 16, eco       ECO route       +1.4       0.0        +11.8      0         0        16,654
pass 16, final     GDS, sign-off   +1.4       0.0        +11.8      0         0        16,654
pass 16, eco x2    ECO route       +1.4       0.0        +11.8      0         0        16,654
E3, eco            ECO round 2     +1.4       0.0        +15.0      0         0        16,657
E3, final          GDS, sign-off   +1.4       0.0        +14.4      0         0        16,657
pass 17, place     placement       -255.6     -105.6     not run    not run   not run  15,529
pass 17, cts       clock tree      -83.0      -7.7       -1.6       not run   not run  16,538
pass 17, grt       global route    -2.5       -0.009     +11.4      0         not run  16,591
pass 17, route     detailed, 14th  -16.8      -0.077     -0.3       0         60       16,591
pass 17, eco       ECO round 2     +1.4       0.0        +15.0      0         0        16,657
pass 17, final     GDS, sign-off   +1.4       0.0        +14.4      0         0        16,657
R1, place          placement       -688.3     -186.0     not run    not run   not run  not kept
R2, place          placement       -906.9     -772.1     not run    not run   not run  not kept
R3, place          placement       -627.4     -189.5     not run    not run   not run  not kept
R4, place          placement       -641.4     -295.1     not run    not run   not run  15,623
R4, cts            clock tree      -278.0     -149.5     +10.7      not run   not run  16,700
R5, place          placement       -557.5     -219.1     not run    not run   not run  15,661
R5, cts            clock tree      -268.0     -143.8     +10.8      not run   not run  16,732
G1, grt            global route    -10.4      not kept   +8.0       0         not run  not kept
pass 18, place     placement       -553.7     -197.0     not run    not run   not run  15,822
pass 18, cts       clock tree      -131.6     -34.7      +10.5      not run   not run  16,821
pass 18, grt       global route    -48.0      -3.8       +4.0       0         not run  16,910
pass 18, route     detailed, 14th  -96.2      -11.1      +3.2       0         1,313    16,910
pass 18, eco       ECO, stopped    not timed  not timed  not timed  0         2,608    not kept
P2, place          placement       -39.0      -0.3       not run    not run   not run  14,457
P3, place          placement       -78.7      -0.6       not run    not run   not run  14,445
pass 19, place     placement       -39.0      -0.3       not run    not run   not run  14,457
pass 19, cts       clock tree      -9.7       -0.018     +2.8       not run   not run  15,549
pass 19, grt       global route    -11.8      -0.043     +8.0       0         not run  15,587
pass 19, route     detailed, 14th  +38.2      0.0        +3.7       0         42       15,587
pass 19, eco       ECO round 1     +38.2      0.0        +12.9      0         4        15,610
pass 19, eco_drc   marker reroute  not timed  not timed  not timed  0         3        15,610
pass 19, final     GDS, sign-off   +38.2      0.0        +12.9      0         3        15,610
M1, eco_drc        4th iteration   not timed  not timed  not timed  0         685      15,610
M2, eco_drc        16th iteration  not timed  not timed  not timed  0         22       15,610
M3, eco_drc        3rd iteration   not timed  not timed  not timed  0         292      15,610
M4, eco_drc        0th iteration   not timed  not timed  not timed  0         1,938    15,610
pass 20, eco_drc   rail stacks     not timed  not timed  not timed  0         0        15,610
pass 20, final     GDS, sign-off   +38.2      0.0        +12.9      0         0        15,610
pass 21, route     detailed, 14th  +38.2      0.0        +3.7       0         42       15,587
pass 21, eco       ECO round 1     +38.2      0.0        +12.9      0         4        15,610
pass 21, final     GDS, sign-off   +38.2      0.0        +12.9      0         0        15,610
=================  ==============  =========  =========  =========  ========  =======  ==========

2 Records
=========

The records below give the cause and the fix behind each decision.

========================  ================================================
Record                    Content
========================  ================================================
``notes_flow.rst``        constraints, synthesis, floorplan, power grid
``trial_synthesis.rst``   cell count at 48 entries, choice of 32
``rtl_timing.rst``        re-pipelining of the RTL, runs r1 to r9
``cts.rst``               trunk, gate taps, split clock gates, macro clocks
``route.rst``             global and detailed routing, dead drivers, GDS,
                          the doubled M4 track grid, the full passes 11
                          to 16, the west output registers, the ECO in
                          rounds, the cut resistance of the estimates,
                          the rounds after a second router session and
                          pass 17, the first to pass sign-off, the
                          repaired RTL and new grid before layout, pass
                          18, pass 19 with the timing-driven global
                          placement and the marker stage, pass 20,
                          whose marker stage takes out three rail
                          stacks, and pass 21, its rebuild
``equivalence.rst``       dead tie buffers on the scan outputs
``congestion.rst``        global route overflow, placement density, pin
                          order, padding and synthesis buffer trials, the
                          gaps beside the drain group
``power_grid.rst``        VDD to VSS short and via rules of the grid,
                          the strap at the north edge
``sq_search.rst``         store queue search cut in two
``flush_select.rst``      flush select with the search outcome last,
                          not kept
``sq_entry_gates.rst``    store queue entry gates opened by the offer,
                          not kept
``result_select.rst``     load queue result select from a register, not
                          kept
``port_repairs.rst``      APB reset and kept entries of release 1.2,
                          the bench cases that fail on it
========================  ================================================
