.. ===========================================================================
.. equivalence.rst
.. Placed netlist against the synthesized one
.. ===========================================================================

=====================================
Equivalence: dead tie buffers on scan
=====================================

1 Finding
=========

The first logic checks on a laid-out netlist (``signoff run --only
size,equiv,rtl,structure,crossings`` on the clock tree database of the
first full pass) failed equivalence on thousands of registers::

    FAIL  equiv        4 of 6 items passed, 179 s
        fail outputs: 2 of 560 outputs differ from the synthesised netlist: apb_prdata_o[25], drn_payload_o[95]
        fail registers: 2781 of 11365 registers' next states differ from the synthesised netlist: ...

Gate-level simulation of the placed netlist (``--only gatesim``) then
failed every one of the twelve bench runs, while the synthesized netlist
passed all twelve::

    fail final/test=pools: ... MISMATCH cycle 28 disp_id_o slot 1 expected 100005 seen 10000d

2 Cause
=======

Equivalence was run on the database after each step. The scan-swapped
netlist and the floorplan passed, the placed one failed, and within
placement the netlist after global placement passed and the one after scan
stitching failed. Connectivity of every pin but ``SI`` was unchanged by
stitching, so the fault lay in how the netlist is written.

Synthesis had put a buffer between each ``scan_out_o`` bit and its tie
cell. Stitching moved the port to the last flop of its chain but left the
buffer driving a net of the port's own name. In Verilog that net is the
port, and the port is joined by an ``assign`` to the flop's output, so the
tie fought the flop (16 nets, which the structure check also reported as
drivers that can fight). Among them were bits of the load queue's age
matrix, hence the many registers downstream.

3 Fix
=====

``flow/scan_stitch.tcl`` now removes every buffer and tie that drives
nothing, with its net, right after stitching. The final stage did this
before, so only the netlists of the stages in between were affected. With
the fix, the stitched netlist of the same run gives::

    PASS  structure    7 of 7 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  crossings    6 of 6 items passed, 123 s

Structure and crossings in that run include the entries that this finding
led to in ``signoff/lsq.toml``: the schemes of the CSR handshake
crossings and resets, and the 30 write data bits that INJECT ignores.
