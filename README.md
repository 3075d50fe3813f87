# lsq: load-store queue allocation and forwarding block

`lsq` is the load-store queue allocation and forwarding block of a wide
out-of-order server core, one instance per core. It gives up to four loads
and stores a cycle their IDs in 128-entry windows, binds them to physical
load and store queue entries at address generation, searches the store
queue for three loads a cycle, flushes younger loads that read stale data,
keeps store data in 16 `fakeregfile_32x46` macros with SEC-DED, and drains
one committed store a cycle to the L1 store buffer. It is implemented flat
on ASAP7 at 850 MHz (1.176 ns) as a 4:1 strip between the execution cluster
(north) and the L1 data cache (south).

![Routed block, pass 4](runs/pass4_final.png)

The picture shows the routed block of pass 4 (`runs/README.rst`, commit
`b16bd92`): the macro row along the south edge in four groups, fwd0,
fwd1, drain and fwd2 from west to east, under the pins of their ports.
Its wires still hold 6,057 of the router's violations.

## Status

The design is **not signed off**. The full `make signoff` has run once,
from a clean checkout of commit `0411ab8` (pass 3, `runs/route.rst`
section 7): every stage from synthesis to GDS, the whole `signoff` run
and the block's own checks. It ended `SIGNOFF FAIL` with 21 checks passed
and routing, ir, drc, lvs, slack, clocks and electrical failed; each miss
stands in `signoff/pending` with its figure. Its main figures are in
`runs/signoff.csv`, and the clock report of the routed block is
`runs/pass3_clock_report.txt`. The run took 3 hours 42 minutes on 8
threads. Pass 4 (commit `b16bd92`) added the pin order, the removal of
the synthesis buffers and the new power grid, and was run to GDS and
through sign-off's layout and timing checks only (`runs/route.rst`
section 8): grid, ir (2.27%), clocks and the clock report (347.2 ps,
49.2 ps extracted) pass there, drc, lvs, slack and electrical fail.

Since then the store queue search is cut in two: the candidates are
registered at the end of load cycle 1 and the youngest one is picked in
cycle 2 (`runs/sq_search.rst`, `doc/lsq.rst` sections 4.1 and 12), with
the same ports and latencies, and the RTL is frozen again with it
(commit `b1d7262`). Pass 5 (`runs/route.rst` section 9) ran that RTL with
the port buffers at placement, the gaps beside the drain group kept free
of cells, the M8 straps clear of the north edge and the macro clock move,
and stopped at global route with no overflow but setup 122.8 ps short.

Pass 6 (`runs/route.rst` section 10) runs the flow of commit `5918672`:
the gaps are blocked only during global placement, and the global route
stage repairs setup at every failing endpoint and hold with global route
parasitics, then routes the changed nets again and fails on any overflow.
At global route it has no overflow, setup -70.0 ps (total -1.8 ns) and
hold -1.6 ps at the fast corner; most remaining misses end on the enables
of clock gate copies of load and store queue entries. Its detailed route
was started as the first since pass 4: the router runs to convergence,
and it held 75,339 violations after its first iteration, 12,128 after
its fourth and 5,000 after its eighth; it had not ended when this README
was written, so no pass has yet been routed clean or signed off since
pass 4. The global route stage now also assigns layers by resistance
(commit `6e537dc`), which took the first route of pass 6's database from
-111.6 to -43.0 ps; the whole stage then ended at -75.9 ps (pass 7,
`runs/route.rst` section 10), since the incremental route after the
repair brings misses back. The
ECO stage (`flow/eco.tcl`, `make eco`) now stands between routing and
the final stage. It has run only as a trial on the routed database of
the pass 4 flow, where it took extracted setup from -197.4 to -73.9 ps
and hold from -15.7 to +15.0 ps, but its incremental route was not seen
to finish. Two RTL changes aimed at the remaining classes were tried on
the pass 6 flow and not kept, because neither was better at global route:
the flush select with the search outcome last (`runs/flush_select.rst`)
and the store queue entry gates opened by the free pool's offer
(`runs/sq_entry_gates.rst`). The RTL is that of commit `b1d7262`.

Pass 8 (`runs/route.rst` section 11) ran the flow of commit `10724b5`
from an empty build folder and repeated pass 6 and pass 7 exactly up to
global route. Its log showed the cause of the misses after the repair at
global route: legalizing every cell after the repair shifted the new
buffers' neighbours, and the incremental route took up 31,581 nets and
assigned their layers again. With the untouched cells locked during that
legalization (commit `21450fd`) it takes up 334, and the stage ends with
no failing endpoint at the slow corner (-0.0 ps, rounding), +6.2 ps hold
at the fast corner and no overflow (pass 9). A third RTL change, the
load queue result select from a register (`runs/result_select.rst`),
gained 26 ps after the clock tree but overflowed global routing beside
the drain group, and was not kept; the bench run that it called for (a
load bound again by ID while an older store address arrives) is kept.

Pass 9's detailed route (`runs/route.rst` section 12, 12 threads) ran
ten iterations before this landing: 70,059 markers after the first,
9,561 after the fourth and 2,896 after the tenth, fewer than pass 6 at
each step, but falling by only 10 to 20% an iteration from the fifth on.
After the sixth iteration 72% of the markers lay in the 20 um column at
x = 160 to 180 um, over a cluster of the store queue search's youngest
select and field selects (AND-OR trees of six-pin cells, up to 2,106
signal pins in 100 um2 against 1,500 to 1,800 elsewhere). Padding those
cells at legalization left the cluster as it was (run P1). Leaving the
six-pin `AO32x1` out of synthesis (run S1) spread the pins evenly
(1,873 at most in 100 um2) and ended the global route stage at -13.4 ps
on one endpoint against pass 9's -0.0 ps, with no overflow; it has not
yet been routed in detail.

Closed:

- The specification (`doc/lsq.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes.
- The Murphi models of the protocol and of the pipelines (`make model`,
  both pass; each review fix turned off gives a counterexample).
- The full-size RTL at `LQ_ENTRIES` = 32, the reference model and the
  twelve-run testbench: bench, coverage (100% of lines, 98.7% of
  branches) and mutants (29 of 30, 20 of 20) pass in pass 3. On the RTL
  with the search cut in two the twelve runs pass, with two store queue
  rebind walks added to the drain run after a surviving mutant of the
  order update, and the mutation check catches 29 of 30 and 20 of 20.
- Constraints for the `func` and `shift` modes; `signoff run --early`
  passes on the globally placed database in both modes, as CI runs it.
- Scan chains stitched by location (15 core chains and one APB chain, none
  ending on a synchronizer's first stage), the floorplan and scan check,
  and the scan shift simulation of the final netlist (below).
- On the final netlist of pass 3: gate-level simulation of all twelve runs,
  equivalence with the synthesized netlist and with the RTL, structure,
  crossings, size, placement, macros, supply grid connections, power,
  corners, parasitics and the constraint checks pass in `signoff`.
- Outline (4.000:1), starting utilization (49.7%), SLVT share (16.0%) and
  hold buffer area (4.1%) by `tests/check_targets.tcl` on pass 3.

Open (pass 3 figures, `signoff/pending`):

- Routing: 25,843 router violations and 6,649 shorts after four
  detailed-route iterations; global routing left 757 overflows. The pin
  and group order and the removal of the synthesis buffers cut the
  overflows to 143 and the violations after four iterations to 6,057
  (pass 4). With 30 overflow iterations global routing ends with none in
  pass 5, whose gaps beside the drain group were kept free, and in run E1,
  whose gaps were not, at 71 ps more setup loss; the global route stage
  now fails on any overflow; pass 6 also has none after the repair at
  global route. The detailed router now runs to convergence, which no
  pass has yet done; pass 6 held 5,000 violations after eight
  iterations, and pass 9 2,896 after ten, with most of the rest over the store
  queue search's select cluster at x = 160 to 200 um.
- DRC (6,366 markers on the sampled windows) and LVS (902 shorts): the
  routing shorts, and the power grid, whose M8 straps shorted VDD to VSS
  and whose via stacks broke six of the deck's rules. With the new grid
  (pass 4) the grid's markers fall from 5,573 to 29, all on the strap that
  the core's north edge cuts back and near the drain group, and LVS finds
  313 shorts, all from routing.
- Timing on the routed database (sign-off's extraction, on wires that
  still hold shorts): setup -319 ps at the slow corner on the store queue
  search, hold -33 ps at the fast corner, slew on 2,185 pins, port skew
  at `drn_valid`, clock slew 61 ps on 10 pins, 65 ports on logic with no
  buffer. Pass 4: setup -201 ps, hold -13.5 ps on one scan input, slew on
  2,411 pins; port skew and clock slew pass. Pass 5 at global route:
  setup -122.8 ps, hold -13.4 ps, over four classes of paths, the load and
  store ID paths into the queues' bind and violation logic, the covered
  bytes of the search in cycle 1 and the youngest select into the load
  queue's flush select in cycle 2 (`runs/route.rst` section 9). Pass 6,
  with the repair at global route: setup -70.0 ps, hold -1.6 ps, mostly
  on the enables of clock gate copies of queue entries, whose control
  registers drive nets across the strip (`runs/route.rst` section 10).
  Every switching port now has a buffer from placement on (1,185 in a
  trial).
- Clock tree: with extracted parasitics of the detoured pass 3 route the
  core clock's insertion delay reached 449.7 ps and its skew 155.3 ps;
  on pass 4 they are 347.2 and 49.2 ps, within the targets but with the
  macros of the fwd2 group as the latest pins. The macros are now clocked
  no later than the balance target (`runs/cts.rst` section 6), and the
  late flop groups get six rounds of resizing; the extracted effect waits
  for a routed pass.
- IR drop: 3.25% on VDD at a drain group macro in pass 3, with the old M8
  straps; 2.27% in pass 4.
- The hand-off views have been tried on a clock tree database only.
- Size: the first plan counted about 51,000 cells. The trial synthesis at
  `LQ_ENTRIES` = 32, the smallest load queue that the architects accept,
  gives about 86,500 cells synthesized and about 100,000 placed and
  routed with the clock tree and hold buffers, and these are the basis of
  every size figure since (`doc/lsq.rst` section 5). The specification's
  ceiling of 102,000 cells stays. No logic was added or left in to reach
  a size.
- The RTL looks IDs up by comparing the IDs held in each entry, in place of
  the four-bank ID-to-entry map that the requirements describe. Nothing
  changes at the ports, but the departure awaits the owner's acceptance
  (`doc/lsq.rst` section 2.8, `doc/design_review.rst` section 3).

Weaknesses known and left as they are:

- The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus 13 rejects some packed-array selects of the RTL. The
  elaborated netlist resolves an unknown select as a multiplexer does,
  which is more pessimistic than the RTL's `if`, but it is not the RTL
  source itself.
- The pipeline model is checked in three cut-down configurations (one
  load port, one store data port, one address); `doc/protocol_model.rst`
  says what each leaves out.
- One mutant survives: `!result_any[e]` stuck at 1 in the settled logic of
  `lsq_lq`. By reasoning it changes no output, since a bound entry's
  `performed_q` is already clear, but the tool's proof did not finish.
- Data of a store squashed at edge f-1 is still written to the macro at
  f+1, into an entry already free; nothing changes at the ports.
- The specification leaves the choice of a free load queue entry to the
  design; the bench's age-matrix rounds rely on the design's present
  choice for their pair coverage, though every result is still checked
  if that choice changes.
- Three branches are not covered: the `test_mode_i` path of the reset
  synchronizer, and two waits in `lsq_csr` for a handshake still open,
  which the specification's clock ratio never reaches.
- The drc check reads 62 of the die's 306 windows; the others were not
  checked.
- CI's floorplan and scan check runs on the globally placed database, so
  the rule that no cell lies inside a macro keep-out is judged only when
  the check is given the legalized database (`CHECK_PLACED`); on the
  globally placed one it prints an INFO line with the count instead.

## Targets and measured results

Figures come from the runs named in the run column; `runs/README.rst` has
every run. Pass 3 is the complete `make signoff` of commit `0411ab8`, and
its timing figures come from sign-off's own extraction of a routed
database that still holds the router's shorts. Figures that rest on the
macros' typical-only timing view are estimates.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | -318.9 ps, 437 endpoints (routed, extracted); -14.1 ps after the clock tree; -201.0 ps, 699 endpoints in pass 4; pass 5: -75.4 ps after the clock tree, -122.8 ps at global route; pass 6: -46.3 ps after the clock tree, -70.0 ps at global route after its repair; pass 7: -75.9 ps at global route; pass 9 (only the repaired cells legalized): -0.0 ps at global route, not routed clean | pass 3 to pass 9 | no |
| hold at SS and FF | slack >= 0 | -32.6 ps FF (110 endpoints), -11.9 ps SS (21) (routed, extracted); +10.4 ps FF after the clock tree; -13.5 ps SS, one endpoint, in pass 4 | pass 3, pass 4 | no |
| port budgets | the specification's | output setup -19.6 ps, core_rst_ni to flush_valid_o; port skew 68.6 ps at drn_valid against 58.8; pass 4: output setup -18.8 ps, port skew within its limit | pass 3, pass 4 | no |
| load lookups per cycle | >= 3 | 3.000 | pass 3, bench `test=workload` | yes |
| store addresses per cycle | >= 2 | 2.000 | pass 3, bench `test=workload` | yes |
| store data per cycle | >= 2 | 2.000 | pass 3, bench `test=workload` | yes |
| drains per cycle | >= 1 | 1.000 | pass 3, bench `test=workload` | yes |
| forward latency | <= 6 cycles | 6 in every run | pass 3, bench | yes |
| cells | about 86,500 synthesized and 100,000 placed by the trial synthesis (51,000 in the first plan), 102,000 ceiling | 86,545 synthesized, 99,661 standard cells placed and routed | pass 3 | over plan, under ceiling |
| outline | 4:1 (die 3.96 to 4.04), die 25,700 to 26,800 um2, long edges north and south | core 329.4 x 82.35 um, die 333.72 x 83.43 um, 4.000:1 (pass 3); core 319.68 x 79.92 um, die 324.0 x 81.0 um (26,244 um2), 4.000:1 (pass 4); core 321.84 x 80.46 um, die 326.16 x 81.54 um (26,595 um2) by the floorplan stage (pass 5) | pass 3, pass 4 `check_targets`, pass 5 floorplan log | yes |
| starting utilization | 50% | 49.7% at floorplan, 56.5% routed (pass 3); 49.9% and 62.0% (pass 4) | pass 3, pass 4 `check_targets` | yes |
| signal and power layers | M1 to M7 signals, M8 and M9 power | signals only on M2 to M7, straps on M8 and M9, supply pins on M9 | `check-floorplan` | yes |
| SLVT share | <= 28% of cells | 16.0% (pass 3), 10.4% (pass 4) | pass 3, pass 4 `check_targets` | yes |
| insertion delay, skew | <= 350 ps, <= 80 ps | core_clk 449.7 ps at most, skew 155.3 ps (pass 3, extracted); 347.2 ps and 49.2 ps (pass 4, extracted); apb_clk 258.8 and 3.8 ps (pass 4) | pass 3, pass 4 `check_clock` | pass 4 only |
| hold buffers | < 10% of cell area | 7,597 buffers, 4.1% (pass 3); 7,427 buffers, 3.8% (pass 4) | pass 3, pass 4 `check_targets` | yes |
| static IR drop | <= 3% per rail at 1.5 mW a macro | VDD 3.25% (22.8 mV) in pass 3; VDD 2.08%, VSS 2.27% in pass 4 | pass 3, pass 4 | pass 4 only |
| slew, capacitance | the kit's limits | 2,185 slew and 10 capacitance misses at SS (pass 3); 2,411 and 8 (pass 4) | pass 3, pass 4 | no |
| DRC, LVS | clean | 6,366 deck markers on 62 windows, 902 shorts (pass 3); 479 markers on 60 windows, 313 shorts (pass 4) | pass 3, pass 4 | no |
| global route overflow | 0 before detailed routing | 757 (pass 3), 143 (pass 4), 0 (pass 5), 0 before and after the repair (pass 6, pass 9) | pass 3 to pass 6, pass 9 | pass 5, 6 and 9, not yet in a sign-off run |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | pass 3 | yes |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | pass 3 | yes |
| equivalence, structure, crossings, gate simulation | pass | pass on the final netlist | pass 3 | yes |
| scan shift through every chain | every chain flushes | all 16 chains flush (15 chains of 753 or 754 flops and one of 52), and a cut chain fails | pass 3 `scan_shift` | yes |
| four-state simulation | no control output unknown after reset | 8,000 checks, 0 unknown, and the bad case fails | pass 3 `fourstate` | yes |
| Murphi models | pass, each under 5 minutes | both pass, longest 94 s | `make model` | yes |

## Tools

The project needs the tools below, as installed on the build machine.

| tool | use |
|---|---|
| `signoff` (1.6d) | the project's sign-off command; only `SIGNOFF PASS` is signed off |
| Yosys with `read_slang` | synthesis, and elaboration for the four-state simulation |
| OpenROAD, OpenSTA | floorplan, power grid, placement, clock tree, routing, timing |
| Verilator 5.046 | lint |
| Icarus Verilog 13 | four-state simulation, macro model check |
| KLayout | layout pictures, GDS |
| rumur | Murphi models (`make model`, outside CI) |
| ASAP7 platform in `$FLOW_HOME/platforms/asap7` | cells, macro views, technology, used in place |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the macro model check, the four-state simulation, `signoff run --only lock,design,bench,mutants,coverage`, the contract assertions on broken stimulus, the flow through global placement, the floorplan and scan check and `signoff run --early` on the globally placed database |
| `make bench` | the testbench through `signoff` |
| `make contract` | repeats runs of the last bench built with a broken stimulus (`+bad`), each of which must stop on its contract assertion |
| `make model` | both Murphi models, with `model/run.sh --switches` for the counterexamples |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saved under `build/flow/`; `gpl` is global placement with the write taps and scan stitching, `place` adds the port buffers, repair and legalization |
| `make cts`, `make grt`, `make route`, `make final`, `make gds`, `make views`, `make signoff` | the later stages, the hand-off views and the full sign-off run |
| `make check-views` | the abstract and the SS and FF timing models held to the final database, after their bad cases |

`build/` is a scratch folder and may be a link to a cache folder. Each
stage is redone when the content of one of its inputs changes.

## Documents

| document | content |
|---|---|
| `doc/lsq.rst` | the specification: function, units, pipelines, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, fields, cycle rules, collisions, reset, registers |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | notes for chip integration |
| `doc/test_plan.rst` | the testbench runs |
| `doc/protocol_model.rst` | the Murphi models and what they found |
| `runs/README.rst` | the run table and the records of the runs |
