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

2 Checks
========

The outputs below are compared in every cycle outside reset. Section
numbers refer to the interface specification. Each difference is printed on
a line that starts with ``MISMATCH`` and gives the cycle, the port and the
expected and seen values, and the run then ends with ``BENCH FAIL``. A
violated contract assertion stops the run at once with ``$error``.

==================================  =========================================================
Output                              Check
==================================  =========================================================
``ldP_ready_o``                     exact, from the results outstanding on the port (4.6)
``staQ_ready_o``                    exact, from free entries and pending binds (4.8)
``stdQ_ready_o``                    high in every cycle outside reset
``fwdP_valid_o`` and payload        exact cycle, status, forwarded mask and data
``flush_valid_o`` and payload       exact cycle, ID and port bits, including replacement
``disp_id_o``                       valid bits in every cycle, every field of valid slots
``cred_load_o``, ``cred_store_o``   exact count in every cycle
``drn_valid_o`` and payload         order, address, mask and data under the mask, only for a
                                    committed store with data, and held while not ready
counters and ``ERRLOG``             exact values read over APB with the core idle
``INJECT``                          the bits last written, zero after an APB reset
==================================  =========================================================

A drain may come at any time after its store is committed, but a committed
store with data that waits more than 12 cycles with ``drn_ready_i`` high
fails the run. The ``ERRLOG`` syndrome depends on the columns of the code,
so it is checked for being non-zero and the same for every error of one
kind. In reset every ready and valid output must be low from the instant
``core_rst_ni`` falls, and credits and slot valid bits must be zero from
the third edge of the reset. The first cycle with ready outputs high after
a core reset must return 128 credits of each kind, and it must come within
eight cycles of the release.

The contract assertions cover rules 1 to 8 of section 5. Rule 1 is checked
for operations that were refused or that replayed, since the testbench
alone knows when an address becomes available. Rule 9 is met by the
dispatcher, which counts a group presented in a flush transfer cycle as not
dispatched.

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
``test=pools``             LQ filled by younger loads while the oldest      R1, S1, S3, two loads
                           arrives late, SQ bursts with the oldest store    bind with one unreserved
                           last, with exactly one unreserved and the        entry left
                           reserved entry free, and the refused oldest
                           store moved to the other port
``test=wrap``              full load and store windows in turn, IDs         ID wraparound
                           wrapping several times
``test=race``              load to the bytes of an older store accepted     R3, R6, load and older
                           -2 to +2 cycles from the store address, and      store address at one
                           all 80 orders of loads, stores and empty slots   edge
                           in a dispatch group
``test=overlap``           partial overlaps of one, two and three older     R4
                           stores, and late store addresses after a
                           partial forward
``test=drain``             drain held 20 cycles while a younger load        R10, S2, bind and free
                           forwards from it, and drain, free and rebind     of one entry, drain and
                           while a load that selected the entry is in       forward of one entry
                           flight
``test=flush``             violations on both store ports in one cycle,     S4, S5, two violations in
                           older and younger violations while a flush       one cycle, a flush and a
                           waits, operations and a dispatch group in the    squashed operation, a
                           transfer cycle, retirement held back             flush and a dispatch group
``test=errors``            single, double and both-bit injection,           R8, store data and error
                           forwarded to three ports and drained, both       injection
                           data ports in one cycle, and every counter
                           after traffic
``test=reset_core``        core reset between edges in mid-traffic, APB     R7
                           accesses during it, every port in the first
                           cycle after it
``test=reset_apb``         APB reset during a counter read in mid-traffic,  APB reset alone
                           and an access in the first APB cycle after it
=========================  ===============================================  ==========================

R2 is covered by the contract assertion on store data in every run. R9 is
a clock tree case and has no testbench run.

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
drain data outside the store's mask                 not judged
``ERRLOG`` after a core reset                       not judged until the next error
the first APB access after a core reset ends        either an error with data zero or a value no
                                                    larger than the model's count
an operation discarded at a flush transfer edge     counted in ``LOADS`` or ``STORES``, since it was
                                                    accepted
==================================================  ===============================================
