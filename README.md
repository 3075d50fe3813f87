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

The design is **not signed off**, and no pass since pass 4 has been
routed clean. The full `make signoff` has run once, from a clean checkout
of commit `0411ab8` (pass 3, `runs/route.rst` section 7): every stage to
GDS, the whole `signoff` run and the block's own checks, ending `SIGNOFF
FAIL` with routing, ir, drc, lvs, slack, clocks and electrical failed.
Pass 4 (`b16bd92`) went through sign-off's layout and timing checks only
(section 8). Each miss stands in `signoff/pending` with its figure.

What changed since, each with its run record:

- The store queue search is cut in two (`runs/sq_search.rst`), with the
  same ports and latencies; the RTL is that of commit `b1d7262`.
- The global route stage repairs setup and hold on global route
  parasitics and legalizes only the cells that the repair touched: pass 9
  ends it at -0.0 ps setup and +6.2 ps hold at FF, with no overflow
  (`runs/route.rst` sections 10 and 11).
- `AO32x1` is left out of synthesis (commit `21f85d5`), since it packed
  the store queue's youngest and field selects into a pin cluster where
  most router markers stayed. Pass 10, its detailed route, held 65
  markers after 14 iterations and one from the 33rd on, against 2,896
  after ten in pass 9 (section 13).
- The clock tree stage delays macros that it moved early (commit
  `09d0ff1`): run C1 has a core clock skew of 54.5 ps against 85.9 ps, and
  ends the global route stage at +0.3 ps setup and +15.0 ps hold at FF,
  with no overflow (placement and global route estimates).
- The router stops after 14 iterations, and the ECO stage routes the nets
  of the markers left again from scratch (commits `716ef12`, `db90047`).
  This has not yet run end to end. C1's detailed route with it was still
  running at this landing.
- The hand-off views (`make views`) now include the netlist with supply
  pins, both modes' constraints and timing models that carry the
  derates, and `make check-views` compares them with the database. Both
  ran only on a globally routed database with placement estimates.
- The bench's reference model counts and logs errors at the result
  transfer, one run makes several errors at one edge, and three more
  contract rules are asserted, each seen to fire on a broken stimulus
  (`make contract`).

Closed:

- The specification (`doc/lsq.rst`, `doc/interface.rst`), the review
  table (`doc/design_review.rst`) and the integration notes.
- The Murphi models of the protocol and of the pipelines (`make model`).
- The RTL at `LQ_ENTRIES` = 32 and the twelve-run testbench: bench,
  coverage (100% of lines, 98.7% of branches) and mutants (29 of 30, 20
  of 20) pass on the current RTL and bench.
- Constraints for the `func` and `shift` modes; `signoff run --early`
  passes on the globally placed database in both modes.
- Scan chains stitched by location (15 core chains and one APB chain),
  the floorplan and scan check, and the scan shift simulation of the
  final netlist (pass 3).
- On the final netlist of pass 3: gate-level simulation, equivalence,
  structure, crossings, size, placement, macros, grid, power, corners,
  parasitics and the constraint checks pass in `signoff`.

Open (`signoff/pending`):

- A clean route through the ECO stage, then timing, DRC, LVS, IR drop,
  electrical and clock checks on it, and the full `make signoff` from a
  clean checkout with `--record`. The last figures on a routed database
  are pass 4's: setup -201 ps, hold -13.5 ps, 6,057 router violations,
  479 deck markers, 313 shorts, IR drop 2.27%, core clock 347.2 ps
  insertion and 49.2 ps skew (extracted).
- Size: the first plan counted about 51,000 cells. The trial synthesis at
  `LQ_ENTRIES` = 32, the smallest load queue that the architects accept,
  gives about 86,500 cells synthesized and about 100,000 placed with the
  clock tree and hold buffers, the basis of every size figure since
  (`doc/lsq.rst` section 5); pass 10 has 88,341 and 101,208. The ceiling of 102,000 cells stays. No logic
  was added or left in to reach a size.
- The RTL looks IDs up by comparing the IDs held in each entry, in place
  of the four-bank ID-to-entry map that the requirements describe.
  Nothing changes at the ports, but the departure awaits the owner's
  acceptance (`doc/lsq.rst` section 2.8, `doc/design_review.rst` section 3).

Weaknesses known and left as they are:

- The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus 13 rejects some packed-array selects of the RTL.
- The pipeline model is checked in three cut-down configurations;
  `doc/protocol_model.rst` says what each leaves out.
- One mutant survives: `!result_any[e]` stuck at 1 in `lsq_lq`. By
  reasoning it changes no output, since a bound entry's `performed_q` is
  already clear, but the tool's proof did not finish.
- Data of a store squashed at edge f-1 is still written to the macro at
  f+1, into an entry already free; nothing changes at the ports.
- The bench's age-matrix rounds rely on the design's present choice of a
  free load queue entry for their pair coverage, which the specification
  leaves free; every result is still checked if that choice changes.
- Three branches are not covered: the `test_mode_i` path of the reset
  synchronizer, and two waits in `lsq_csr` for a handshake still open,
  which the specification's clock ratio never reaches.
- A timing model has one clock-to-output table, from late paths, so hold
  at registers that the block's outputs feed cannot rest on it
  (`doc/integration.rst`).
- The drc check reads 62 of the die's 306 windows; the others were not
  checked.
- CI's floorplan and scan check runs on the globally placed database, so
  the macro keep-out rule is judged only on the legalized database
  (`CHECK_PLACED`).

## Targets and measured results

Figures come from the runs named in the run column; `runs/README.rst` has
every run. Pass 3 is the complete `make signoff` of commit `0411ab8`, and
its timing figures come from sign-off's own extraction of a routed
database that still holds the router's shorts. Figures that rest on the
macros' typical-only timing view are estimates.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | -318.9 ps, 437 endpoints (pass 3, routed, extracted); -201.0 ps, 699 endpoints (pass 4); at global route: -0.0 ps (pass 9), -13.4 ps (S1), +0.3 ps (C1), not routed clean | pass 3, pass 4, pass 9, S1, C1 | no |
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
| insertion delay, skew | <= 350 ps, <= 80 ps | core_clk 449.7 ps at most, skew 155.3 ps (pass 3, extracted); 347.2 ps and 49.2 ps (pass 4, extracted); apb_clk 258.8 and 3.8 ps (pass 4); core_clk 331.9 ps and 54.5 ps at global route with placement estimates (C1) | pass 3, pass 4, C1 `check_clock` | pass 4 only |
| hold buffers | < 10% of cell area | 7,597 buffers, 4.1% (pass 3); 7,427 buffers, 3.8% (pass 4) | pass 3, pass 4 `check_targets` | yes |
| static IR drop | <= 3% per rail at 1.5 mW a macro | VDD 3.25% (22.8 mV) in pass 3; VDD 2.08%, VSS 2.27% in pass 4 | pass 3, pass 4 | pass 4 only |
| slew, capacitance | the kit's limits | 2,185 slew and 10 capacitance misses at SS (pass 3); 2,411 and 8 (pass 4) | pass 3, pass 4 | no |
| DRC, LVS | clean | 6,366 deck markers on 62 windows, 902 shorts (pass 3); 479 markers on 60 windows, 313 shorts (pass 4); router markers: 1 after 46 iterations (pass 10), no GDS | pass 3, pass 4, pass 10 | no |
| global route overflow | 0 before detailed routing | 757 (pass 3), 143 (pass 4), 0 (pass 5), 0 before and after the repair (pass 6, pass 9, S1, C1) | pass 3 to pass 6, pass 9, S1, C1 | pass 5 on, not yet in a sign-off run |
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
| `make interface-slack` | setup and hold slack of each interface against its budget at SS and FF, with the hold margin left to the top, in `build/flow/reports/interface_slack_SS.txt` and `_FF.txt` |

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
