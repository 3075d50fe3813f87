.. ===========================================================================
.. lsq.rst
.. Block specification, floorplan and clocking of lsq
.. ===========================================================================

==============================================
LSQ allocation and forwarding: specification
==============================================

1 Design
========

The block ``lsq`` holds the load and store queues of one core of a wide
out-of-order server processor. It gives virtual load and store IDs to
dispatch, binds them to physical queue entries when their addresses arrive,
searches the store queue for each load and forwards the bytes of the
youngest older store, flushes loads that were performed too early, and
drains committed stores to the L1 store buffer. Each core has one instance.
It is a hard block, a 4:1 strip between the execution cluster to the north
and the L1 data cache to the south.

The block is built on ASAP7 at 850 MHz (1.176 ns) as one flat level with
16 ``fakeregfile_32x46`` macros for store data. Its size is that of the
trial synthesis at 32 load queue entries (section 5): about 86,500 cells
synthesized and about 100,000 placed and routed with the clock tree and
hold buffers, against about 51,000 in the first plan. Its
widest paths (the store queue search, the credit loop and the write
broadcast to the macro row) run along the whole strip and would cross any
cut, so the block is not partitioned. Ports, fields, transfer rules and
registers are given in the interface specification and are not repeated
here.

2 Function
==========

2.1 Allocation
--------------

``lsq_alloc`` keeps a load window and a store window of 128 IDs each. Up
to four dispatch slots a cycle receive IDs in slot order, and each load is
given the store tail after the store slots ahead of it as its store
boundary (the interface specification, section 4.1). Credits for freed
IDs go back to the dispatcher two cycles after the retirement, drain or
flush that freed them. A flush rolls each tail back to the oldest ID that it
squashed.

2.2 Binding
-----------

``lsq_bind`` gives an operation a physical entry when its address is
accepted. Every entry holds the ID of its operation, so an ID is mapped to
its entry by comparing it with the IDs of all entries at once, in place of
the separate ID-to-entry maps of the first plan (section 2.8). Each pool
keeps one entry for its oldest unbound operation, so that operation can
always bind. A load is the oldest unbound load when the load queue entries
that hold older loads not retired number exactly its distance from the
retire pointer, and a held store is the oldest unbound store when the store
queue entries and pending binds of older stores number its distance from
the oldest store not drained. A load that finds no entry returns
replay_entry (the interface specification, section 4.3). A store address
is refused by a registered ready that counts every pending bind (section
4.8).

2.3 Load queue
--------------

``lsq_lq`` has ``LQ_ENTRIES`` entries. Each holds a load's address, byte
mask, ID, store boundary, forwarding source and forwarded bytes. Each
store address is compared with all entries and with the loads accepted at
the same edge, and the oldest offender is flushed (section 4.4).

2.4 Store queue
---------------

``lsq_sq`` has 32 entries of address, byte mask, ID and data-valid. Three
loads search it in each cycle for the youngest older store that overlaps
them, with age taken by wraparound comparison of IDs.

2.5 Store data
--------------

A store's 64 data bits and 8 mask bits are kept as two halves, each of 32
data bits and 4 mask bits with 7 SEC-DED check bits. A half fills 43 of the
46 bits of a macro word, and the 3 spare bits are written as zero. The
``fakeregfile_32x46`` is a 32-word 1R1W register file, so it is replicated
to give two writes and four reads a cycle. Each write port writes 8 macros,
and each read port reads 4. A live-value table of 32 x 1 bits, with two
write and four read ports, records which write port last wrote each entry,
and a read takes the copy that it names. A single-bit error is
corrected on each read, and a double-bit error is reported.

The 16 macro instances are named
``u_sdata.g_read[R].g_write[W].g_half[H].u_sram.u_macro``, where *W* is the
write port (``stdW``) and *H* the half. The floorplan and the clock report
find them by these names. The read groups are listed below.

============  ===============  ==========================
Read group    Read by          Macros
============  ===============  ==========================
*R* = 0       ``fwd0``         4, *W* = 0, 1, *H* = 0, 1
*R* = 1       ``fwd1``         4
*R* = 2       ``fwd2``         4
*R* = 3       drain            4
============  ===============  ==========================

Half 0 holds data bits 31:0 and mask bits 3:0, and half 1 holds data bits
63:32 and mask bits 7:4.

2.6 Forward and drain
---------------------

Each of the three ``lsq_fwd`` units reads its group of four macros,
selects each half by the live-value table, corrects it, merges the
forwarded bytes and queues up to 8 results for its ``fwd`` port.
``lsq_drain`` reads the oldest committed store through the drain group and
presents one store a cycle to the L1 store buffer.

2.7 Ages
--------

The load queue and the store queue each keep an age matrix, one bit for
every pair of entries. Entries bind out of ID order, so a bind writes its
entry's row and column from wraparound comparisons of its ID with every
valid entry and with the other binds of the same cycle. Freeing an entry
clears nothing, because a free entry's bits are masked by its valid bit
and a read of the matrix may still be in flight. The oldest offender and
the youngest older store are then found by a reduction over the matrix.
An ID lookup matches only a valid entry, on all eight ID bits.

2.8 Changes from the first plan
-------------------------------

The first plan held two ID-to-entry maps in flops (128 x 7 bits for loads
and 128 x 6 bits for stores, in four banks). Each queue entry must hold its
operation's ID anyway to judge age, so the lookups compare that ID
instead, and the maps were left out. This saves 1,664 map flops and their
read multiplexers, and the lookups of three loads, two store data and the
drain need no bank arbitration. It costs 240 ID comparators of 8 bits.
The age matrices (section 2.7) cost 1,128 flops at 48 load entries (496 at
32) and 496 in the store queue, so the flop count is about even, while the
matrices make the oldest and youngest selections shallow. The matrices
grow with the square of the entry count, which section 5 counts. The
requirements describe the four-bank map, so this is a departure from them
that the block's owner must accept. The change was reviewed like the plan,
and its cases are in the review table (LSQ allocation and forwarding:
review, section 2).

3 Units
=======

The block is split into the units below, one module per file. SRAMs, clock
gates, synchronizers and the SEC-DED code sit behind wrappers.

====================  ==================================  ===================================
Unit                  Function                            Main state
====================  ==================================  ===================================
``lsq_inputs``        entry registers of the load, store  payload, valid and ready
                      address and store data ports        registers
``lsq_alloc``         windows, IDs for four slots,        head and tail pointers, credit
                      boundaries, credits, retire         counters, registered retire
                      pointers, flush rollback            pointers
``lsq_bind``          free pools, reserved entries,       free count, store address
                      entry choice, store address ready   ready registers
``lsq_lq``            ``LQ_ENTRIES`` loads, violation     about 80 flops an entry, free
                      compare for two store addresses,    vector, flush register
                      oldest offender
``lsq_sq``            32 stores, search for three loads,  about 60 flops an entry, search
                      youngest older store                registers
``lsq_sdata``         16 macros, live-value table,        live-value table, write
                      encode, correct, error injection    registers
``lsq_fwd``           one per load port: read, select,    pipeline registers, 8-entry
                      correct, byte merge, result queue   result queue
``lsq_drain``         oldest committed store each cycle,  pipeline and drain registers
                      frees its entry at the transfer
``lsq_csr``           APB registers, error injection,     APB domain registers
                      crossings, snapshot reads
``lsq_events``        event counters and error log        event registers, eight 32-bit
                                                          counters, ERRLOG
``lsq_sram``          wrapper of one macro                none
``lsq_clock_gate``    wrapper of one clock gate           none
``lsq_sync``          two-stage synchronizer              two flops a bit
``lsq_reset_sync``    reset synchronizer of one domain    two flops
``lsq_secded_enc``    SEC-DED encoder (43, 36)            none
``lsq_secded_dec``    SEC-DED decoder and corrector       none
====================  ==================================  ===================================

4 Pipelines
===========

4.1 Cycle table
---------------

The pipelines follow the cycle rules of the interface specification,
sections 4.3 to 4.7. In the table below, row *k* is cycle *x* + *k* for an
operation transferred at edge *x* (*b* for a load, *s* for a store address,
*a* for store data), and row 0 is the transfer edge itself. For the drain,
row *k* is cycle *c* + *k* - 1, where *c* is the cycle in which the store
is picked. An action "at the end" of a row takes effect at the edge that
closes that cycle.

=====  ========================  ========================  =====================  =====================
Cycle  Load port                 Store address port        Store data port        Drain
=====  ========================  ========================  =====================  =====================
0      payload, valid and the    payload, valid and the    payload and valid
       ready registered in       ready registered in       registered in
       ``lsq_inputs``, no logic  ``lsq_inputs``, no logic  ``lsq_inputs``
       in front                  in front
1      acceptance formed from    acceptance formed from    acceptance, SQ entry   pick the next store
       the registers, discard    the registers, discard    found by ID compare,   in ID order, once the
       by a flush at *b*, ID     by a flush at *s*, the    mask read, both        retire pointer
       compare with every LQ     lowest free SQ entry      halves encoded, an     registered at *c* - 1
       entry, else a free entry  offered to ``sta0`` and   armed error applied,   has passed it, its
       from the registered free  the highest to ``sta1``,  data of a store        data is valid and
       vector and count, mask,   compare with the LQ       squashed by a flush    fewer than three
       ID and boundary written   entries that hold a       at *a* dropped, write  picked stores wait,
       at the end, compare with  search result, with       registers at the end   entry found by ID
       the 32 SQ entries, the    loads in cycle 2 and                             compare
       older overlapping stores  with loads in cycle 1,
       (the candidates) and the  address, ID, mask and
       covered bytes registered  valid written and the
       at the end                age order registered at
                                 the end
2      youngest candidate by     age order in force,       8 macros, the          macro and live-value
       the registered order,     matches with loads in     live-value table and   table read at the end
       its fields by one-hot     flight qualified by       data-valid written at
       select, coverage and      their own search          the end
       data-valid checks,        results, oldest
       forwarded bytes and       offender ranked with a
       replay, address, source   waiting flush into the
       and forwarded bytes       flush register at the
       written to the entry and  end
       its age matrix row at
       the end
3      macro and live-value      flush presented           entry readable by      read data, live-value
       table read at the end                               loads accepted at      select, correct,
                                                           *a* + 1 or later       entry address read,
                                                                                  into the drain
                                                                                  register at the end
4      read data, live-value                                                      drain register
       select, registered as                                                      presented, entry
       read                                                                       freed at the transfer
5      correct, byte merge,
       result status, into the
       result register at the
       end
6      result presented on
       ``fwdP``
=====  ========================  ========================  =====================  =====================

The macros and the live-value table are read on the edge that closes
cycle 3 of a load. The word is registered as read at the end of cycle 4 and
corrected in cycle 5 (section 9). A store's data is written at edge *a* + 2
and a load that can forward it reads at edge *a* + 4 or later, so no macro
address is written and read on one edge. A store queue entry stays
searchable until its drain transfer at edge *t* and is bound again at
*t* + 1 at the earliest. A load that selected it therefore reads its fields
in cycle 2 before they change, and its next write lands after that load's
macro read.

The youngest candidate is picked in cycle 2, from the candidates and the
store queue's age order as both stood in cycle 1, each registered at its
end. The order register is read directly, not the order in force in cycle
2, which would bring the fanout of the stores bound at that edge into a
path that ends in the load queue's flush select. Between two entries valid
in cycle 1 the two orders are the same, since only free entries are bound.
Compare, age and youngest select in one cycle missed setup by 201 ps on
the routed layout, so the search was cut there (section 12).

The free entries of the load queue are kept in a register of their own
next to the bind logic. Their count for cycle 1 of a load is formed in the
cycle before, from the entries free then and those that the closing edge
frees, less the binds of that edge. The count of older loads that decides
the kept entry settles late, so the fields written at a bind are selected
by port before the binds of the cycle are settled, for the oldest of the
loads that need an entry where only the kept entry is left. The entry's
clock gate opens on that write, and only the valid bit waits for the
binds. The load count measures from the retire pointer of the cycle
before, whose passed loads have already left the queue, so no retire
compare lies in its path. The store ready takes each held store's ID from
a register of the cycle before, so the count of older stores has a full
cycle and only the compare with the held payload waits on the port. A waiting flush holds its
load queue entry as a one-hot vector, from which the load's store boundary
is read in the cycle of the flush transfer.

4.2 Throughput and latency
--------------------------

The block sustains the rates below with no port stalled by the block.

======================  =========  ==============================================
Operation               Per cycle  Provided by
======================  =========  ==============================================
load lookup             3          three load ports, each with a search
                                   port and macro group
store address           2          two store address ports
store data              2          two write ports, each writing 8 macros
drain                   1          the drain macro group
dispatch                4 IDs      four slots
======================  =========  ==============================================

A load's result is presented six cycles after its acceptance while its
``fwd`` port is ready. Dispatch gives four IDs a cycle and the drain
empties one store a cycle, so the four rates cannot all hold for long.
Loads and drains are therefore measured over at least 1,000 cycles of
three loads and one store a cycle. Store addresses and store data are
measured over a burst that starts from an empty store queue and ends
before the first refusal would be due, about 30 cycles at two stores a
cycle. The specification's goals on these figures are at least 3, 2, 2 and
1 a cycle and a forward latency of at most 6 cycles.

5 Sizing
========

``LQ_ENTRIES`` in ``lsq_pkg`` sets the number of load queue entries. It is
planned at 48 and may lie between 32 and 64, while the load window stays at
128 IDs. The trial synthesis fixes it from the cell count. At 48 entries
the block synthesized to 107,529 cells, and each entry costs about 1,500
cells, so no depth in the range comes near the planned 51,000 cells.
``LQ_ENTRIES`` is set to 32, the nearest (the trial synthesis record in
runs/). At 32 entries the block synthesizes to about 86,500 cells, and
about 100,000 are placed and routed once the clock tree, the port and
repair buffers and the hold buffers are in. These figures replace the
planned 51,000 cells as the basis of the outline and of every later size
figure. The specification's ceiling of 102,000 cells stays.

Each entry adds about 80 scan flops (29 um2) and its two store address
comparators. Across the range of 32 to 64 the flops alone move by about
460 um2 either way, which at 50% utilization is about 5% of the core area.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a 4:1 rectangle with its long edges north and south, sized
for 50% utilization of standard cells and macros over the core, with the
scan netlist counted. The first estimate is built from the figures below.

================================  =======  ===========  ==========
Item                              Count    Area, um2    Total, um2
================================  =======  ===========  ==========
scan flops                        10,500   0.36         3,780
other cells                       40,000   0.08         3,200
``fakeregfile_32x46``, 6.08 x     16       102.1        1,634
16.8 um
total                                                   8,614
================================  =======  ===========  ==========

At 50% this needs 17,230 um2, or 262 x 66 um at 4:1. The first estimate is
rounded up to a core of about 270 x 68 um (252 rows of 0.27 um), which is
47% at this count. The first synthesis with the scan netlist replaces the
count and sets the outline at 50%. The buffers of synthesis are removed
before the count, since repair after global placement buffers the large
fanouts again by location. The first frozen RTL gave 12,999.7 um2 and a
core of 322.92 x 80.73 um (299 rows), which the limits hold as the die's
window. A later freeze keeps that outline, so the repaired RTL of release
1.2, at 13,317.9 um2, starts at 51.1%.

6.2 Macro row
-------------

The macros stand in one row along the south edge, flush with it. They form
four groups of four, from west to east the groups of ``fwd0``, ``fwd1``,
the drain and ``fwd2``, with a gap at the middle of the south edge between
the ``fwd1`` and drain groups. Each load port's address and result pins
stand above its own group (section 6.4), so a load's read address and read
data stay within its slice of the strip, and the drain group is next to
the drain pins in the gap. All macro pins lie on one 16.8 um edge on
M4, so each group is two mirrored pairs whose pin edges face a shared
channel.

The channel width follows from hold repair. A macro has 104 signal inputs,
and each may need about five hold buffers (section 10.2), so a channel
holds about 1,040 buffers of 0.058 to 0.073 um2, 61 to 76 um2. At 60%
density along the 16.8 um of pin edge this gives a channel of about 8 um,
which also offers about 390 vertical tracks on M3 and M5 for the 304 pins
that face it. A group is then about 41 um wide and the row about 164 um,
which leaves about 106 um for the gap and the spacing of the groups under
their ports. The gap must be at least 19 um for the 132 south pins
(section 6.4).

6.3 Zones
---------

The logic is placed in zones that follow the data flow.

====================  ======================================================
Zone                  Contents
====================  ======================================================
west                  ``lsq_alloc``, the pools of ``lsq_bind``,
                      credits
middle                ``lsq_lq`` and ``lsq_sq``, with their comparators
                      sliced by entry
north band            port registers and result registers under their pins
south, over the row   read and correct stages of each macro group, write
                      registers of ``lsq_sdata``
east                  ``lsq_csr``, ``lsq_events`` and the crossings
====================  ======================================================

The zones are not placement constraints. Global placement, which is
timing-driven and reads the nets of the ports, puts the load queue west
of the store queue, near the load ports and macro groups that it serves,
and ``lsq_csr`` beside the APB pins on the east edge. A region that held
the load queue in the middle lengthened the placed wires by 55% (the run
record of routing, section 10).

One group is placed by the flow. The registers of the west outputs (IDs
and credits), and the gates between them and their pins, are moved to
their pins' rows at the west edge after global placement. Left free, they
stood beside the tails and the drain that feed them, up to 320 um east of
their pins, and the reset path to the credit outputs missed its budget
(the run record of routing, section 15).

6.4 Pins
--------

Pins are placed by edge as below, in the order listed, west to east on
the north and south edges and south to north on the west and east edges.
The figures assume a spacing of three tracks (0.144 um), on M5 for the
north and south edges and on M4 for the west and east edges.

=====  ==========================================  =====  =====  ============
Edge   Ports in order                              Pins   Layer  Edge use, um
=====  ==========================================  =====  =====  ============
north  ``ld0``, ``fwd0``, ``ld1``, ``fwd1``,       716    M5     103 of 270
       ``sta0``, ``sta1``, ``std0``, ``std1``,
       ``ld2``, ``fwd2``
south  ``drn``, ``core_rst_ni``, ``core_clk_i``,   132    M5     19, in the
       ``flush``                                                 gap
west   ``ret``, ``cred``, ``disp``                 256    M4     37 of 68
east   ``apb``, ``scan_en_i``, ``test_mode_i``,    113    M4     16 of 68
       ``scan``
=====  ==========================================  =====  =====  ============

The west edge is the densest, at 54% of its length.

6.5 Layers
----------

Signals are routed on M2 to M7 and the clock on M4 and above. Power uses
M1 and M2 followpin rails and straps on M8 and M9, joined by via stacks,
and no other power shape lies on M1 to M7. The block's supply pins are its
M9 straps. The macros block M1 to M3 completely and M4 except at their
pins, and their supply bars on M4 are joined to the M8 straps above them
by via stacks.

7 Power grid and IR drop
========================

The followpin rails on M1 and M2 feed the cells, and straps on M8 and M9
spread the supply over the strip. The M9 straps run north to south across
the full height and are the block's supply pins. They stand in pairs, a
VSS strap and a VDD strap 0.8 um east of it, 0.4 um wide, one pair every
6.21 um. A rail takes its current only through the via stacks under the
M9 straps of its net, so the pitch sets the drop along the rails. The
pitch is a thirteenth of the 80.73 um between macro groups, which puts a
pair near the middle of every hold buffer channel between facing macros,
whose rails are only 4.2 um long. Every rail reaches the M9 straps of its
net by a via stack of three cuts a layer (one on V5, as the kit's rule
allows), and those stacks pass through M8. The marker stage of the flow
takes out a stack where the router leaves a short between a signal and
its M3 pad, and that rail is then fed by its stacks under the next straps
of its net. The final database of pass 20 holds 14,375 rail stacks, and
lacks three (route record, section 27).

The M8 straps are 0.4 um wide, each centred on a rail of its own net, so
that the stacks of the other net's rails, one row away, pass beside them.
Above the macro row they stand one pair every 2.7 um. Over the macro row
each M8 strap lies on the rail of its net nearest to one of the macros'
M4 supply bars, which joins 8 of the 11 bars of each net on every macro.
Single-cut via stacks every 0.128 um along each joined bar reach from M4
to the strap. A stack the length of a bar would draw M7 wider than the
kit's deck allows.

The specification allows a static drop of 3% per rail at the cells, with
1.5 mW for each macro. In a hierarchy the drops of the levels add, because
the chip's grid drops between the bumps and the block's straps before the
block's grid drops between the straps and the cells. On ASAP7, where M9
has about 0.4 ohm a square, a chip grid with bumps 50 um apart was seen to
drop 1.3% to 2.7% at the straps, depending on how the bumps land on them.
The block's share is therefore 1% of the supply (7 mV at the typical
corner's 0.70 V), the sign-off limit, measured from its M9 straps with the
standard cells' power from the activity of the workload run.

8 Clocks and reset
==================

8.1 Core clock tree
-------------------

``core_clk`` enters at the middle of the south edge. A root buffer in the
middle of the strip drives a binary trunk of ``BUFx16f`` cells, three
levels deep, whose eight ends stand at the middle of eight equal slices
of the strip. The free flops of a slice hang on its trunk end, which
roots a local tree. The clock gates of a slice are fed from a gate tap on
the first trunk level, which makes up for the delay of the gate itself.
Trunk buffers and taps are fixed where they are placed. After the local
trees are built, delay buffers are put in front of each branch and leaf
group whose mean arrival is early, up to a ceiling that keeps the latest
flop inside the insertion limit. The
specification allows at most 350 ps of insertion delay at every flop and
macro clock pin, and at most 80 ps of skew, at the slow corner. On this kit
a tree of ``BUFx12`` cells, with its wires estimated on M5, gave about
300 ps at a similar size in LVT, so the trunk has about 50 ps of margin.
The clock slew limit is 60 ps at the typical corner.

8.2 Clock gates
---------------

Clock gates sit on entry groups and wide pipeline stages, with
``scan_en_i`` as their test enable. Reset holds the gates open, so gated
flops see their synchronous reset. Each gate is sized to the number of
flops that it drives, because ``ICGx1`` meets the 60 ps slew limit only up
to about 12 flops. The sizes below keep the slew within the limit at the
typical corner, with each gate loaded to 80% of its 60 ps load and 0.53 fF
for each flop and its wire.

==============  ===========================  ===========
Gate            Load at 60 ps slew, fF       Flops
==============  ===========================  ===========
``ICGx1``       7.7                          12
``ICGx3``       22.8                         34
``ICGx4``       30.1                         45
``ICGx5``       36.5                         55
``ICGx6p67DC``  51.4                         78
``ICGx8DC``     61.5                         93
==============  ===========================  ===========

No buffer is placed below a gate. A gate of the RTL that clocks more
flops, or flops further apart, than one copy can drive is cloned, so that
each copy drives at most 24 flops within 25 um, and is sized by the table
above. The table ignores the wire, so a copy is then sized up while the
slew at its slowest register clock pin, estimated at the slow corner, is
over 62 ps. The typical corner's 60 ps limit is 92 ps at the slow corner
(the ICGx4's slew ratio of 1.53 at 23 fF), and 62 ps leaves room for the
48% by which routed gate outputs exceeded their estimates in pass 12 of
the layout runs. A buffer below each gate
would put about 75 ps more on the gated branches and break the 80 ps skew
limit.

8.3 Macro clocks
----------------

Each macro has a read clock and a write clock, both on ``core_clk``, and
the macros' clocks are not gated. Their clock pins are taken off the tree
while it is built and are then joined to the taps of the registers that
drive them, so that a macro and its drivers are clocked together. The
macros' only timing view is typical. Their clock-to-data of 218 ps, with
the 10% derate that applies to such a view, gives 240 ps, which stands for
their internal latency in the timing budgets and the clock report
(estimate). Each macro input has a hold requirement of 50 ps at all
corners, which costs hold buffers at the fast corner (section 10.2).

8.4 APB clock and crossings
---------------------------

``apb_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. The only
crossings are inside ``lsq_csr``, through ``lsq_sync`` instances, and the
two reset synchronizers. Counters and the error log stay in the core
domain and are read over APB as snapshots through a request and
acknowledge handshake, because up to 25 core events can occur in one APB
cycle.

8.5 Reset
---------

Each reset asserts asynchronously and is released through
``lsq_reset_sync`` in its domain. What each domain does during and
after a reset of that domain alone is given in the interface specification, section
7. Each flop has a synchronous reset or none, except the two flops of
each reset synchronizer, so all other flops can be scanned. Each valid
and ready output, the slot valid bits of ``disp_id_o`` and the credit
outputs are gated by ``core_rst_ni`` itself, so they fall as soon as the
reset does.

The synchronized core reset is registered once more before it fans out to
every flop of the core domain. Counted from edge *e*, at which the
synchronizer's first stage takes ``core_rst_ni`` high, the synchronizer
releases at edge *e* + 1 and the internal reset ends at edge *e* + 2. The
ready registers and the credit registers take their first values from the
synchronizer output at edge *e* + 2, so their outputs never wait on the
large reset net. The ready outputs are high from cycle *e* + 3, and in that
cycle the block returns 128 credits of each kind to a dispatcher that has
restarted from zero.

9 Timing budgets
================

A core cycle is 1,176 ps. The specification's setup uncertainty of 35 ps
leaves 1,141 ps, and with the 5% late derate on cells and nets about
1,087 ps of delay fits in a register-to-register path. Port delays count
from the mean clock arrival at the registers, so the insertion delay does
not enter a port budget, but the spread of the port registers around that
mean does. The budgets below follow.

==========================================  ==========  ===========================
Path                                        Budget, ps  Consequence
==========================================  ==========  ===========================
``ld``, ``sta``, ``std`` inputs, 530 ps     611         registered on entry, no
                                                        logic in front
``disp``, ``ret`` inputs, 650 ps            491         registered on entry
``ld``, ``sta``, ``std`` ready outputs,     611         ready leaves a register
530 ps
``fwd`` outputs, 590 ps                     551         result register, then only
                                                        the route to the pin
``drn`` outputs, 470 ps                     671         drain register
``flush``, ``disp_id_o``, ``cred``          491         output registers
outputs, 650 ps
APB ports, 4 ns of 10 ns                    5,965       registered in ``lsq_csr``
macro read in load cycle 4                  821         route and live-value
                                                        select, word registered
                                                        as read (estimate)
==========================================  ==========  ===========================

A 530 ps input budget leaves about 600 ps between the pin and the first
register, which holds no more than the input route and the register's
setup. The store queue search alone, 32 address compares and a
youngest-older select, is far longer, so each port is registered on entry
and the search starts in cycle 1. Ready outputs are held to the same
530 ps, so ready is registered and never depends on the payload presented
in the same cycle.

The macro read path starts at the macro's clock pin. Its clock-to-data of
218 ps x 1.1 = 240 ps and up to 80 ps of skew between the macro and the
capturing registers leave 821 ps, or about 780 ps after the derate, for
the route out of the macro row and the live-value select (estimate). The
selected word is registered as read at the end of cycle 4, and the SEC-DED
correction and the byte merge follow in cycle 5, so the decoder is kept off
the macro path.

The reset gate on the valid and ready outputs is the block's only path
from an input port to an output port. Held to the port budgets, with
470 ps on ``core_rst_ni`` as an unlisted port, it would have 141 ps to the
ready outputs, 81 ps to the ``fwd`` valid outputs and 21 ps to
``flush_valid_o``, the slot valid bits of ``disp_id_o`` and the credit
outputs, which lie 135 um from the reset pin. ``core_rst_ni`` is therefore
constrained as an asynchronous input, bound by a maximum delay of one core
period and with no hold check. The outputs fall within that bound of the
reset reaching the pin.

Hold is judged with 8 ps of uncertainty. At the fast corner a scan flop's
clock-to-output is about 31 ps, and a small buffer adds 12 to 14 ps. A
macro input needs 50 ps of hold and the uncertainty, so a macro clocked up
to 30 ps after its driver lacks about 60 ps after the early derate, about
five buffers.

10 Cells, hold and scan
=======================

10.1 Threshold voltages
-----------------------

Flops and clock buffers are LVT. Logic uses LVT and SLVT, with SLVT at
most 28% of the cells. On this kit a multiplier array closed at 800 ps
with 16% SLVT, so at 1,176 ps the share is expected to stay well under the
limit.

10.2 Hold buffers
-----------------

Hold buffers must stay under 10% of the standard-cell area. The estimate
below counts five buffers on each macro input and, for the scan shift
paths, the rate that this kit showed, about 0.28 a flop. It rests on the
macros' typical-only view (estimate).

=================================  ========  ===================  ================
Source                             Buffers   ``HB1xp67``, um2     ``BUFx2``, um2
=================================  ========  ===================  ================
macro inputs, 16 x 104 x 5         8,320     485                  607
scan shift paths, 10,500 flops     2,900     169                  211
total                              11,220    654                  818
=================================  ========  ===================  ================

The standard-cell area of 6,980 um2 at synthesis grows by 8 to 24% up to
routing, so 10% is 750 to 870 um2. With ``BUFx2`` alone the estimate
reaches that limit. The macros' clock pins therefore hang on the register
taps (section 8.3), which on this kit halved the hold buffers of a design
with scattered SRAMs, together with the clock wire setting of section 8.1.
If the measured share still nears 10%, the ``HB1xp67`` delay cells, which
the platform excludes by default, are released for hold repair.

10.3 Scan
---------

Every flop except those of the reset synchronizers is a scan flop. The
flow stitches 16 chains by location after global placement, from
``scan_in_i[k]`` to ``scan_out_o[k]``. Chains 0 to 14 run through the core
domain and chain 15 through the APB domain. No chain crosses a clock
domain, so none needs a lockup latch, and no chain ends on the first stage
of a synchronizer.
With about 10,500 flops a core chain holds about 690 flops, which shift in
about 7 us at 100 MHz. In shift mode both clocks run at 100 MHz with
``scan_en_i`` and ``test_mode_i`` high, and each port has a budget of
4 ns.

11 Verification
===============

The protocol of IDs, binding, replay, forwarding, violation flush and drain
is model-checked in Murphi, in one model of the messages between the block
and its neighbours and one of the load and store pipelines cycle by cycle.
Both run with ``make model``. They are described in *LSQ protocol models*.

A SystemVerilog reference model predicts every ID, credit, result, flush
and drain from the interface specification. The self-checking testbench
drives the block's ports, asserts the contract of the interface
specification, section 5, on its drivers, and compares each output with
the reference model. Its twelve runs are ``test=workload``,
``test=random`` with seeds 1 and 2, ``test=pools``, ``test=wrap``,
``test=race``, ``test=overlap``, ``test=drain``, ``test=flush``,
``test=errors``, ``test=reset_core`` and ``test=reset_apb``. What each
covers is given in *LSQ test plan*. The workload run prints the throughput
and latency figures of section 4.2 and gives the activity for the power
analysis.

The block is signed off by the installed ``signoff`` command, configured
for this block in ``signoff/lsq.toml`` with the specification's limits. It
checks the testbench on RTL and netlists, equivalence, crossings, timing
in both modes at the slow and fast corners, the layout, the power grid and
IR drop, and the DRC and LVS decks. No layout figure of this document has
been measured yet. Those that rest on the macros' typical-only view stay
estimates after layout too.

12 RTL freeze
=============

The RTL was first frozen at commit ``42fd749``. The first full layout
passes called for no change to it: the clock tree database met setup
within 15 ps and hold at both corners after repair, its netlist passed
equivalence with the synthesized netlist and with the RTL, the structure
and crossing checks, and all twelve bench runs in gate-level simulation.

The routed layouts then missed setup on the store queue search, by 319 ps
in pass 3 and 201 ps over 699 endpoints in pass 4, all from the load port
registers through the address compare, the age compare and the youngest
select into one register (the run records of routing, sections 7 and 8,
and of the store queue search). The search was therefore cut in two: the
candidates are registered at the end of cycle 1 and the youngest one is
picked in cycle 2 (section 4.1). Ports, latencies and the behaviour at the
ports are unchanged, and the bench, the coverage and the mutation checks
were run again on the new RTL. Since no released database rests on the
first freeze, the change is made to ``rtl/`` itself and the RTL is frozen
again with it.

The RTL of release 1.2 (commit ``fe8df6c``) was frozen again for three
faults that tests written from the interface specification showed at its
ports: an APB access could complete at an APB edge while ``apb_rst_ni``
was low, an INJECT write cut off by the APB reset still armed its error,
and the entry kept in each pool served the oldest operation even when that
operation was already bound (section 2.2, the interface specification,
sections 4.3, 4.8 and 7). The same release's power grid carries supply
straps on M5 and misses the block's share of the IR-drop limit (sections
6.5 and 7), so its layout is rebuilt with a new grid, which an ECO on its
routed database cannot carry. The repaired RTL is therefore frozen in
``rtl/`` itself, and release 1.2 stays buildable from its own commit.

A later change to ``rtl/`` needs a reason from a report, a review finding
or a failing test. Once a release rests on the RTL, it is made as an ECO:
the frozen RTL and scripts stay as they are, so that ``make`` rebuilds the
frozen database, and the change is a patch under ``eco/`` that ``make``
applies to a copy. A change that needs a new layout anyway freezes the RTL
again, with its reason stated in this section.
