.. ===========================================================================
.. route.rst
.. Routing, fill and GDS of lsq
.. ===========================================================================

=========================
Routing, fill and the GDS
=========================

1 Design
========

``flow/route.tcl`` routes the database of the clock tree stage (tree 3 of
the clock tree record, 100,874 instances) on M2 to M7, with the clock on M4
to M7, and leaves M8 and M9 to the power grid. Global routing keeps part of
each layer's tracks in reserve, more on the lower layers, which carry the
pin access of the dense rows. The table below gives the adjustments.

=====  ==========
Layer  Adjustment
=====  ==========
M2     0.30
M3     0.25
M4     0.15
M5     0.15
M6     0.10
M7     0.10
=====  ==========

``flow/final.tcl`` then removes dead drivers, places fill cells and writes
``6_final.odb``, ``6_final.def`` and ``6_final.v``. The GDS is streamed by
KLayout through a run-time copy of the kit's technology file whose LEF
paths count from the DEF's folder, with the kit's layer map (pins on
datatype 251) and the macro's cell left empty, since the kit ships no
layout for it.

2 Global route
==============

Global routing needed seven extra iterations to clear its first overflow
and ended with none, in 3 minutes. The tool's final report is below::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              591286        343422           58.08%             0 /  0 /  0
    M3              979183        554686           56.65%             0 /  0 /  0
    M4             1688477        837419           49.60%             0 /  0 /  0
    M5              824690        271974           32.98%             0 /  0 /  0
    M6              710145        214659           30.23%             0 /  0 /  0
    M7              689961         85291           12.36%             0 /  0 /  0
    Total          5483742       2307451           42.08%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 1449619 um

The slack with global route parasitics, before any timing repair, is given
below.

=============  ===========  ===========  ===========  ===========
Corner         Setup WNS    Setup TNS    Hold WNS     Hold TNS
=============  ===========  ===========  ===========  ===========
Slow (SS)      -395.4 ps    -133.6 ns    -75.0 ps     -16.4 ns
Fast (FF)      226.0 ps     0            -56.1 ps     -21.5 ns
=============  ===========  ===========  ===========  ===========

``check_antennas`` found no violation, as expected on a kit whose
technology LEF has no antenna rules, so no repair was needed.

3 Detailed route
================

The first pass of the detailed router took 57 minutes on 8 threads and
left 306,778 violations, most of them on M4 and M2. Its report is below
(columns M1 to M7 with the cut layers between them)::

    [INFO DRT-0199]   Number of violations = 306778.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0  12436      0  14325      0    345      0     96      0
    EOL                  0   7456      0   4855      0   4006      0   2139      0    186      0     18
    Metal Spacing      819   4623      0   5413      0   8652      0   1628      0   1584      0     33
    Short                0  20172   1160   9431    608  60929   1154   2503    173    740     41     55
    eolKeepOut           0  31002      0  15764      0  67700      0  12271      0    934      0     57
    Total wire length = 1304506 um.

The later passes had not ended when this record was written, so the
routed database, the fill, the GDS and the sign-off run are still to come.
Global routing saw M4 at half its capacity, so its adjustments on M4 and
M2 do not reflect what the detailed router can use next to the dense rows.
Judged at global route, a next run should reserve more of M2 and M4.

4 Dead drivers on the scan outputs
==================================

A shift simulation of the tree-stage netlist gave unknown values on every
scan output. The chains themselves were whole, 702 or 703 flops and 52 in
the APB chain, but each output had two drivers in the written Verilog::

     BUFx2_ASAP7_75t_L _163193_ (.A(net51),
        .Y(scan_out_o[3]));
     ...
     assign scan_out_o[3] = \scan_out_o[3]2342 ;

Synthesis had put a buffer between each scan output and its tie cell. Scan
stitching moves the port to the end of its chain and removes the tie cell
only when it drives the port directly, so the buffer stayed, driving a net
named after the port. Every buffer and tie that drives nothing is now
removed with its net: 16 buffers and 16 ties. With them gone all 16 chains
shift in simulation. The removal was first made in the final stage and
has since moved to the stitching step (``equivalence.rst``).

5 Second M4 track grid
======================

The 306,778 violations of section 3 had a cause in the floorplan. To put
the macros' M4 pins on a track, ``flow/floorplan.tcl`` laid a second M4
track grid, 12 nm from the platform's, instead of replacing it. The router
then used both grids, 24 nm apart on a layer of 48 nm pitch, which is why
most violations were shorts and end-of-line keep-outs on M4, and why
global routing reported an M4 track pitch of 0.024 um and twice the M4
capacity that the layer has::

    [INFO GRT-0088] Layer M4      Track-Pitch = 0.0240  line-2-Via Pitch: 0.0480
    M4             1688477        837419           49.60%             0 /  0 /  0

The platform's tracks now stand alone, and the macro row is raised by
36 nm, the smallest step that puts the macros' M4 pins on them.
``tests/check_floorplan.tcl`` holds the tracks of every layer a pitch apart
and every macro signal pin on an M4 track; both checks failed on the
database of section 3 and on ``tests/cases/floorplan_m4_second_grid.tcl``,
and pass on the corrected floorplan. With the real M4 capacity the global
route overflowed, which ``congestion.rst`` follows up.

6 Pass 2
========

Pass 2 routes the clock tree database of the frozen RTL (103,470
instances, 56.4% utilization) on the corrected tracks. Global routing ran
five overflow iterations and left 865 overflows, mostly on M6 and M4 along
the macro row (``congestion.rst``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              607623        408758           67.27%             3 /  0 / 71
    M4              791841        545061           68.83%             4 /  0 / 237
    M6              664897        422805           63.59%             5 /  0 / 536
    Total          4414543       2484868           56.29%            13 /  5 / 865

Its estimate of the slack is -28.8 ps for setup at the slow corner and
-6.5 ps for hold at the fast one. The first pass of the detailed router
took 23.5 minutes on 8 threads and left 96,222 violations, against
306,778 with the doubled grid. They now sit mostly on M2, the pin access
layer, as end-of-line keep-outs and shorts::

    [INFO DRT-0199]   Number of violations = 96222.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   9491    601   5533     88   2503    139    852     72   1470     70    163
    eolKeepOut           0  26685      0   6943      0   6892      0   2166      0   1149      0    211

The run had 16 router iterations. Its second pass took as long as the
first and stood at 80,169 violations with 60% of the design done after
about 16 minutes, so the run could not end within the time left for this
pass, and was stopped. The routing was started again with two iterations
(``-droute_end_iter 1``, given by hand; the committed setting stays 16),
to reach a routed database, fill and a GDS with the violations still in
it.

The two iterations took 54 minutes and left 62,508 violations, still
mostly end-of-line keep-outs and shorts on M2 to M4::

    [INFO DRT-0199]   Number of violations = 62508.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   4919    325   5164     78   2700    112    764     24    970     34    119
    eolKeepOut           0  12054      0   5736      0   8089      0   2597      0    941      0    166
    Total wire length = 1466740 um.

Fill placement on this database first stopped on DPL-0050 (no filler for
the SLVT implant), since the fill list held only LVT cells; with the SLVT
fill cells added it placed 402,532 fill cells, and the final database,
DEF and netlist were written. The routed database is far from clean: the
detailed router needs more iterations, and the row band and the pin
access on M2 need the room that ``congestion.rst`` section 3 names.

Sign-off was run on the final database of pass 2 for placement, macros
and grid only. Placement and macros pass. Grid fails: the supply pins of
50 clock buffers (the root, the trunk and the gate taps, which the clock
tree stage fixes in place) are cut off from the rails::

    FAIL  grid         5 of 7 items passed, 105 s
        fail connected/VDD: 50 pins and shapes are cut off: clock_tap_gate_0/VDD, clock_trunk_3_0/VDD, ...

Those buffers must take their row's orientation when they are fixed.

The pictures below show the final database of pass 2 (cells and wires)
and the density of its global route guides by routing cell, from
``flow/picture.py`` and ``flow/congestion.py``.

.. image:: final.png
   :width: 100%

.. image:: congestion.png
   :width: 100%

Timing was then run by sign-off on the same database, with parasitics
that it extracts itself (``--only corners,parasitics,slack,clocks,
electrical``). The wires still hold the router's shorts, so these figures
only show where the work is::

    FAIL  slack        34 of 42 items passed, 622 s
        fail setup/func/SS: -0.25346 ns (at least 0), ld_addr[70]$_DFF_P_/QN to u_sq.youngest_q[51]$_DFF_P_/D; 523 of 24429 endpoints miss, by 37.74 ns in all
        fail output_setup/func/SS: -0.051747 ns (at least 0), core_rst_ni to flush_valid_o; 2 of 576 endpoints miss
        fail hold/func/FF: -0.014064 ns (at least 0), u_lq.addr_q[225]$_DFF_P_/QN to u_lq.addr_q[545]$_DFF_P_/SI; 37 of 24422 endpoints miss
    FAIL  electrical   0 of 13 items passed, 621 s
        fail slew/func/SS: 2037 pins over; worst u_sq.g_entry[30].u_bind_gate.u_gate/SE 0.7208 ns (at most 0.32)
        fail capacitance/func/SS: 7 pins over; worst _076947_/Y 105.9 fF (at most 92.16)
    PASS  corners      11 of 11 items passed, 622 s
    PASS  parasitics   3 of 3 items passed, 622 s

Setup at the slow corner misses by 253 ps on the store queue search (the
load address registers to the youngest-store registers), against -28.8 ps
estimated at global route, so the detours of the congested route cost
most of it. The slew misses are on the test enable pins of the clock gate
copies: cloning the gates multiplied the loads of ``scan_en_i``, which
repair leaves alone because the flow holds that net free of case
analysis only for setup. Both are the next work with the routing.

The slew explanation above was wrong. ``scan_en_i`` is free of case
analysis in the flow and was repaired like any other net; each gate's
branch of it met the limit at placement parasitics (about 0.20 ns) and
reached 0.72 ns once routed across the strip. Section 7 gives the fix.

7 Pass 3
========

Pass 3 is the first complete ``make signoff``: every stage from synthesis
to GDS and the whole sign-off run, from a clean checkout of commit
``0411ab8`` with an empty build folder, on 8 threads. It has the RTL of
pass 2 and three flow changes: the fixed clock buffers take the
orientation of their own row (the row list, which the macros split into
1,109 rows, had been indexed by row number), the gates' SE pins are
regrouped by location behind 92 buffers fed from ``scan_en_i``, and the
detailed router runs four iterations, which bounds the stage to about
two hours.

The stages before detailed routing gave the figures of pass 2 again:
setup -14.1 ps and hold +10.4 ps at the fast corner after the clock tree,
757 global route overflows, mostly on M6 and M4. The detailed router did
not converge in four iterations; the third made things worse and the
fourth, whose settings differ, took off more than half::

    iteration   violations   time
    0           94,575       27 min
    1           61,382       25 min
    2           68,905       26 min
    3           25,851       24 min

The sign-off run took 45 minutes and ended::

    SIGNOFF FAIL lsq (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The function checks (design, bench, coverage, mutants, gate simulation of
the final netlist in all 12 runs, equivalence with the synthesized
netlist and the RTL, structure, crossings, size), the layout checks
placement, macros and grid (which failed in pass 2 on the clock buffers'
orientation), power, corners, parasitics and the constraint checks
passed. The failures are below, each with its line from the report.

Routing and layout are as dirty as the router left them::

    fail shorts: 6649 shorts: _062195_ to u_lq.bound_older_q[22] on M2 at 38.655 39.879 um, ...
    fail lvs shorts: 902 shorts: VDD to VSS to _000036_ to _000037_ ..., apb_prdata_o[0] to u_sq.entry_older[79], ...
    drc: 6,366 markers in 22 rules on 62 of 306 windows, 58,729 more in rules that stock blocks break too

Part of the deck's markers and the VDD to VSS short come from the power
grid itself, found in this pass and fixed after it (``power_grid.rst``).

Timing, with sign-off's extraction of a route that still holds shorts::

    fail setup/func/SS: -0.31895 ns, ld_addr[100]$_DFF_P_/QN to u_sq.youngest_q[69]$_DFF_P_/D; 437 of 24429 endpoints miss, by 40.67 ns in all
    fail hold/func/FF: -0.032628 ns, u_sq.g_entry[15].id_reg[7]$_DFF_P_/QN to u_sq.addr_q[483]$_DFF_P_/SI; 110 of 24422 endpoints miss
    fail output_setup/func/SS: -0.019603 ns, core_rst_ni to flush_valid_o; 1 of 576 endpoints miss
    fail port_skew/func/SS/core_clk: 0.068636 ns (at most 0.0588), drn_valid$_SDFFE_PN0P_/CLK at 0.3884, mean 0.3198
    fail slew/func/TT: 61.161 ps (at most 60), u_sq.g_entry[30].id_reg[1]$_DFF_P_/CLK; 10 of 11365 pins over
    fail slew/func/SS: 2185 pins over; worst _085079_/A 0.5562 ns (at most 0.32)
    fail port_buffers: 65 ports meet logic with no buffer or pad between: cred_load_o[0], ...
    fail drop/VDD: 3.2524 % (at most 3), 22.8 mV at u_sdata.g_read[3].g_write[1].g_half[0].u_sram.u_macro (287.404, 9.12)

The worst setup path runs from a load address register through the
store queue compare to the youngest-store register, 1.38 ns of data
with a launch clock 61 ps later than the capture clock. Its cells are
sized for placement parasitics, and with routed wires several of them
drive far more than they were sized for::

       Cap      Slew     Delay      Time   Description
    21.7434    0.2181    0.1489    0.5110 v ld_addr[100]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    19.7684    0.2847    0.2172    0.7282 ^ _094338_/Y (INVx1_ASAP7_75t_L)
    28.5188    0.3158    0.1330    1.2040 ^ _095520_/Y (OR5x1_ASAP7_75t_SL)
    19.8260    0.2759    0.1702    1.5558 ^ _129815_/Y (INVx1_ASAP7_75t_L)
                                  1.7380   data arrival time
                                 -0.3189   slack (VIOLATED)

The output setup miss is a NOR2x1 that drives 43 fF of wire to
``flush_valid_o`` with no buffer at the port, one of the 65 ports that
``port_buffers`` lists. The gates' test enable pins are no longer among
the slew misses. The
block's own checks gave outline, utilization (49.7% at the floorplan),
SLVT share (16.0%) and hold buffer area (4.1%) within their targets, and
the scan shift simulation of the final netlist flushed all 16 chains
after its cut-chain case had failed; the four-state simulation passed.
The whole ``make signoff`` took 3 hours 42 minutes. The
clock report with sign-off's slow-corner parasitics puts core_clk
insertion at 294.3 to 449.7 ps and skew at 155.3 ps, against 349.0 and
67.3 ps at placement parasitics, so the routed clock wires are far
slower than the tree was built for; the macro clock pins sit at 334 to
417 ps, and their reads complete 240 ps later by the macro's view.

The table below compares pass 3 with pass 2 where both were measured.

===================================  ==============  ==============
Figure                               Pass 2          Pass 3
===================================  ==============  ==============
global route overflow                865             757
detailed route violations            62,508 (2 it.)  25,851 (4 it.)
setup slack at SS, ps                -253            -319
hold slack at FF, ps                 -14             -33
slew misses at SS, pins              2,037           2,185
grid                                 fail (50 pins)  pass
===================================  ==============  ==============

The pictures below show the final database of pass 3 and the density
of its global route guides.

.. image:: pass3_final.png
   :width: 100%

.. image:: pass3_congestion.png
   :width: 100%

The next pass carries the three changes made after this one: the pin and
group order and the removal of the synthesis buffers
(``congestion.rst`` sections 4 and 5), and the power grid fix.

8 Pass 4
========

Pass 4 runs the flow of commit ``b16bd92`` (pin and group order,
synthesis buffers removed, new power grid) from synthesis on, with the
same RTL. Placement legalized 87,912
instances at 57.7% utilization, with setup at -166.2 ps. After the clock
tree and repair, setup is -11.0 ps at the slow corner (total -0.13 ns)
and hold +13.2 ps at the fast corner, at 62.0% utilization. Global
routing left 143 overflows against 757, with the demand down from 56.2%
to 48.1% of the resources::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              566780        362500           63.96%             3 /  0 / 11
    M4              743934        455974           61.29%             3 /  0 / 52
    M6              625975        324531           51.84%             4 /  0 / 75
    Total          4161356       1999595           48.05%            10 /  3 / 143

The detailed router converged where pass 3 had not, in 74 minutes for
the four iterations against 106, with 20% less wire (1,180,890 um
against 1,470,498)::

    iteration   pass 3 violations   pass 4 violations
    0           94,575              62,803
    1           61,382              25,979
    2           68,905              26,975
    3           25,851              6,057

Fill, the final database and the GDS followed, and sign-off was run on
them for the layout and timing checks only (``--only grid,ir,drc,lvs,
corners,parasitics,slack,clocks,electrical``); the function checks,
routing and the block's own checks were not run on pass 4. The table
below compares the two passes on the checks that both ran.

===================================  ====================  ====================
Check                                Pass 3                Pass 4
===================================  ====================  ====================
grid                                 pass                  pass
ir, worst rail                       VDD 3.25%, fail       VSS 2.27%, pass
lvs shorts                           902                   313
drc, all judged rules                6,366 markers         479 markers
drc, grid rules V6, V8, M8, M6       5,573 markers         29 markers
setup slack at SS                    -318.9 ps, 437 ends   -201.0 ps, 699 ends
hold slack, worst corner             -32.6 ps FF, 110      -13.5 ps SS, 1
output setup at SS                   -19.6 ps              -18.8 ps
slew misses at SS                    2,185 pins            2,411 pins
ports with no buffer                 65                    68
clocks (port skew, clock slew)       fail                  pass
core_clk insertion, skew (report)    449.7 ps, 155.3 ps    347.2 ps, 49.2 ps
===================================  ====================  ====================

The drop is now 2.08% on VDD and 2.27% on VSS, so the M8 straps fed
from their own rails serve the macros better than the old wide straps.
The VDD to VSS short that LVS still reports runs through signal wires
that the router shorted to both supplies, not through the grid. The grid
markers left are V8 spacing and M8 length on the strap that the core's
north edge cuts back at y = 80.4 um, and V6 spacing near the drain group
at x = 220 um; the first needs the straps kept clear of the core edge.
The block's target check on the final database gives a core of 319.68 x
79.92 um (4.000:1), 49.9% utilization at the floorplan and 62.0% routed,
10.4% SLVT cells and hold buffers at 3.8% of the cell area. Setup still
misses on the store queue search (``ld_boundary`` to
``u_sq.youngest_q``), and the last hold miss is a scan input. With the
route short of detours the clock tree keeps its targets:
``tests/check_clock.tcl`` on sign-off's slow-corner parasitics gives
core_clk insertion at most 347.2 ps and skew 49.2 ps, and apb_clk 258.8
and 3.8 ps (``pass4_clock_report.txt``). The pictures below show the
final database of pass 4 and the density of its global route guides.

.. image:: pass4_final.png
   :width: 100%

.. image:: pass4_congestion.png
   :width: 100%

9 Pass 5, to global route
=========================

Pass 5 runs the flow of this commit from synthesis to global route: the
store queue search cut in two (``sq_search.rst``), the port buffers at
placement, the gaps beside the drain group kept free
(``congestion.rst`` section 6), the M8 straps clear of the north edge
(``power_grid.rst`` section 4) and the macro clock move (``cts.rst``
section 6). The core is 321.84 x 80.46 um (die 326.16 x 81.54 um, 26,595
um2, 4.0:1), 50.5% utilized after global placement. Global routing now
ends without overflow, after 10 of its 30 overflow iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              576188        377637           65.54%             0 /  0 /  0
    M4              754818        487375           64.57%             0 /  0 /  0
    M6              634336        345793           54.51%             0 /  0 /  0
    Total          4222428       2032022           48.12%             0 /  0 /  0

The stage reads that total from the router's own table and fails on any
overflow; on pass 4's report the same reading gives 143. Timing is worse
than in pass 4 at every stage after placement:

========================  ==================  ==================
Figure                    Pass 4              Pass 5
========================  ==================  ==================
setup after placement     -166.2 ps           -228.9 ps
setup after clock tree    -11.0 ps, -0.13 ns  -75.4 ps, -1.9 ns
hold after clock tree     +13.2 ps FF         +12.5 ps FF
setup at global route     -80.1 ps, -2.0 ns   -122.8 ps, -19.5 ns
hold at global route      +0.5 ps FF          -13.4 ps FF, -7.9 SS
overflow                  143                 0
wire at global route      1,367,229 um        1,395,818 um
instances                 98,369              101,517
SLVT share                10.0%               9.2%
========================  ==================  ==================

The worst path groups at global route (global route estimates, slow
corner) fall into four classes, each 70 to 120 ps short::

    start                     end                                endpoints  slack ps
    g_fwd[*].u_fwd.mask_i[*]  u_sq.covered_q[*]                  17         -122.8
    u_sq.candidate_q[*]       u_lq.u_flush_gate.u_gate_copy1      1         -120.5
    st_id[*]                  u_lq.settled_q[*]                   6         -115.9
    ld_boundary[*]            u_sq.covered_q[*]                   7         -115.2
    u_sq.candidate_q[*]       u_lq.flush_entry[*]                32          -85.2
    ld_id[*]                  u_lq.g_entry[*].u_bind_gate.u_gate 27          -84.0
    u_sq.candidate_q[*]       flush_payload_o[*]                 10          -81.6
    ld_id[*]                  u_lq.g_entry[*].mask_reg[*]        94          -76.6
    st_id[*]                  u_sq.g_entry[*].u_bind_gate.u_gate_copy10  5  -72.4

The same report on the global route of the pass 4 flow (run again from
synthesis) has a different order, with the drain's ready input first and
the search well down the list::

    start                     end                                endpoints  slack ps
    drn_ready_i               drain_id[*]                         8          -80.1
    drn_ready_i               u_drain.pending_q[*]                1          -70.1
    flush_id[*]               u_lq.g_entry[*].u_bind_gate.u_gate_copy5  1   -40.4
    ld0_valid_i               u_inputs.g_load[*].u_gate.u_gate_copy16   1   -39.7
    u_sq.covered_q[*]         u_lq.flush_entry[*]                32          -30.0
    ld_boundary[*]            u_sq.youngest_q[*]                  4          -16.7

So the drain input paths closed in pass 5, while the load and store ID
paths into the queues' bind and violation logic, absent from pass 4's
list, now miss by 70 to 116 ps. To separate the gaps from the other
changes, pass 5 was run again from the floorplan with the gaps left free
to place (run E1, same RTL and flow otherwise). The table below compares
the two.

========================  ======================  ========================
Figure                    Pass 5, gaps kept       E1, gaps open
========================  ======================  ========================
setup after clock tree    -75.4 ps, -1.9 ns       -26.1 ps, -0.21 ns
setup at global route     -122.8 ps, -19.5 ns     -193.8 ps, -14.3 ns
hold at global route      -13.4 ps FF             -30.1 ps SS, -28.6 FF
overflow                  0 (10 iterations)       0 (over 12 iterations)
M2 usage                  65.5%                   68.3%
========================  ======================  ========================

With the gaps open the placement estimate is 49 ps better after the
clock tree, but global routing needs more overflow iterations to clear
the row, and its detours leave setup 71 ps worse than with the gaps
kept. With 30 iterations the router also clears the gaps' overflow on
its own, so the gaps are kept for the timing at global route rather than
for the overflow.

The cut moved the search's worst path out of cycle 1, but cycle 2 now
carries the youngest select into the load queue's flush select through
``y_blocked``, and cycle 1 still ends in the covered bytes, an OR of the
masks of all 32 candidates after the compare. No detailed route was
started, since setup is not nearly met at global route.
The next changes come from these classes: the covered bytes formed in
cycle 2 from the registered candidates, where they run beside the
youngest select; the flush select of the load queue taking ``y_blocked``
as its last input; and placement of the store and load ID registers
nearer the queues' bind logic.

Two example paths show what the report does not: the worst path into
``u_lq.settled_q`` (-115.9 ps) runs from the store ID register at
(202, 34) um north to (107, 77) and back south to the violation compare
at (96, 33), and then to an OR5x1 placed at (210.7, 31.6), 114 um east of
all its other cells, and back (147.5 and 108.6 ps in the two gates on that
detour). The worst path into the load queue's ``mask_reg`` (-76.6 ps)
passes two INVx1 cells that drive high fanouts at 106 to 108 ps each.
Both are cases that timing repair with global route parasitics resizes
or buffers, and the flow repairs only after the clock tree, on placement
estimates, and only the worst endpoint (``-repair_tns 0``).

To see what a repair at global route gives, a session outside the flow
loaded the clock tree database of pass 5, routed it globally with the
flow's settings, ran the setup and hold repair of ``flow/cts.tcl`` with
global route parasitics, legalized, and routed the changed nets
incrementally. It took 24 minutes on 4 threads::

    before   setup slow wns -122.8 tns -19531.4    hold fast wns -13.4
    repair   Resized 478 instances: 63 up, 0 up match, 0 down, 415 VT
             Inserted 17 buffers, 483 hold buffers
    after    setup slow wns  -50.5 tns  -1710.6    hold fast wns  +3.3

The repair is not yet part of the global route stage. It needs the
overflow reading after the incremental route as well, which this session
did not print, and a repair of every failing endpoint rather than the
worst one.

The gaps were kept free by placement blockages that stayed from the
floorplan to the end, with the taps inside them removed, since
legalization counts a tap inside a blockage as out of its row. That form
fails sign-off's tap rule in CI's early run on the globally placed
database (6.4% of the rows over 30 um from a tap, against 2%, and 57
cells at the gaps' edges), so the flow now blocks the gaps only while
global placement runs, in the gpl stage, and keeps their taps. A global
placement of that form leaves 906 um2 of cells in the row band, almost
none of them in the two gaps, and legalizes cleanly. It has not been
routed.

The pictures below show the placement of pass 5, with the two gaps
beside the drain group empty, and the density of its global route
guides, whose peak has moved from the drain group's east edge to the
middle of the strip above the south pins.

.. image:: pass5_place.png
   :width: 100%

.. image:: pass5_congestion.png
   :width: 100%

10 Pass 6, timing repair at global route
========================================

Pass 6 runs the flow of commit ``5918672`` from synthesis: the RTL of
pass 5, the gaps beside the drain group blocked only while global
placement runs, and a global route stage that repairs timing with global
route parasitics. After the first global route the stage repairs setup at
every failing endpoint (``-repair_tns 100``) and hold with the flow's
15 ps margin at both corners, legalizes, routes the changed nets
incrementally and reads the overflow again from the router's table.
Both routes ended without overflow, the first after 6 of its 30
iterations::

    before repair   Found 538 endpoints with setup violations.
                    Repairing 538 out of 538 (100.00%) violating endpoints...
    setup repair    Inserted 62 buffers, 1 to split loads.
                    Resized 194 instances: 74 up, 0 up match, 0 down, 120 VT
    hold repair     Found 346 endpoints with hold violations.
                    Inserted 2 hold buffers.
    incremental     Total  4222414  2038229  48.27%  0 /  0 /  0

The repair ended with no failing endpoint on its own estimate, but the
incremental route moved the changed nets, and the stage's report,
estimated again on that route, still misses:

========================  ==================  ==================
Figure                    Pass 5              Pass 6
========================  ==================  ==================
setup after placement     -228.9 ps           -273.0 ps
setup after clock tree    -75.4 ps, -1.9 ns   -46.3 ps, -1.1 ns
hold after clock tree     +12.5 ps FF         +10.1 ps FF
setup at global route,    -122.8 ps, -19.5 ns -111.6 ps, -18.7 ns
before repair
setup at global route     not repaired        -70.0 ps, -1.8 ns
hold at global route      -13.4 ps FF         -1.6 ps FF
overflow                  0                   0
instances                 101,517             102,156
SLVT share                9.2%                9.2%
========================  ==================  ==================

The worst path after the repair runs from ``u_lq.bound_q[1]`` through
eight repeaters (500 ps) to a copy of one load queue entry's result clock
gate. A second global route of the written database, made only for the
path report below, gave -56.2 ps, so the router's detours alone move the
worst slack by about 15 ps between two routes of one placement::

    start                     end                                    endpoints  slack ps
    st_id[*]                  u_sq.g_entry[*].u_bind_gate.u_gate_copy5    9       -56.2
    ld_boundary[*]            u_sq.covered_q[*]                           4       -43.1
    st_id[*]                  u_lq.searched_hit_q[*]                      1       -34.4
    u_lq.bound_q[*]           u_lq.g_entry[*].u_result_gate.u_gate_copy7  1       -30.1
    st_id[*]                  u_lq.settled_q[*]                           4       -26.3
    ld_id[*]                  u_lq.g_entry[*].u_bind_gate.u_gate_copy2    3       -17.6
    u_sq.candidate_q[*]       u_lq.flush_entry[*]                        12       -17.0

Most of the remaining misses end on clock gate enables. A gate copy's
clock arrives about 75 ps before its flops' (the gate taps make up for
the gate's own delay), and the enable also pays the gate's 52 ps setup,
so an enable has about 90 ps less than a data pin. The copies of one
entry's gate also spread wherever its flops were placed (up to eleven
copies for one store queue entry), so the enable net crosses much of the
strip.

The placement shows why these nets are long. The named cells of each
unit (registers and clock gates, since synthesis is flat) were counted
in 20 um columns of the strip from west to east on the global route
database of pass 6; the plan puts the load and store queues together in
the middle (``doc/lsq.rst`` section 6.3)::

    x, um       0   20   40   60   80  100  120  140  160  180  200  220  240  260  280  300
    u_lq      200  345  372  287  470  654  173   40    .    .  443  673  568   14    1    .
    u_sq        .    .    .    .    .    .  268  541  266  222  105    .  144  505  553  347

The load queue stands in two halves, west of x = 140 um and between 200
and 260 um, with the store queue between and east of them. The worst
path of the stage runs from ``u_lq.bound_q[1]`` at the west half through
five repeaters to (122.6, 36.7), then 88 um east to three more repeaters
and an AND2 at (216.5, 78.6), and 93 um back west to the NOR3 at
(123.3, 65.1) that feeds the gate copy. The inverted register output
drives about 300 pins over both halves, and the repair cannot shorten
these nets.

To see whether the load queue can stand as one block, the power grid
database of pass 6 was placed globally again outside the flow with its
3,966 named cells (registers and gates) in a region from x = 60 to 200
um, with the flow's other settings. The load queue then stood in that
region and the store queue east of it, but the wire length of the
placement rose from 606,574 um to 943,021 um (+55%), because the queue
serves ports along the whole north edge and macro groups along the whole
row. The zones of the plan are therefore not taken as a placement
constraint. The remaining choices are in the RTL: the decoded bound
entries registered one-hot beside each entry's gates, or the control
registers copied for each half.

Two global route settings were tried on the clock tree database of pass
6, each judged by the setup slack of the first global route before any
repair (-111.6 ps, total -18.7 ns in the flow): preferring the 10% most
critical nets in the overflow iterations (``-critical_nets_percentage
10``) gave exactly the same figures, since the route needed only six
overflow iterations.
Resistance-aware layer assignment (``-resistance_aware``) of the same
first route gave setup -43.0 ps (total -3.1 ns) against -111.6 ps (-18.7
ns), with no overflow after six overflow iterations and hold +6.1 ps at
the fast corner. It moves the critical nets to the upper layers: M7
carries 8.8% of its capacity against 5.7%, and M2 64.0% against 65.2%.
The route took 1,016 s against 467 s on 4 threads. The global route
stage now routes this way, both the first route and the incremental one
after the repair; pass 6 was routed without it.

The picture below is the placement of pass 6, drawn by ``flow/picture.py``
in ``make place``: the gaps beside the drain group are free of cells,
as in pass 5, while their taps stay.

.. image:: pass6_place.png
   :width: 100%

Pass 7 is pass 6 from its clock tree database on, with the resistance-aware
global route stage of commit ``6e537dc``. Its first route repeated the
trial (-43.0 ps, 191 failing endpoints against 538), the repair resized
58 cells and added 207 hold buffers, but after the incremental route the
stage ended at -75.9 ps (total -2.4 ns) and +3.5 ps hold at the fast
corner, against -70.0 ps, -1.8 ns and -1.6 ps in pass 6. The worst path
now runs from ``sq_valid[2]`` through an INVx1 of 218 ps into
``u_sq.addr_q[496]``, whose gated clock arrives 73 ps before the launch
clock. The resistance-aware route is kept, since it takes 68 ps off the
first route and the two stage results lie within the spread between two
routes of one placement, but it did not close the stage. The repair at
global route meets timing on the route that it starts from, and the
incremental route of the changed nets then brings the misses back.

11 Pass 8 and the incremental route after the repair
=====================================================

Pass 8 is the flow of commit ``10724b5`` (pass 7's global route stage)
from an empty build folder on 8 threads. Synthesis, placement and the
clock tree gave exactly the figures of pass 6, and the global route stage
exactly those of pass 7 (-75.9 ps, total -2.4 ns, +3.5 ps hold at the
fast corner), so the flow repeats from synthesis at a fixed thread count.

The stage's log shows why the repair at global route did not hold. The
first route ended at -43.0 ps (191 failing endpoints), and the repair
inserted 15 buffers and 207 hold buffers and resized 58 cells. The
legalization after it then took every cell, and the incremental route
that followed took up a third of the nets and assigned their layers
again::

    Total cells:                   98218
    Diamond Move Success:          98218 (100.00%)
    delta HPWL                    1 %
    [INFO GRT-0009] rerouting 31581 nets.

The layer use after the incremental route differed from that of the first
route, with M6 and M7 now carrying most of the rerouted nets:

=====  ===========  ===========
Layer  First route  Incremental
=====  ===========  ===========
M2     64.0%        33.5%
M3     58.3%        26.2%
M4     63.2%        62.8%
M5     30.7%        30.9%
M6     57.7%        86.7%
M7     8.8%         57.2%
=====  ===========  ===========

Three changes of the stage were run on the clock tree database of pass 8,
each on 4 or 6 threads (the global route stage gives the same figures on
4 and 8 threads):

=================================================  ====================  ================
Change                                             After the stage       Kept
=================================================  ====================  ================
G1: adjustments M2 0.50, M3 0.40, M4 0.15 in       first route left 67   no
place of 0.30, 0.25, 0.10, for the detailed        overflows after 30
router's pin access                                iterations (M2 15,
                                                   M4 22, M6 30)
G2: incremental route without resistance-aware     -208.8 ps, -17.1 ns,  no
layer assignment                                   hold -8.5 ps FF
G3: cells that the repair did not add, resize      -0.0 ps, -0.0 ns,     yes
or move locked during legalization                 hold +6.2 ps FF
=================================================  ====================  ================

In G2 the incremental route still took up 31,581 nets, and without the
resistance-aware assignment they lost their upper layers. In G3 the
legalization moved 273 cells by 163.5 um in total, the incremental route
took up 334 nets, and the layer use stayed that of the first route (M6
58.0%, M7 9.1%). The stage then ends with no failing endpoint at the slow
corner, no overflow and 101,966 instances. The worst setup path, from
``u_sq.candidate_q[72]`` to ``u_lq.flush_entry[17]`` (the flush select),
has a slack of 0.0 ps that rounds to a miss. The ECO stage already
legalized this way. G3 is in the
flow since commit ``21450fd``.

The detailed route of pass 8 was started on the database of pass 7's
stage and stopped after its first iteration, which left 74,125 violations
(pass 6: 75,339), when G3 was found::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   2602     49   1411     39   2937    205    840    112   3189     88    835
    eolKeepOut           0      0  14652      0   1382      0  10396      0   3352      0   2902      0    389

12 Pass 9 detailed route
========================

Pass 9 is the global route database of G3 (section 11) routed in detail
by ``flow/route.tcl`` of commit ``d2409cc`` on 12 threads, run by hand on
the trial build folder, since the committed stage differs from G3's
script only in its comments. The router keeps the marker report of every
iteration from the second on. Its counts against pass 6 (8 threads,
flow of ``5918672``):

=========  ===============  ===============  ==============
Iteration  Pass 6           Pass 9           Pass 9, minutes
=========  ===============  ===============  ==============
0          75,339           70,059           22.7
1          36,671           32,812           21.4
2          38,009           34,048           21.4
3          12,128           9,561            16.3
4          7,824            6,393            10.3
5          6,033            4,585            9.1
6          5,584            4,138            10.1
7          5,000            3,477            9.9
8          4,550            3,100            13.2
9          not recorded     2,896            20.3
=========  ===============  ===============  ==============

Pin access took 10 minutes before the first iteration. From the fifth
iteration on, the router used about five of its twelve threads and took
off 10 to 20% of the markers an iteration, which at that rate would need
some thirty more iterations. The run was stopped at landing after
ten iterations, with 2,896 markers.

The markers are not spread evenly. In the report of the second iteration
a quarter of them (6,928 of the 26,950 written) lie in the 20 um column
from x = 160 to 180 um, against 500 to 2,500 in the others, mostly
end-of-line keep-outs and shorts on M2 to M4. The 4 by 5 um cells with
the most markers are at x = 160 to 172 um and y = 35 to 60 um. The cells
there fill only 47% of the area, but they are mostly six-pin AND-OR cells
(503 ``AO32x1`` and 133 ``OR4x1`` of the 1,269 cells in that box), and
the count of signal pins reaches 2,106 in the 10 by 10 um square at
x = 160 um and y = 40 um against 1,500 to 1,800 elsewhere, with 236
``AO32x1`` in it. Those ``AO32x1`` take their inputs from inverters and
``AND4`` cells and feed ``OR4x1`` and ``OR5x1`` cells: the AND-OR trees
that synthesis makes of the one-hot selects. Traced through up to six
gates on a sample of them, they start at ``u_sq.candidate_q`` and end at
the load queue's ``forwarded_q``: they are the youngest select of the
store queue search in load cycle 2 and the one-hot selects of the chosen
store's fields, for three load ports over 32 entries (``doc/lsq.rst``
section 4.1). After the fourth iteration the column from x = 160 to 180 um
held 4,995 of the 9,561 markers and the column from 180 to 200 um another
1,832, against 23 to 901 in each of the other columns, so this cluster
sets how fast the router converges.

Global placement spreads cells by area, with an area adjustment for pin
density (1,240 um2 here), which does not break up such a cluster. The
detailed placer can pad chosen masters with free sites, but global
placement ignores that padding. Run P1 set one free site on either side of
``AO32x1``, ``OR4x1`` and ``OR5x1`` for every stage: global placement
wrote a database identical to pass 8's, bit for bit, and legalization
moved the cells 24,000 um in total against 23,594 um, with setup -271.4
ps against -273.0 ps. The cells stay in their cluster, and the signal
pins in the 10 by 10 um square at x = 160 um and y = 40 um were 2,098 in
both placements. P1 was stopped after placement, since padding at
legalization does not change the pin density that the router meets.

Run S1 left ``AO32x1`` out of the cells that synthesis may use (the flow's
``dont_use`` list), so that the AND-OR trees are built from cells with
fewer pins for their width. Synthesis gave 88,341 cells against 88,864,
with 1% more logic area. After placement the most signal pins in one 10
by 10 um square were 1,873 against 2,106, and the square at x = 160 um and
y = 40 um held 1,684, in line with its neighbours. Setup after placement
was -236.6 ps against -273.0 ps, but the total fell from -15.2 to -47.3
ns, mostly from the load ID into the load queue's bind, valid and field
registers (about 150 endpoints each at -145 to -231 ps). S1 ran on 3
threads up to placement and on 6 after it, beside the detailed route of
pass 9. After the clock tree S1 stood at -86.2 ps (total -7.6 ns) against
-46.3 ps (-1.1 ns), with hold +9.5 ps at the fast corner and 100,716
instances. The global route stage of commit ``21450fd`` then took it from
-88.4 ps (total -5.1 ns) on the first route, which needed 7 overflow
iterations, to
-13.4 ps on one endpoint (``u_sq.candidate_q[24]`` to the load queue's
flush clock gate), +15.0 ps hold at the fast corner, no overflow and
101,208 instances, against -0.0 ps in pass 9. S1 was not routed in
detail before this landing, so whether it lets the router converge is not
known; it is the candidate for the next pass, together with a fix for its
one remaining path.
