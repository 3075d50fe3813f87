.. ===========================================================================
.. rtl_timing.rst
.. Placed timing of the re-pipelined RTL
.. ===========================================================================

=====================================
Placed timing of the re-pipelined RTL
=====================================

1 Starting point
================

At 48 load queue entries the first placement missed setup at the slow
corner by 622.6 ps. The worst groups were the violation compare feeding
the oldest-offender select and the flush register in one cycle (depth 24),
the synchronized core reset gating every ready and valid output (-551 ps,
a net of about 12,000 loads), the three-load store queue search with the
youngest older store select (-380 ps, depth 25) and the bind logic feeding
the load queue age matrix (-348 ps, depth 33).

2 Changes
=========

Each change keeps the cycle numbers that the interface specification gives
at the ports, and the twelve bench runs passed after each one.

- The violation compare judges three kinds of load: settled loads in full
  from their entries, loads in cycle 2 by address only, and loads in
  cycle 1 on every overlapping byte. Each load keeps its ID, boundary, mask
  and order for two cycles, so the flush select ranks it without waiting
  for its age-matrix row, which is written one edge after its bind.
- The free load queue entries are counted a cycle ahead, and the lowest
  and second lowest free entries are handed to the ports, so no port's
  choice waits on another's. The store queue forms its free count for
  each number of stores accepted, and the port inputs only select one.
- The result queue forms its three possible counts ahead, and the ready
  inputs only select.
- Outputs are gated by the reset pin alone. The ready and credit registers
  are held through the synchronized reset and load their first values from
  a low-fanout flop after it.
- The selected macro word is registered as read and corrected in cycle 5
  with the byte merge, because the macro's clock-to-data leaves no room
  for the decoder in cycle 4.
- The event counters add registered counts.

3 Runs
======

Each run is ``make place`` at 32 entries, 4 threads, slow corner with
placement parasitics, scan flops, clock gates, 5% derates and 35 ps
uncertainty. The table below gives each run and its worst group.

===  =========  =========  =========  ================================================
Run  WNS, ps    TNS, ns    Instances  Worst group
===  =========  =========  =========  ================================================
r1   -362.3     -32.7      97,538     load port registers to the store queue search
r2   -145.3     -2.9       93,999     youngest older store to the flush payload
r3   -112.6     -1.3       95,030     load outcome to the flush payload
r4   -72.4      -0.9       92,390     settled load hits to the flush boundary
r5   -83.3      -1.0       92,793     store queue valid bits to the age matrix
r6   -72.1      -0.6       92,027     load address to the covered-bytes register
r7   -137.2     -1.4       92,501     search register to the covered-bytes register
r8   -149.7     -7.1       91,942     youngest older store to the flush entry
r9   -45.5      -0.3       92,833     ``fwd2_ready_i`` to the result queue tail
===  =========  =========  =========  ================================================

Runs r7 and r8 changed the search and flush logic further and came out
worse. Run r9 chose each entry's fields from the port that binds it
without the take chain, registered the store queue candidates and the
youngest of them for cycle 2, kept the load queue's free entries in a
register of their own with a small fanout, and formed the search result
beside the load queue as well as in the forward port. Its RTL is the one
kept.

4 Worst paths
==============

The worst path of r6 ran from a load address register through the
store-queue address compare to the register of bytes covered by older
stores::

    Startpoint: ld_addr[54]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: covered[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
       2   59.7   59.7 ^ ld_addr[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       8   79.4  139.1 ^ _097506_/Y (BUFx2_ASAP7_75t_SL)
      10  116.7  364.8 v _097509_/Y (BUFx2_ASAP7_75t_SL)
       5  126.2  738.2 ^ _100185_/Y (AND3x1_ASAP7_75t_L)
       1   92.9 1133.1 ^ _100678_/Y (NAND3x1_ASAP7_75t_L)
          24.4 1157.5 ^ covered[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Four buffers fan the load address out to the 32 entry comparators before
any compare starts. In r9 the worst path starts at the forward port's
ready input, which arrives 590 ps into the cycle and pops the result
queue, and crosses the strip from the pin to the forward unit::

    Startpoint: fwd2_ready_i (input port clocked by core_clk)
    Endpoint: g_fwd[2].u_fwd.tail_q[1]$_SDFFE_PN0P_
            590.0  590.0 v input external delay
       3   83.2  728.2 v wire2949/Y (BUFx16f_ASAP7_75t_L)
       1   97.5  825.7 ^ _122580_/Y (NOR2x1_ASAP7_75t_L)
       5   36.6  977.2 ^ wire1971/Y (BUFx6f_ASAP7_75t_L)
       1   35.0 1162.3 v _122602_/Y (OA211x2_ASAP7_75t_SL)
            0.0 1162.3 v g_fwd[2].u_fwd.tail_q[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)

A ready input of an output port must act in its own cycle, so it is the
one input that is not registered on entry. Placing the forward unit's
queue control under its pins is the next step for this path.
