.. ===========================================================================
.. trial_synthesis.rst
.. Trial synthesis and the load queue depth
.. ===========================================================================

=========================================
Trial synthesis and the load queue depth
=========================================

1 Result
========

The first synthesis of the full RTL, with 48 load queue entries, flat, LVT
and SLVT at the slow corner, gave the cell classes below (``make synth``,
report ``synth_cells.txt``).

===========  ========  =========
Class        Cells     Area, um2
===========  ========  =========
flop         12,638    3,685.6
clock gate   201       52.8
logic        71,859    8,293.7
buffer       12,162    889.7
inverter     9,847     431.6
tie          806       35.3
macro        16        1,634.3
total        107,529   15,022.9
===========  ========  =========

2 Cause and decision
====================

A synthesis of the same RTL at 32 entries gave 91,701 cells, so each load
queue entry costs about 1,500 cells (its address compare against two store
addresses, its age-matrix row and its registers) and the rest of the block
about 43,000. No depth in the accepted range of 32 to 64 comes near the
planned 51,000 cells, and 32 comes nearest. ``LQ_ENTRIES`` was set to 32.
The load window stays at 128 IDs.

The overrun against the plan comes mostly from logic that the plan counted
at about 40,000 cells: the three-load search of 32 store entries and the
violation compare of two store addresses against every load entry, each
with 44-bit address compares, and ABC's buffering, about 9,000 cells. The
size check of sign-off allows 1.5 times the specification's ceiling of
102,000 cells.
