.. ===========================================================================
.. sq_search.rst
.. Store queue search cut in two
.. ===========================================================================

=============================
Store queue search cut in two
=============================

1 Finding
=========

Compare, age and youngest select of the store queue search ran in one
cycle, from the load port registers (``ld_addr``, ``ld_mask``,
``ld_boundary``) into the one-hot register ``u_sq.youngest_q``. On the
routed databases, with sign-off's extraction, this was the worst path of
the block in both full passes (``route.rst`` sections 7 and 8)::

    pass 3   setup -318.9 ps at SS, 437 endpoints
    pass 4   setup -201.0 ps at SS, 699 endpoints, total -38.8 ns

Both routes still held the router's violations and its detours, so the
routed figures overstate what a clean route would give. The pass 4
database itself was no longer at hand, so its flow was run again from
synthesis to global route (the same commit, ``b16bd92``), and it gave the
same figures as pass 4 at each stage: -11.0 ps after the clock tree and
-80.1 ps at global route, with 143 overflows. At global route the worst
path is not the search but the drain's ready input (``drn_ready_i`` to
``drain_id``, -80.1 ps). The search misses there on 4 of its 96
endpoints, by 16.7 ps at most (total -47.3 ps). The worst of them, split
into cell and wire delay, with the placed location of each cell::

       arrival  delay      pin                            location, um
       462.3     0.0  start ld_boundary[3]/QN
       564.8    69.4  cell  _100538_/Y   INVx4            (132.0, 79.9)
       629.1    44.3  cell  wire3859/Y   BUFx16f          (186.9, 79.9)
       703.6    40.2  cell  load_slew3857/Y BUFx16f       (224.6, 79.7)
       ...                  compare, 5 cells              (228, 75 to 77)
       909.8    66.5  cell  _103374_/Y   NAND2x1          (229.4, 66.4)
      1062.7   144.1  cell  _103412_/Y   NAND3x1          (286.6, 66.2)
      1163.3    81.7  cell  _103413_/Y   NOR2x1           (204.2, 65.6)
       ...                  3 buffers, then the select    (186 to 200, 46 to 66)
      1391.0     1.3  wire  u_sq.youngest_q[8]/D           (186.7, 47.0)
    cell delay 788.0 ps, wire delay 140.7 ps

The load port register sits under its pin on the north edge, and the
search fans its bits out over the 32 entries, which global placement
spread between x = 180 and 320 um. The age compare of the path was
placed 60 um east of the entry it serves and then returns, and the
cells on that detour carry most of the load-dependent delay. Of the 929
ps from the register to the endpoint, 141 ps is wire, and most of the
788 ps of cell delay is buffering and the loads of long nets.

2 Decision
==========

The search is cut in two in the RTL rather than left to a clean route
and an ECO. At global route the search was 16.7 ps short, and each
detour of the router cost it far more. A cut gives a whole cycle of
margin that no layout change gives. The candidates (older, overlapping
stores) and the covered bytes are registered at the end of load cycle 1,
and the youngest candidate is picked in cycle 2, before its fields are
read as before. Ports, latencies and the behaviour at the ports are
unchanged, so the reference model and the bench stay as they are.

The first form of the cut read the age order in force in cycle 2. Its
first placement missed setup by 288 ps on a new path, from the bind ports'
registers (``u_sq.binding_port_q``) through the order update, the select
and ``y_blocked`` into the load queue's flush select
(``u_lq.flush_entry``)::

    start                    end                    endpoints  slack ps  depth
    u_sq.binding_port_q[*]   u_lq.flush_entry[*]    32         -288.1    33
    u_sq.binding_port_q[*]   flush_payload_o[*]     10         -271.9    32
    u_sq.binding_port_q[*]   u_lq.forwarded_q[*]    256        -210.1    27

The select now reads the order register ``order_q``, which holds the
order of cycle 1. Between two entries valid in cycle 1 it equals the
order in force in cycle 2, since only free entries are bound, and it
keeps the bind ports' fanout off the path. This is also the order that
the one-cycle search used.

3 Checks
========

On the RTL with the registered order, all twelve bench runs pass (16 of
16 items), and on the first form of the cut coverage passed and the
mutation check caught 29 of 30 and 19 of 20 mutants. Its new survivor,
``|binding_port_q[i]`` stuck at 0 in the order update, is a weakness of
the bench that the change did not cause: no run rebinds the lower-index
entry of a pair younger than the other while both hold stores to the same
bytes. The specification's cycle table (section 4.1) and RTL freeze record
(section 12) name the change. The layout figures of the new RTL are in
``route.rst`` section 9.
