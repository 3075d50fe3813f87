.. ===========================================================================
.. test_plan.rst
.. Testbench runs of lsq and what each covers
.. ===========================================================================

=========================================
LSQ allocation and forwarding: test plan
=========================================

1 Testbench
===========

The block is verified by a self-checking testbench written from the
interface specification alone. The testbench plays every neighbour of the
block: the dispatcher, the three load and two store address units, the
store data units, the reorder buffer, the cache side of the forward ports,
the L1 store buffer and the APB master. A reference model follows the same
inputs cycle by cycle and predicts every output of the next cycle, and the
testbench compares the design with it at every rising edge of ``core_clk``.
The design stands once as ``dut`` and is never probed inside.

The testbench files are compiled after the RTL and the macro model, in the
order below.

======================  ================  ==============================================
File                    Module            Function
======================  ================  ==============================================
``tb/lsq_ref.sv``       ``lsq_ref``       reference model of every output and register
``tb/lsq_contract.sv``  ``lsq_contract``  assertions of the address unit and reorder
                                          buffer contract on the testbench's drivers
``tb/lsq_tb.sv``        ``lsq_tb``        clocks, resets, stimulus, comparison, runs
======================  ================  ==============================================

The model takes its sizes from ``lsq_pkg`` (``LQ_ENTRIES`` and
``SQ_ENTRIES``), so it follows the load queue depth when that is retuned.
The core clock period comes from ``+period_ns`` and the APB clock runs at
10 ns with a 3.331 ns phase offset, so that the two clocks never align.

Every address carries upper bits 43:24 taken from one of eight bases, which
are drawn from the run's seed in complementary pairs, so that each upper
bit is set in half of the bases. The base is chosen by the low address
bits, so loads and stores to one address still meet. Payloads of idle
ports and the empty slots of ``disp_slot_i`` carry random values with
their valid bits low.

2 Checks
========

The outputs below are compared in every cycle outside reset. Section
numbers refer to the interface specification. Each difference is printed on
a line that starts with ``MISMATCH`` and gives the cycle, the port and the
expected and seen values, and the run then ends with ``BENCH FAIL``. The
first 60 differences are printed, and every failed case, whose line names
the case after the word ``scenario``. A violated contract assertion stops
the run at once with ``$error``.

==================================  =========================================================
Output                              Check
==================================  =========================================================
``ldP_ready_o``                     exact, from the results outstanding on the port (4.6)
``staQ_ready_o``                    exact, from free entries, pending binds and refusals (4.8)
``stdQ_ready_o``                    high in every cycle outside reset
``fwdP_valid_o`` and payload        exact cycle, status, forwarded mask and data
``flush_valid_o`` and payload       exact cycle, ID and port bits, including replacement
``disp_id_o``                       valid bits in every cycle, every field of valid slots
``cred_load_o``, ``cred_store_o``   exact count in every cycle
``drn_valid_o`` and payload         exact cycle from the pick rule (4.7), every payload bit,
                                    and held while not ready
counters and ``ERRLOG``             exact values read over APB with the core idle, bounds
                                    read in traffic, the log of errors at one edge, and
                                    every ``ERRLOG`` bit zero until an error is logged
``INJECT``                          the bits last written, zero after an APB reset
==================================  =========================================================

Every load queue entry must hold the mask, ID and store boundary of the
load that binds it, taken from the port that presented that load (section
4.3), also when the load binds its entry again by ID. The model keeps these
fields for each load ID, so a field taken from another port shows at a
later store as a missing or false flush, or through the boundary as wrong
``cred_store_o`` values and store IDs after the flush.

The model picks a store for the drain in the cycle that section 4.7 gives,
with at most three picked stores waiting, and expects it on ``drn`` from
the third cycle after the pick. The ``ERRLOG`` syndrome depends on the columns of the code,
so it is checked for being non-zero and the same for every error of one
kind. In reset every ready and valid output must be low from the instant
``core_rst_ni`` falls, and credits and slot valid bits must be zero from
the third edge of the reset. The first cycle with ready outputs high after
a core reset must be cycle *e* + 3 of section 7 and return 128 credits of
each kind. While ``apb_rst_ni`` is low, ``apb_pready_o`` and
``apb_pslverr_o`` must be low 1 ps after it falls and at every rising edge
of the APB clock, in every run.

The model counts FORWARDS, REPLAYS, CORRECTED and UNCORRECT, and updates
``ERRLOG``, at the transfer of each result and drain. Of several errors at
one edge it logs the drain's, else that of the lowest numbered ``fwd``
port (section 8). A counter read in traffic must lie between the model's
count ten cycles before the access begins and its count when the access
ends.

The contract assertions cover rules 1 to 8, 10 and 11 of section 5. Rule 1
is checked for operations that were refused or that replayed, since the
testbench alone knows when an address becomes available. Rule 4 is checked
for a load presented after its result and after its retirement, until
dispatch returns its ID again. A load presented before its ID is returned,
which happens only in the first cycle after a core reset, has its boundary
checked against rule 10 when the ID comes back. Rule 9 is met by the
dispatcher, which counts a group presented in a flush transfer cycle as not
dispatched.

Each assertion of rules 4 (after retirement), 10 and 11 is shown to stop a
run whose stimulus breaks the rule once. The plusarg ``+bad`` makes the
break at the first chance from cycle 300, in one of the runs below.
``make contract`` repeats these runs from the bench that signoff built
last (``CONTRACT_OUT``, by default ``build/signoff/bench``), and each must
end on its own assertion. CI does the same on the bench of the mutation
check.

======================================  ===========================================  ========
Plusargs                                Break                                        Rule
======================================  ===========================================  ========
``+test=random +seed=1``                the load retired last presented again on an  4
``+bad=retired_load``                   idle ``ld`` port
``+test=random +seed=1 +bad=boundary``  a new presentation of a load with its         10
                                        boundary plus one
``+test=reset_core``                    the same for a load presented in the first   10
``+bad=early_boundary``                 cycle after a core reset, before its ID is
                                        returned
``+test=random +seed=1``                the store address on ``sta0`` presented on   11
``+bad=store_twice``                    ``sta1`` too
``+test=random +seed=1``                the store data on ``std0`` presented on      11
``+bad=data_twice``                     ``std1`` too
======================================  ===========================================  ========

3 Runs
======

Each run is one entry of the sign-off bench list, ends with ``BENCH PASS``
when nothing failed, and has a watchdog of 30,000 core cycles. The table
gives what each run drives and the review case (see *LSQ allocation and
forwarding: review*) or the collision case of the interface specification,
section 6, that it shows.

=========================  ===============================================  ==========================
Run                        Stimulus                                         Case shown
=========================  ===============================================  ==========================
``test=workload``          1,100 cycles of three loads and one store a      R5, forward and drain of
                           cycle with forwards from older stores, then a    one entry
                           burst of two store addresses and two store
                           data a cycle from an empty SQ until the first
                           refusal
``test=random +seed=1``    random loads and stores over 6 or 48 addresses,  two loads select one
                           late addresses, late data, back-pressure on      entry, load and store
                           ``fwd``, ``drn`` and ``flush``, withdrawals      data of its source meet
``test=random +seed=2``    the same with heavier stalls and slower          violation while a flush
                           retirement                                       waits
``test=pools``             the kept LQ and SQ entries taken by the oldest   R1, S1, S3 and their
                           unbound load and store while the oldest load     counterexamples, two
                           replays or the oldest store is held, and         loads bind with one
                           refused to younger ones (see below), LQ filled   unreserved entry left
                           by younger loads while the oldest arrives late,
                           the sequences of R1, S1 and S3 from exactly
                           three free SQ entries, SQ bursts with the
                           oldest store last, with exactly one unreserved
                           and the reserved entry free, and the refused
                           oldest store moved to the other port, with
                           store IDs on both sides of 128, and the SQ
                           filled from ``sta0`` alone and from ``sta1``
                           alone
``test=wrap``              full load and store windows in turn, IDs         A4, ID wraparound
                           wrapping several times, then every LQ entry
                           filled once and 320 loads at low occupancy, so
                           each load ID returns while its old entry is
                           free
``test=race``              load to the bytes of an older store accepted     R3, R6, load and older
                           -2 to +2 cycles from the store address, a load   store address at one
                           forwarding from a younger store while an older   edge, macro write and
                           store address arrives -2 to 0 cycles later, in   read on one edge
                           30 LQ entries in turn, store data -1 to +2
                           cycles from its load, and all 80 orders of
                           loads, stores and empty slots in a dispatch
                           group
``test=overlap``           partial overlaps of one, two and three older     R4 and its
                           stores, late store addresses after a partial     counterexample, age of
                           forward, the R4 sequence with the older          SQ entries in the search
                           store's address and data late, and 62 pair
                           rounds in which two older stores overlap each
                           load in every ordered pair of SQ entries
``test=drain``             drain held 20 cycles while a younger load        R10, S2, A1, bind and
                           forwards from it, the older of two covering      free of one entry, drain
                           stores drained zero to two cycles after the      and forward of one entry,
                           load behind 0, 7 or 14 held stores, drain,       age of SQ entries bound
                           free and rebind while a load that selected the   again
                           entry is in flight, with the entry moved by
                           held stores, and two rebind walks of 66 stores
                           through 30 SQ entries
``test=flush``             violations on both store ports in one cycle,     S4, S5 and their
                           older and younger violations while a flush       counterexamples, two
                           waits, operations and a dispatch group in the    violations in one cycle, a
                           transfer cycle, a store dispatched one cycle     flush and a squashed
                           before it, retirement held back, 40 rounds with  operation, a flush and a
                           every LQ entry in use, in which one-byte stores  dispatch group, entry
                           find the loads youngest first while the flush    fields from the binding
                           waits, a load that binds its entry again by ID   port, a load bound again
                           while a flushed load with that ID and another    by ID and an older store
                           mask and boundary stays in the register of an    address at one edge
                           idle ``ld`` port, for each port, and a load
                           that binds its entry again by ID after a replay
                           while an older store address on its bytes is
                           accepted at the same edge or one edge later, in
                           three entries for each port, and eight source
                           rounds in which every SQ entry is the source of
                           a forward and a late store on its bytes must
                           flush or keep the load
``test=errors``            single, double and both-bit injection,           R8, store data and error
                           forwarded to three ports and drained, both       injection, errors at one
                           data ports in one cycle, an armed double-bit     edge (section 8)
                           error replaced by a second write, the error
                           log read after a corrected forward on ``fwd1``
                           or ``fwd2`` alone and before the drain, errors
                           of two or three ``fwd`` ports and of the drain
                           at one edge, every counter in traffic, and
                           every counter after traffic and after the
                           errors at one edge
``test=reset_core``        a double-bit error logged, then a core reset     R7, core reset alone
                           between edges in mid-traffic, APB accesses
                           during it, a transfer on every address port
                           and an APB read in the first cycle after it,
                           ``ERRLOG`` zero after it, then 46 core resets
                           in traffic with a counter read or an
                           ``INJECT`` write starting 25 ns after to 30 ns
                           before the reset, in steps of 2.5 ns
``test=reset_apb``         with the core idle, APB reset in the access      APB reset alone
                           phase of four kinds of access and in the
                           response cycle of eight ``INJECT`` writes, then
                           during a counter read in mid-traffic, and an
                           access in the first APB cycle after each reset
=========================  ===============================================  ==========================

R2 is covered by the contract assertion on store data in every run. R9 is
a clock tree case and has no testbench run. A2 is covered by the random
runs and by the flush rounds, whose loads bind out of ID order. The macro
model stops a run when a word is written and read on one edge, which is
the check of the race run's late store data and of R10.

Each reset is applied alone, in mid-traffic unless the table says
otherwise, and an access follows in the first cycle after it ends, in the
places below. The reset that is not
under test stays high throughout, and the outputs are compared in every
cycle outside the core reset.

=================================  ==============  ================================================
Case                               Run             Place
=================================  ==============  ================================================
core reset alone in mid-traffic    ``reset_core``  after 500 cycles of random traffic, a forwarded
                                                   double-bit error that ``ERRLOG`` must show as
                                                   valid and double, and 200 more cycles of
                                                   traffic, ``core_rst_ni`` falls 0.37 of a period
                                                   after an edge, every address port presents
                                                   random operations while it is low, and APB reads
                                                   of LOADS, ``ERRLOG``, ``INJECT`` and an unused
                                                   address must end with an error
transfer in the first cycle after  ``reset_core``  loads on ``ld0`` to ``ld2`` and stores on
the core reset                                     ``sta0`` and ``sta1``, presented with the IDs
                                                   that restart at zero, must be accepted at edge
                                                   *e* + 3, and store data on both ``std`` ports
                                                   and a dispatch group follow in cycle *e* + 4.
                                                   The first ready cycle is checked to be *e* + 3
                                                   after every core reset of every run.
APB access in the first cycle      ``reset_core``  a LOADS read is started at the first falling
after the core reset                               APB clock edge after the ready outputs rise,
                                                   and must end with an error and data zero or
                                                   with a count no larger than the model's
APB reset alone in mid-traffic     ``reset_apb``   in random traffic, after an injected error has
                                                   been used, ``apb_rst_ni`` falls 3.7 ns after
                                                   the first access-phase edge of a LOADS read,
                                                   which must be lost, and stays low for four
                                                   APB cycles while the traffic goes on
APB access in the first cycle      ``reset_apb``   ``apb_rst_ni`` rises 2.3 ns after an APB edge,
after the APB reset                                and an ``INJECT`` read whose setup phase ends
                                                   at the next APB edge must return zero without
                                                   an error
APB reset in the access phase      ``reset_apb``   with the core idle, the response of an
                                                   ``INJECT`` read (``INJECT`` holding 1), of a
                                                   read and a write of the unlisted address 0x04
                                                   and of a write of LOADS is registered, and
                                                   ``apb_rst_ni`` falls 6.9 ns into the first
                                                   access-phase cycle. The master keeps the access
                                                   up for four APB edges, then withdraws it, and
                                                   the same access after the reset must complete
                                                   normally, the ``INJECT`` read with zero
``INJECT`` write cut by the APB    ``reset_apb``   a write of 2 or 1 has its response ready in its
reset                                              second access-phase cycle, and ``apb_rst_ni``
                                                   falls 1, 3, 5, 7 or 9 ns (for 2) or 2, 6 or
                                                   8.5 ns (for 1) into that cycle as the master
                                                   drops the access. ``INJECT`` must then read
                                                   zero, and the next store data, forwarded to a
                                                   load on each ``ld`` port and drained, must
                                                   carry no error
=================================  ==============  ================================================

In the load queue cases of the pools run, store S is bound with its data
held, and load L0, the oldest load not retired, binds, replays on S's bytes
and is held back. ``LQ_ENTRIES`` - 2 younger loads then fill all but one
entry from the two other ``ld`` ports, since L0 waits on its own port
(section 5, rule 1), and the last of them is presented alone. Load U,
dispatched after them, is presented as below.

=====  ========  ==========================================  ========================
Case   U on      U presented                                 Result of U
=====  ========  ==========================================  ========================
0      ``ld1``   one edge after the last filler is accepted  binds the kept entry
1      ``ld2``   two edges after the last filler             binds the kept entry
0      ``ld0``   one edge after the last filler              binds the kept entry
2      ``ld1``   at the last filler's edge, that filler on   replay_entry, then binds
                 ``ld0``
3      ``ld2``   after load V, dispatched after U, which is  binds the kept entry
                 accepted one edge after the last filler
                 and must return replay_entry
=====  ========  ==========================================  ========================

In the store queue cases, store S0, the oldest store not drained, binds
with its data held, and younger stores fill the SQ from one ``sta`` port
until two entries are free. Store S1, older than those, is then presented
on the other port. Cases 0 and 2 fill from ``sta1`` and then from
``sta0``, and case 1 from ``sta1``.

=====  ==============================================  ==========================
Case   Stimulus                                        Result
=====  ==============================================  ==========================
0      S1 alone                                        S1 accepted after two
                                                       refusals
1      the youngest store presented on the filling     it is never accepted, S1
       port for 20 cycles, then S1 as well             is accepted after two
                                                       refusals, and the
                                                       youngest after S1
2      S0 also held back, then S0 and S1 presented     S0 accepted after two
       together                                        refusals and S1 after four
=====  ==============================================  ==========================

In the errors run's case of errors at one edge, four stores with errors
stay in the SQ: stores A and C with a double-bit error and B and D with a
single-bit error. In each of four rounds, loads on the ports listed read
them while every ``fwd`` port is held, and the ports are then opened
together, so that all results of the round transfer at one edge, which is
checked. In the last round the drain is held with A waiting on it and
opened for that edge alone. The error log is read after each round, with
the drain still held, and must name the store below. Each round's store
differs from the log before it and from the store of every other error of
the round.

=====  ========  ========  ========  =======  ========
Round  ``fwd0``  ``fwd1``  ``fwd2``  drain    Logged
=====  ========  ========  ========  =======  ========
1                B         C                  B
2      D         C         B                  D
3      C                   D                  C
4      B         D         C         A        A
=====  ========  ========  ========  =======  ========

B, C and D then drain. With the core idle, every register must equal the
model's, and FORWARDS, CORRECTED and UNCORRECT must have grown by exactly
10, 8 and 6 since the case began.

In each rebind walk of the drain run, 66 stores write every byte of one
doubleword, and a load of the whole doubleword follows each store in
program order. The first 30 stores fill the SQ from one ``sta`` port. From
then on each store is presented only after the oldest one has drained, so
30 entries stay in use, and drains are otherwise held. The load behind a
store is presented once that store's data has been accepted and must
forward all eight bytes from it, because that store is the youngest of the
stores the load finds. Each load thus ranks the entry of the newest store
against every other entry in use. After the fill, the first walk presents
two stores on ``sta1``, then 32 on ``sta0`` and the last two on ``sta1``,
and the second walk is the same with the ports exchanged. The interface
specification gives the entry choice only for the last free entry (section
6), where ``sta0`` is offered the lowest free entry and ``sta1`` the
highest. With that choice in every cycle, the first walk binds entries 31
down to 2, then 31, 30, 0, 1, 27 down to 2, 28, 29, 0, 1, 31 and 30. In
each walk the newest store then meets every ordered pair of entries. This
includes a lower entry that is drained and bound again by a younger store
while a higher entry keeps an older store to the same bytes, and the
reverse. The results are checked the same way if the design picks other
entries, and only this coverage is lost.

In each pair round of the overlap run, the 32 SQ entries form 16 pairs,
and each pair holds a one-byte store and a younger store of all eight
bytes to one doubleword of its own. Once the data of every store has been
accepted, a load of all eight bytes to each doubleword must forward the
younger store's data. Were the older store also taken for the youngest,
the load would replay for the byte outside that store's mask, and were it
taken alone, the load would replay as well. Round *r*, for *r* = 0 to 30,
pairs entry 31 with entry *r* and entry (*r* + *k*) modulo 31 with entry
(*r* - *k*) modulo 31 for *k* = 1 to 15. Each round runs twice, once with
the lower entry of each pair holding the older store and once with the
higher, so the rounds hold every ordered pair of entries once. Stores are
presented two a cycle, on ``sta0`` for the entries below 16 in rising order
and on ``sta1`` for the others in falling order. With ``sta0`` taking the
lowest free entry and ``sta1`` the highest, each store lands in its
planned entry, and the last two, for entries 15 and 16, are taken as the
oldest unbound stores after their refusals. Store retirement is held until
the loads have their results, so no store drains before its loads search.

Each source round of the flush run places 16 sources, stores of all eight
bytes, one a cycle on one ``sta`` port, so that with the design's choice
they fill entries 0 to 15 from ``sta0`` or 31 down to 16 from ``sta1``.
Each source has a doubleword of its own, and a load of all eight bytes
forwards from it. Then a one-byte store on that doubleword, adjacent to the
source in ID order, has its address accepted. In a flush round that store
lies between the source and the load, and it must flush the load. The late
stores go youngest first and one at a time, so each flush squashes only
cases already done. In a keep round the late store is older than the
source, and no load may be flushed. Pad stores bring the store tail to a
multiple of 32 before each round, and each source and its late store then
take the next two IDs, the source first in a flush round and second in a
keep round. The *k*\ th source placed thus has ID bits 4:1 equal to *k*,
or to 15 - *k* when the round places the sources in reverse, and bits 7:5
equal to the round's slot. The table below gives the round of each slot.
Each kind and port has two slots whose bits differ in every place, one
placed in order and one in reverse. In the flush rounds every entry's
source therefore has each ID bit clear at least once, and in the keep
rounds each of bits 7:1 set at least once. A source ID read with one bit
inverted shows as a missing flush where the bit is clear, and as a false
flush where one of bits 7:1 is set.

=====  ======  ========  ========
Slot   Kind    Port      Order
=====  ======  ========  ========
0      flush   ``sta0``  in order
1      flush   ``sta1``  in order
2      keep    ``sta0``  in order
3      keep    ``sta1``  in order
4      keep    ``sta1``  reverse
5      keep    ``sta0``  reverse
6      flush   ``sta1``  reverse
7      flush   ``sta0``  reverse
=====  ======  ========  ========

The results of the pair and source rounds are checked the same way if the
design picks other SQ entries, and only this coverage is lost.

In each flush round the load *k* places younger than the oldest is meant
for entry *e*\ :sub:`k`, and the store that finds it writes byte (*e*\ :sub:`k`
+ *r*) modulo 8 in round *r*. In the first eight rounds *e*\ :sub:`k` is
31 + *s* *k* modulo 32, with the stride *s* taking the odd values 31, 27,
1, 5, 13, 21, 9 and 17, and the loads are presented three a cycle on all
three ``ld`` ports in the order of *e*\ :sub:`k`, so that loads of one cycle
bind together. The other 32 rounds rely on the design's choice, the lowest
free entry on ``ld0`` and the highest on ``ld1``. Their loads are presented one a
cycle, on ``ld0`` in rising order for the entries below the oldest load's
entry, on ``ld1`` in falling order for those above it, and the oldest load
last, so that each load lands in its own entry. The order of entries from
the oldest load to the youngest follows the path *i*, *i* + 1, *i* - 1,
*i* + 2, *i* - 2, ... modulo 32 for *i* = 0 to 15, each path walked both
ways, and these paths hold every pair of entries once. The stores thus rank
every ordered pair of entries, and the store of entry *e* uses ``sta`` port
(*e* + *r* div 8) modulo 2, so that each entry meets each byte on both store
ports. The results are checked the same way if the design picks other
entries, and only this coverage is lost.

In the entry field cases of the flush run, a load with mask ``F0`` on one
``ld`` port is flushed and that port then stays idle. The flush hands its
ID to a new load with mask ``0F`` on the next port, whose boundary lacks a
bit of the old one. The new load replays twice for its source's data, so it
binds its entry again by ID. A late older store on bytes ``F0`` must not
flush it, and a late older store on byte 0 must, with the new load's
boundary deciding the squashed stores and the credits.

In the rebind cases of the flush run, a load first replays because the
data of its source has not been accepted, so it keeps its entry. Once the
data is accepted the load is presented again and binds that entry by ID,
and an older store address on its bytes is accepted at the same edge or
one edge later. The load did not replay the second time, so it must be
flushed, with the port bit of that store. Held loads go ahead of it on its
own port, 0, 10 or 21 of them on ``ld0`` and ``ld1`` and 0, 9 or 20 on
``ld2``, so that with the design's choice it binds entries 0, 10 and 21 on
``ld0``, 31, 21 and 10 on ``ld1`` and 1, 10 and 21 on ``ld2``. Every bit of
the entry index is thus seen both ways on each port. The held loads were
dispatched before both stores, so their boundary is older than the load's,
and a flush that took the boundary from another entry would squash the two
stores and return the wrong store credits. The results are checked the
same way if the design picks other entries, and only this coverage is
lost.

The interface specification leaves the choice of a free LQ entry to the
design (section 4.3), and no check of the testbench depends on it. The
coverage of the flush run's age walks and rebind cases, and of the race
run's late older stores in 30 entries, does depend on it: these cases
place loads in particular entries through the design's present choice
(``ld0`` the lowest free entry, ``ld1`` the highest, ``ld2`` the second
lowest while three or more are free). Under another choice every result
is still checked, and only this entry coverage is lost.

4 Figures
=========

The runs print the figures below as ``FIGURE`` lines for sign-off.

=============================  ========  ===========  =================================================
Figure                         Run       Required     Measured over
=============================  ========  ===========  =================================================
load_lookups_per_cycle         workload  at least 3   loads accepted in 1,100 cycles of full traffic
drains_per_cycle               workload  at least 1   drain transfers in the same cycles
store_addresses_per_cycle      workload  at least 2   store addresses from an empty SQ to the first
                                                      refusal
store_data_per_cycle           workload  at least 2   store data in the cycles that follow those
forward_latency_cycles         all       at most 6    longest acceptance-to-result time of a load with
                                                      its port ready and no older result overdue
=============================  ========  ===========  =================================================

The workload run is also the activity for power, and it has no idle stretch
longer than the few cycles in which the SQ empties before the burst.

5 Cases the specification leaves open
=====================================

The testbench takes the choices below where the interface specification
states no outcome.

==================================================  ===============================================
Case                                                Testbench's choice
==================================================  ===============================================
SQ entries squashed by a flush transfer at edge     ``staQ_ready_o`` is not judged in the cycles
*f*                                                 where freeing them at *f* or at *f* + 2 gives
                                                    different answers
a violation whose offender a flush transfer         dropped, while an offender older than the
squashed before it reached the flush register       flushed load is presented as usual
a load that finds no entry and is also blocked      ``replay_store`` is not judged
by an older store
drain data of a double-bit error                    data as read, with data bits 0 and 1 inverted
the first APB access after a core reset ends        either an error with data zero or a value no
                                                    larger than the model's count
an operation discarded at a flush transfer edge     counted in ``LOADS`` or ``STORES``, since it was
                                                    accepted
an APB access that meets the start of a core reset  either an error with data zero or a count no
                                                    larger than the model's as the reset fell, and
                                                    ``INJECT`` as the response implies
stores accepted at edge *n* and discarded by a      counted in *A* of the store address ready rule,
flush at that edge                                  as *B* counts them one edge later
==================================================  ===============================================
