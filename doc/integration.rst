.. ===========================================================================
.. integration.rst
.. Notes for placing lsq in the core and the chip
.. ===========================================================================

================================================
LSQ allocation and forwarding: integration notes
================================================

1 The block at chip level
=========================

Each core holds one ``lsq``, delivered as a hardened block with its
views. It is a strip of about 270 x 68 um (first estimate, block
specification, section 6.1) between the execution cluster to the north and
the L1 data cache to the south, and it contains 16 ``fakeregfile_32x46``
macros. The block uses all metal layers up to M9 (signals on M2 to M7,
power on M8 and M9), so its abstract blocks all of them over its outline
and no wire of the core or the chip crosses it.

The block is placed as a macro from its views and is not synthesized again
inside the core. Its macro row, pin channels, clock trunk and gate sizes
are designed for this outline and would be lost in a flat run. Flat runs
do not scale to a chip either. A flat placement of about a million cells
took a day and came out congested throughout ("Earlgrey in G2", part 2,
sections on the 24.7-hour placement and on the move to hierarchy). When the
core or the chip is synthesized, the block must stay a black box. Count the ``lsq`` instances in the parent's netlist
and the 16 macro instances in the block's, since a black box that
synthesis flattens away leaves no error behind ("Earlgrey in G2", part 2,
section on the bug that every report called fine).

2 Pins
======

Pin names, widths and fields are given in the interface specification,
section 2, and their edges and order in the block specification, section
6.4. The exact positions are those of the LEF abstract. The ports face
their neighbours as below.

=====  ==============================  =========================================
Edge   Neighbour                       Ports
=====  ==============================  =========================================
north  execution cluster, address      ``ld``, ``sta``, ``std``, ``fwd``
       units
south  L1 data cache and store buffer  ``drn``, ``flush``, with ``core_clk_i``
                                       and ``core_rst_ni`` at mid-edge
west   dispatch and reorder buffer     ``disp``, ``cred``, ``ret``
east   APB and test controller         ``apb``, ``scan``, ``test_mode_i``
=====  ==============================  =========================================

The abstract, the netlist and each Liberty view must list the same 1,217
signal pins besides the supply pins, a count worth repeating on each
hand-off.

3 Hand-off views
================

The Makefile builds the views below from the routed database. None exists
yet. Each is produced by the first full layout pass.

==============  ================================================================
View            How it is made
==============  ================================================================
GDS             streamed from the routed database with the kit's cell layouts.
                The kit has no layout for ``fakeregfile_32x46``, so the 16
                macros are empty cells that the chip must fill with the real
                memory or keep as placeholders.
LEF abstract    written from the routed database. The obstructions cover
                every layer that the block uses, and only the M9 straps are
                supply pins.
Liberty model   one file for each corner (SS, TT, FF), named by its corner,
                written by ``write_timing_model`` in a session with that
                corner alone, from the routed database, its parasitics and
                the functional SDC without ``set_driving_cell``.
netlist         the final netlist, with the 16 macro instances
SPEF            extracted from the routed database. The kit has one set of
                extraction rules, so one file serves all corners.
SDC             the constraints of the ``func`` and ``shift`` modes, with
                the clocks, port budgets and exceptions of the block
==============  ================================================================

``make gds`` streams the GDS, and ``make views`` writes the other views
from the final database into ``build/flow/views``, each named ``lsq`` and
each Liberty file with its corner added (``lsq_SS.lib``). The same target
writes the pin order ``lsq_pins.csv``, which lists every signal pin with
its edge, layer, center position in um and its place along the edge,
counted from the west or south end. The abstract, netlist, SPEF, SDC and
pin order come from one session. Each Liberty view is then written in an
openroad session of its own, which loads only that corner's libraries and
reads the extracted SPEF and a copy of the functional SDC without
``set_driving_cell``. The target stops with an error when a view comes out
empty or lists another number of signal pins than the database.

Each timing view is written in a separate session because, with several
corners loaded, the timing model writer gives a fast view the slow
corner's clock-to-output, which hides hold misses at the level above. The
views' SDC leaves out ``set_driving_cell`` because the timing model counts
the clock port's driving cell into every arc, which makes the block's hold
look better at the top than in flat timing. Views taken before routing
are not handed off, since a view taken after the clock tree carries more
clock latency than the routed block, and a top balanced to it can miss
hold on the final views.

A hardened block needs its parasitics, a timing model for each corner and
an abstract, and views given one name across corners collide in a library
("RISC-V SoC: from block to chip", section 7, from block to hard macro).
The same section notes that a timing model's area is the cell area, not
the area that the block covers. An abstract that lists a block's internal
supply shapes as pins, without the vias that join them, shows them
floating one level up, so only the top straps are kept as supply pins
("Earlgrey in G2", part 2, section on routed blocks as IP).

4 Clock
=======

``core_clk_i`` is at the middle of the south edge. Inside the block the
clock reaches every flop and macro clock pin within 350 ps of the pin, with
at most 80 ps of skew, at the slow corner. The Liberty model carries that
latency, and the port budgets count from the block's mean clock arrival.
The core's tree must therefore reach ``core_clk_i`` earlier than the
neighbours' registers by the block's mean insertion delay, so that the
port registers on both sides are clocked together. The measured insertion delay is
produced by the first full layout pass.

The clock report lists the insertion delay at each of the 32 macro clock
pins (``rclk`` and ``wclk`` of each macro) and at each flop group, at the
slow and fast corners, with the minimum, mean and maximum of each group.
It also gives each macro's internal latency of 240 ps (estimate, section
5).

``apb_clk_i`` is on the east edge and runs at 100 MHz, asynchronous to the
core clock. No phase relation between the two is needed.

5 Macro latency at the boundary
===============================

A ``fakeregfile_32x46`` gives read data 218 ps after its clock in its only,
typical, timing view, and 240 ps with the 10% derate that sign-off applies
to such a view. That delay stands for the macro's internal clock latency,
which the flops do not see. A block whose internal latency reaches its
ports can show it at the level above as hold violations at its inputs and
as a clock-to-output that eats the parent's budget ("RISC-V SoC: from block
to chip", sections 11 and 13, on placement and clock tree and on chip
sign-off).

In ``lsq`` no port reaches a macro pin without a register, and no macro
output reaches a port without one, so the macros' latency is spent inside
load cycle 4 and drain cycle 3 (block specification, section 4.1). At the
boundary the model shows only the port registers' setup and hold and the
output registers' clock-to-output, all counted from the block's mean clock
arrival. The input hold check uses a minimum input delay of 0 ps and 8 ps
of uncertainty, so it holds when the chip clocks the launching registers
no earlier than that arrival. Flat timing on this kit read hold inside a
block 4 to 6 ps worse than the block alone, so the block's hold repair
leaves that margin.

6 Memory model
==============

The kit's model of ``fakeregfile_32x46`` has other ports, so the block
is simulated with a behavioural model written for it
(``models/fakeregfile_32x46.v``). It samples the read address and enable
at a clock edge and gives the data after that edge, holding it while the
enable is low. That is the one-edge read latency of the Liberty view's
arc from ``rclk`` to ``rdata_out``, and ``make check-macro`` checks the
model.

A memory model whose read latency differs from its timing view is a known
integration failure. A generated model registered the address before
reading the array and gave data a cycle later than its Liberty view and
its wrapper ("RISC-V SoC: from block to chip", section 2, dual-port RAM
macro). Here an extra cycle would move each forward result off the cycle
numbers of the interface specification, sections 4.3 and 4.6, and RTL and
gate-level simulations would disagree. A real memory that replaces the
placeholder must keep the one-edge read, and a clock-to-data that fits the
budget of load cycle 4 (block specification, section 9).

7 Power
=======

The supply pins are the block's ``VDD`` and ``VSS`` straps on M9, which
run north to south across the block. The level above joins them from its
bumps or its grid. The macros are counted at 1.5 mW each.

The specification allows 3% of static drop per rail at the cells, 21 mV at
0.70 V, and the block's drop is measured from its M9 straps. The drop of
the level above, between its bumps and those straps, adds to it. The 3% is
therefore shared between the levels, and the level above must keep its
drop to 3% less the block's measured figure. On this kit a chip grid with
bumps 50 um apart dropped 1.3% to 2.7% at the straps, depending on how the
bumps met them. The block's measured drop is produced by the first full
layout pass.

8 Reset and credit restart
==========================

The behaviour of each domain during and after a reset of that domain
alone is given in the interface specification, section 7. For the chip
the following points matter.

- ``core_rst_ni`` gates the valid and ready outputs through logic only,
  and they fall within one core period of the reset reaching the pin
  (block specification, section 9). A neighbour that must see ready low at an edge needs the
  reset at the pin at least that long before it. The measured delay is
  produced by the first full layout pass.
- A core reset loses every operation in flight. The dispatcher must
  restart from zero credits (interface specification, section 5, rule 8)
  and takes 128 load and 128 store credits in the first cycle in which the
  ready outputs are high. IDs then restart at zero, so the reorder buffer
  and the address units must drop all IDs that they held.
- The APB registers keep their values across a core reset, and accesses
  that need the core domain complete with an error while it is in reset.
- An APB reset alone leaves the core running.
- ``test_mode_i`` bypasses the reset synchronizers for scan, so it must be
  low in functional operation.

9 Contract of the address units and the reorder buffer
======================================================

The block relies on the rules of the interface specification, section 5,
and does not check them at its ports. The testbench asserts them on its
drivers, and the chip's units must be verified against them. The rules
fall to the units below.

===================================  =========================================
Unit                                 Rules
===================================  =========================================
load and store address units         1, 2, 4, 5, 10 and 11
store data unit                      3, 5 and 11
reorder buffer                       6 and 7, and the flush receiver of rule 9
dispatcher                           8 and 9
===================================  =========================================

10 Scan
=======

The block has 16 scan chains, stitched by location. Chains 0 to 14 run
through the core domain and chain 15 through the APB domain. In shift mode
``scan_en_i`` and ``test_mode_i`` are high, and both clocks run at
100 MHz. The length of each chain and whether it inverts the shifted data
(the kit's scan flop has only an inverted output) are produced by the first
full layout pass.
