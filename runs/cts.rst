.. ===========================================================================
.. cts.rst
.. Clock tree runs on the placed lsq
.. ===========================================================================

==============================
Clock tree: trunk, taps, gates
==============================

1 Design
========

The tree is built by ``flow/cts.tcl`` on the placed database with 32 load
queue entries (97,986 instances). ``core_clk`` enters at the middle of the
south edge. A ``BUFx16f`` root above the pin drives a binary trunk of
``BUFx16f`` cells along the middle of the strip, three levels deep, whose
eight ends sit at the middle of eight slices of 41.6 um. The free flops of
a slice hang on the net of its trunk end, which the tree builder turns into
a local tree (``clock_tree_synthesis -clk_nets``). Clock gates are split by
slice, so that every copy sits among the flops it clocks, and their clock
pins are fed from gate taps on the trunk level above, at most ten gates to
a tap. The macros' ``rclk`` and ``wclk`` are taken off the clock while the
tree is built, and each macro then gets a buffer of its own, driven from
the net that feeds the nearest leaf buffer of the free flops. Clock wires
are estimated on M5 (``set_wire_rc -clock -layer M5``) and every clock
buffer is LVT. ``apb_clk`` gets a plain tree from its pin.

All figures are at the slow corner with placement parasitics, from
``tests/check_clock.tcl`` (insertion at every flop and macro clock pin, skew
as the spread between the earliest and the latest of them) and from the
stage's own summary (slack at both corners, before timing repair).

2 Runs
======

Three trees were built. The table below gives their figures.

======================================  ===========  ===========  ===========
Figure                                  Tree 1       Tree 2       Tree 3
======================================  ===========  ===========  ===========
Insertion, least and most, ps           238 / 482    228 / 478    232 / 341
Skew, ps                                244          250          109
Macro clock pins, most, ps              482          478          341
Setup WNS, slow, ps                     -410.3       -382.8       -376.5
Hold WNS, fast, ps                      -161.4       -166.9       -54.3
Hold TNS, fast, ns                      -73.7        -57.9        -17.4
Slew violations after the tree          over 40      0            0
======================================  ===========  ===========  ===========

Tree 1 had one gate tap for each slice, on the last trunk level. In one
slice it drove 79 clock gates (205 fF), with 248 ps of slew and 111 ps
through the gate after it::

     79  204.7  248.4   70.7  248.8 ^ clock_tap_gate_2/Y (BUFx12f_ASAP7_75t_L)
      1    2.5   26.2  111.2  360.0 ^ u_lq.g_entry[22].u_bind_gate.u_gate/GCLK (ICGx2_ASAP7_75t_L)

The copies of a split gate share its enable, which then ran across the
strip with up to 999 ps of slew (``ICG.../ENA``, limit 320 ps). The stage
now runs ``repair_design`` right after the split, which added 151 buffers
on 46 nets.

Tree 2 moved the gate taps one trunk level up and limited them to 24
gates. The macros were still joined straight to the nearest leaf net of the
free flops, and up to 14 loads on one ``BUFx8`` leaf came to 162 fF, 281 ps
of slew and 131 ps of wire delay at the macro::

     14  161.8  281.0   56.9  269.0 ^ clkbuf_leaf_29_clock_trunk_3_4_net/Y (BUFx8_ASAP7_75t_L)
                355.2  130.6  399.6 ^ u_sdata.g_read[2].g_write[0].g_half[1].u_sram.u_macro/rclk

Tree 3 gives each macro its own buffer, a sibling of that leaf, and puts at
most ten gates on a ``BUFx16f`` gate tap. Insertion is then within 350 ps
at every pin, and the macros come out 268 to 341 ps. The skew is still
109 ps: the gated flops of ``u_lq`` (``boundary_q``, ``mask_reg``,
``addr_q``) arrive up to 338 ps and the earliest free flops at 232 ps.

The picture below shows tree 3: trunk buffers in red, gate taps in orange,
clock gates in green, local tree buffers in blue and the macro clock
buffers in purple over the macros (grey). Legalization moved several trunk
buffers up to about 20 um off the trunk line, where the rows were full.

.. image:: cts_tree3.png
   :width: 100%

3 Timing repair
===============

On tree 1, ``repair_timing -setup`` took the slow-corner WNS from -413 ps to
-195 ps in 300 passes (7 minutes, 279 cells resized, 21 buffers), and its
last gasp phase then ran for over ten minutes without a report, so it is
now skipped. Hold repair at both corners found 8,369 endpoints at -161 ps
and had not finished its first pass after ten minutes: each endpoint
recomputes the worst slack of the design. The routed database was therefore
built from tree 3 with both repairs left out, and its hold misses are open.

4 Not done
==========

The skew of tree 3 misses the 80 ps limit. The trunk buffers are not fixed
before legalization, and no room is kept for them. No trim buffers were inserted
on the early free branches, and the clock slew at the typical corner was
not measured in the flow. The gated branches carry a tree below each gate,
which the block specification (section 8.2) rules out. With the gates split
by slice a copy drives up to 76 flops spread over its slice, and no run was
made with the gates driving their flops directly.

5 Tree 4: gate copies and branch balance
========================================

Tree 4 follows section 8 of the specification. Each clock gate of the RTL
is cloned into copies of at most 24 flops within 25 um, each sized by the
specification's table and up while its slow-corner slew is over 75 ps,
and no buffer stands below a copy. The root moved to the middle of the
strip, so that it drives both halves alike, and the trunk buffers and taps
are fixed on legal sites. After the local trees, delay buffers
(``BUFx4``) go in front of early branches and leaf groups, toward the
latest mean arrival, but no group is delayed past a ceiling. The table
below gives the tries on the placement of the current RTL at density 0.60
(runs 1 to 3) and the first full pass at density 0.55 (pass 2), from
``tests/check_clock.tcl`` at the slow corner with placement parasitics.

==========================  ===========  ========  ===============  ================  =========
Try                         Insertion,   Skew,     Setup WNS, ps,   Hold WNS, ps,     Stage
                            ps           ps        slow             fast              time
==========================  ===========  ========  ===============  ================  =========
run 1, ceiling 340          292 / 358    65.9      +2.0             +12.9             10 min
run 2, slew sizing          292 / 358    66.2      +2.1             +12.7             12 min
run 3, ceiling 325          293 / 352    58.9      not repaired     not repaired      6 min
pass 2, ceiling 310         349 at most  67.3      -14.0            +10.4             15 min
==========================  ===========  ========  ===============  ================  =========

The latest flops sat on the gate tap of the east slice (``u_drain`` and
the ``g_fwd`` data registers), where two delay buffers on the long first
trunk level added 57 ps against the 24 ps a step assumes, so the ceiling
was lowered until the latest flop came under 350 ps. Setup repair after
the tree now ends within a minute (pass 2: -288 ps before repair, -14 ps
after, the worst endpoints the enable pins of gate copies), and hold
repair finishes in one pass (pass 2: 5,361 endpoints). The gate slew at
the typical corner was not measured; 75 ps at the slow corner stands in
for it.


6 Macro clock arrival
=====================

The clock report of pass 4 (``pass4_clock_report.txt``, sign-off's
extraction) put the largest insertion delay of the core clock at the
macros, not at the flops: 346.2 to 347.2 ps at the four macros of the
fwd2 group and up to 340.9 ps at fwd1, against 338.3 ps at the latest
flop group. Each macro gets a buffer of its own beside its clock pins,
driven from the parent of the nearest leaf buffer of the free flops. The
two clock pins of a macro load that buffer with 50 fF (25 fF each in the
macro's view). On the tree of the pass 4 flow (placement estimates,
balance target 304.0 ps) the buffer's input saw 246 to 282 ps and its
output pins 299 to 330 ps, so every macro of fwd0, fwd1 and fwd2 was
clocked up to 26 ps after the target that the flops are balanced to.

After the balance step the tree now moves each macro buffer whose pins
arrive after the balance target one level up its branch, towards the
trunk end, and repeats until none is late (four rounds at most). On the
same tree this took three rounds and moved 18 buffer inputs::

    cts: macro clock round 0, 10 moved up        47 s
    cts: macro clock round 1, 5 moved up        108 s
    cts: macro clock round 2, 3 moved up        160 s
    cts: macro clock round 3, 0 moved up        204 s

The macros then arrive at 268.2 to 303.7 ps, against 298.7 to 329.9 ps
before. The fwd2 group moved furthest, to 268 to 270 ps, so its write
inputs lose up to 36 ps of setup against the flops that drive them, and
its read data gains as much. The effect on the extracted insertion delay
is measured on the next routed database.
