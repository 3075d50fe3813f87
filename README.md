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

![Routed block, pass 17](runs/pass17_final.png)

The picture shows the final database of pass 17, release 1.2's layout
(`runs/README.rst`):
the macro row along the south edge in four groups, fwd0, fwd1, drain and
fwd2 from west to east, under the pins of their ports.

## Status

**Main is not signed off.** Its RTL is frozen again with three repairs at
the ports of release 1.2 (block specification, section 12), and its
power grid is new (section 7). Pass 18, `make signoff` of commit
`05feda4` on 12 threads, is their first layout. It reached global route
with -48.0 ps of setup at SS, +4.0 ps of hold at FF and no overflow, and
its route stage ended with 1,313 router markers and -96.2 ps of setup on
the extracted wires. Its ECO stage was stopped in the route of its first
round, with 2,608 markers after 11 iterations, when this work stopped
(`runs/route.rst` section 25). Every figure of main below names the run
that made it.

**Release 1.2** (commit `fe8df6c`, the commit whose log message begins
"Release 1.2") is the last signed-off layout, pass 17, with `SIGNOFF
PASS` under the limits of its time. It stays buildable from its commit:
`git checkout fe8df6c && make signoff THREADS=12`, then `make views
check-views interface-slack` for its views (several hours on 12
threads). It is not fit for use as it stands. Tests written
from the interface specification show three faults at its ports, and the
locked limits now give the block 1% of the IR-drop limit, which its grid
misses:

- an APB access completes at an APB edge while `apb_rst_ni` is low,
- an INJECT write cut off by the APB reset still arms its error,
- the entry that each pool keeps free serves the oldest operation even
  when that operation is already bound, so the oldest unbound one waits,
- its static drop is 2.26% (VDD) and 2.50% (VSS) against the block's 1%
  share, and it has supply stripes on M5 over the macros, where the
  requirements keep M1 to M7 for signals.

Closed on main:

- The three port faults, repaired at their cause in `lsq_csr`,
  `lsq_bind`, `lsq_lq`, `lsq_sq` and `lsq.sv` (`runs/port_repairs.rst`).
  The bench cases that show them fail on release 1.2 and pass on main:
  the twelve runs pass, and coverage, mutants, the contract assertions
  and the four-state simulation pass.
- The rules of the kept entries, stated in the interface specification,
  sections 4.3 and 4.8, and the APB reset in section 7. The interface
  specification also settles the points that a reader could not (credits,
  withdrawal, squashed entries, INJECT and ERRLOG, the injection window,
  the syndrome code, APB reset release).
- The protocol models, moved to the new kept-entry rules (`make model`
  passes, each model under five minutes).
- The power grid: M9 strap pairs every 6.21 um and via stacks from the
  macros' M4 bars to M8, with no power on M1 to M7 but the followpin
  rails and via stacks. The floorplan check now holds every supply
  strap, the macros included, and fails on release 1.2's grid.

Open on main:

- Layout and sign-off: the ECO stage, the final stage and `make
  signoff` of pass 18, then the views. Until then nothing on main is
  signed off. The route stage's database is kept in the build cache, and
  the ECO stage starts again from it.
- Timing. Pass 18 stood at -131.6 ps after the clock tree, -48.0 ps at
  global route and -96.2 ps (TNS -11.1 ns, 427 slew misses at SS) on the
  route stage's extracted wires, where pass 17 stood at -83.0 ps, -2.5 ps
  and -16.8 ps. The worst routed paths all end in the load queue's bind
  logic: at an entry's bind clock gate from the load IDs through the hit
  and age compares, and at an entry's `performed_q` bit from the entries'
  valid bits through the kept-entry count.
- Routing. The route stage ended with 1,313 markers, against pass 17's
  60, and took 3.4 hours. 491 of them lie between a signal and a supply
  net, mostly on M3 beside the rail via stacks, which the new grid puts
  under an M9 pair every 6.21 um (release 1.2: one strap a net every
  21.6 um). The markers crowd the load queue entries in the middle of
  the strap.
- IR drop of the new grid: 0.73% on both rails at the clock tree stage,
  estimated with `analyze_power_grid` on sign-off's resistances and
  calibrated on release 1.2, about 0.8% once routed. Sign-off's `ir`
  check reads the final database and has not measured it.
- Size: the first plan counted about 51,000 cells. The trial synthesis at
  `LQ_ENTRIES` = 32, the smallest load queue that the architects accept,
  gives about 86,500 cells synthesized and about 100,000 placed with the
  clock tree and hold buffers (`doc/lsq.rst` section 5). Main synthesizes
  to 88,933 (release 1.2: 88,325), and pass 18 holds 102,214 standard
  cells at global route, over the ceiling of 102,000, which stays. Most
  of the growth is repair buffering of the worse placement; sign-off's
  size check, which counts the synthesized cells, is not at risk.
- The RTL looks IDs up by comparing the IDs held in each entry, in place
  of the four-bank ID-to-entry map that the requirements describe.
  Nothing changes at the ports, but the departure awaits the owner's
  acceptance (`doc/lsq.rst` section 2.8, `doc/design_review.rst` section 3).

Not run on main: the ECO stage to its end, the final stage, the
sign-off run and the block's own checks on a layout, `make views`,
`make check-views`, `make interface-slack`, `make estimate-error`.

Weaknesses known and left as they are:

- The kept-entry rules cost time on the bind paths, as above. A store
  that is the oldest unbound one is accepted after two refusals, where
  release 1.2 needed one, because its ID is taken from a register.
- One mutant survives: `!result_any[e]` stuck at 1 in `lsq_lq`. By
  reasoning it changes no output under the contract of the address
  units, since the entry that receives a load's result is the one that
  load bound at the edge before, whose `performed_q` the bind cleared,
  but the tool's proof did not finish.
- The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus 13 rejects some packed-array selects of the RTL.
- The pipeline model is checked in three cut-down configurations;
  `doc/protocol_model.rst` says what each leaves out. `make model` takes
  about six minutes in all.
- Data of a store squashed at edge f-1 is still written to the macro at
  f+1, into an entry already free; nothing changes at the ports.
- The bench's age-matrix rounds rely on the design's present choice of a
  free load queue entry for their pair coverage, which the specification
  leaves free; every result is still checked if that choice changes.
- Two branches are not covered: the `test_mode_i` path of the reset
  synchronizer, and the wait in `lsq_csr` for a snapshot handshake still
  open, which the specification's clock ratio never reaches.
- A timing model has one clock-to-output table, from late paths, so hold
  at registers that the block's outputs feed cannot rest on it
  (`doc/integration.rst`).
- The ECO stage's router can stop on a pin without access point
  (DRT-1231) on nets that the repair did not change, and a later attempt
  in a session of its own converges (once in each of passes 15 to 17,
  twice in pass 14). It stopped twice in pass 18 too, whose third attempt
  was stopped before it ended. Its first session keeps the memory of the
  failed attempt (20.3 GB), and the machine's use peaked at 41.8 GB of
  47 GB in pass 17 and stood at 40 GB in pass 18.
- A bad case of the block's own checks passes when its check fails for
  any reason.
- CI's floorplan and scan check runs on the globally placed database, so
  the macro keep-out rule is judged only on the legalized database
  (`CHECK_PLACED`).

## Targets and measured results

Figures come from pass 17 at commit `aad7cbd`, the layout of release
1.2 (sign-off report and `build/signoff/targets/summary.txt`, with
sign-off's own extraction), unless the run column names another run.
Main has no layout yet, so its rows name the trial or check that made
them; `runs/README.rst` has every run. Figures that rest on the macros'
typical-only timing view are estimates.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | +1.4 ps; TT +124.8 ps, FF +180.1 ps. Main: -48.0 ps at global route on its estimates, -96.2 ps on the route stage's extraction (pass 17 -2.5 ps and -16.8 ps) | pass 17; pass 18 at global route and route | release 1.2 yes; main not judged |
| hold at SS and FF | slack >= 0 | +19.7 ps at SS, +14.4 ps at FF | pass 17 | yes |
| port budgets | the specification's | output setup +19.8 ps at `flush_payload_o[3]`; port skew 25.9 ps against 58.8 | pass 17 | yes |
| load lookups per cycle | >= 3 | 3 | bench `test=workload`, pass 17 and main | yes |
| store addresses per cycle | >= 2 | 2 | bench `test=workload`, pass 17 and main | yes |
| store data per cycle | >= 2 | 2 | bench `test=workload`, pass 17 and main | yes |
| drains per cycle | >= 1 | 1 | bench `test=workload`, pass 17 and main | yes |
| forward latency | <= 6 cycles | 6 | bench, pass 17 and main | yes |
| cells | about 86,500 synthesized and 100,000 placed by the trial synthesis (51,000 in the first plan), 102,000 ceiling | 88,325 synthesized, 99,835 standard cells placed and routed. Main: 88,933 synthesized, 102,214 standard cells at global route (taps and macros left out) | pass 17; pass 18 at global route | over plan; release 1.2 under ceiling, main over it at global route |
| outline | 4:1 (die 3.96 to 4.04), die 25,700 to 26,800 um2, long edges north and south | die 327.24 x 81.81 um (26,772 um2), core 322.92 x 80.73 um, 4.000:1, the same on main | pass 17 `check_targets`, goals; pass 18 floorplan | yes |
| starting utilization | 50% | 49.9% at floorplan, 63.9% routed; main 51.1% at floorplan | pass 17 `check_targets`; pass 18 floorplan | yes |
| signal and power layers | M1 to M7 signals, M8 and M9 power | release 1.2: signals on M2 to M7, straps on M8 and M9, supply pins on M9, and stripes on M5 over the macros. Main: no power on M1 to M7 but rails and via stacks | `check-views` (pass 14); `check-floorplan` on G1's placement | release 1.2 no; main yes at placement |
| SLVT share | <= 28% of cells | 10.2% | pass 17 `check_targets` | yes |
| insertion delay, skew | <= 350 ps, <= 80 ps | core_clk 271.4 to 330.6 ps, skew 59.2 ps; apb_clk 208.8 to 212.7 ps, skew 3.9 ps (extracted) | pass 17 `check_clock` | yes |
| clock slew | sign-off's 60 ps at TT | 46.2 ps | pass 17 | yes |
| hold buffers | < 10% of cell area | 7,011 buffers, 3.4% | pass 17 `check_targets` | yes |
| static IR drop | <= 3% per rail at the cells, of which 1% is the block's share, at 1.5 mW a macro | release 1.2: VDD 2.26% (15.8 mV), VSS 2.50% (17.5 mV), leaving the chip 0.74% and 0.50%. Main's grid: 0.73% on both rails at the clock tree stage, an estimate with `analyze_power_grid` | pass 17; trial G1 | release 1.2 no (share left to the level above 0.74% and 0.50%); main not yet measured by sign-off |
| slew, capacitance | the kit's limits | no pin over either limit at any corner in either mode (worst slew 288.0 ps at SS) | pass 17 | yes |
| DRC, LVS | clean | no deck markers on 60 windows; no short or open; no router marker. Main: 1,313 router markers after the route stage | pass 17; pass 18 route | release 1.2 yes; main not judged |
| global route overflow | 0 before detailed routing | 0 | pass 17 | yes |
| clock-domain crossings | every crossing through a synchronizer | every crossing passes | pass 17 | yes |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `make mutants` on main | yes |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | `make mutants` on main | yes |
| equivalence, structure, gate simulation | pass | pass on the final netlist | pass 17 | yes |
| scan shift through every chain | every chain flushes | all 16 chains flush (15 chains of 753 or 754 flops and one of 52), and a cut chain fails | pass 17 `scan_shift` | yes |
| four-state simulation | no control output unknown after reset, and APB outputs low in the APB reset | main: 8,148 checks (148 in the APB reset), 0 unknown, and the bad case fails | `make fourstate` on main | yes |
| Murphi models | pass, each under 5 minutes | both pass, longest 139 s | `make model` on main | yes |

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
| rumur | Murphi models (`make model`, outside CI; Debian's package `rumur`) |
| ASAP7 platform in `$FLOW_HOME/platforms/asap7` | cells, macro views, technology, used in place |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the macro model check, the four-state simulation, `signoff run --only lock,design,bench,mutants,coverage`, the contract assertions on broken stimulus, the flow through global placement, the floorplan and scan check and `signoff run --early` on the globally placed database |
| `make bench` | the testbench through `signoff` |
| `make contract` | repeats runs of the last bench built with a broken stimulus (`+bad`), each of which must stop on its contract assertion |
| `make model` | both Murphi models, with `model/run.sh --switches` for the counterexamples |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saved under `build/flow/`; `gpl` is global placement with the write taps and scan stitching, `place` adds the port buffers, repair and legalization |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views`, `make signoff` | the later stages, the hand-off views and the full sign-off run; the ECO stage runs up to three repair rounds, each routed and extracted before the next, and stops after the first whose extraction shows no miss (`ECO_ROUNDS=N` sets another count) |
| `make check-views` | the abstract and the SS and FF timing models held to the final database, after their bad cases |
| `make layer-rc` | the extracted resistance and capacitance per layer of the routed database, in `build/flow/reports/layer_rc.txt`, from which `flow/setup.tcl` takes its wire figures |
| `make estimate-error` | the mean difference between the flow's estimates and the ECO stage's extraction of the routed database, for the slack of the 400 worst endpoints on global route estimates and the clock arrival at every register and macro clock pin on placement estimates, in `build/flow/reports/estimate_error.txt` |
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
