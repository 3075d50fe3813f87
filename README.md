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

![Placed block](runs/place.png)

The picture shows the placed block of pass 2 (`runs/README.rst`): the
macro row along the south edge in four groups, fwd0, fwd1, fwd2 and drain
from west to east, with the write taps in rows above each group.

## Status

The design is **not signed off**. The RTL is frozen (commit `42fd749`,
`doc/lsq.rst` section 12). The flow runs from synthesis to GDS, but the
first full pass has not yet produced a clean routed layout, and the full
`signoff` run on a layout has not been completed.

Closed:

- The specification (`doc/lsq.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes.
- The Murphi models of the protocol and of the pipelines (`make model`,
  both pass; each review fix turned off gives a counterexample).
- The full-size RTL at `LQ_ENTRIES` = 32, the reference model and the
  twelve-run testbench: `signoff run --only lock,design,bench,mutants,coverage`
  passes (mutants 29 of 30 and 20 of 20, coverage 100% of lines and 98.7%
  of branches).
- Placed timing within 5% of the period on the trial netlist (WNS
  -45.5 ps, commit `cc3bd48`), and the cell count.
- Constraints for the `func` and `shift` modes; `signoff run --early` on
  the placed database passes in both modes.
- Scan chains stitched by location (15 core chains and one APB chain, none
  ending on a synchronizer's first stage), the floorplan and scan check.
- The clock tree to its targets at placement parasitics (insertion at most
  349.0 ps, skew 67.3 ps, pass 2).
- On the clock tree netlist of pass 2: equivalence with the synthesized
  netlist and with the RTL, structure, crossings and gate-level simulation
  of all twelve runs pass in `signoff`.
- The hand-off view target (`make views`), tried on the clock tree
  database only.

Open:

- Routing: global routing overflows along the macro row (865 overflows
  after five iterations, pass 2) and is left to the detailed router. A
  16-iteration detailed route could not end in the time of this pass; a
  two-iteration route (pass 2) left 62,508 violations. Fill and the GDS
  were written from that dirty database. The row band and the M2 pin
  access need more room (`runs/congestion.rst` section 3).
- The fixed clock trunk and tap buffers of the clock tree stage have their
  supply pins cut off from the rails (signoff `grid` on pass 2: 50 pins on
  each of VDD and VSS). They must be placed in their row's orientation.
- Timing on the routed database of pass 2 (sign-off's own extraction, on
  wires that still hold shorts): setup misses by 253 ps at the slow corner
  on the store queue search (523 endpoints), hold by 14 ps at the fast
  corner (37 endpoints), and 2,037 pins break the slew limit, worst the
  test enable pins of the clock gate copies (`runs/route.rst` section 6).
- The full `make signoff` run: only placement, macros, grid and the timing
  group were run on the pass 2 database (placement, macros, corners and
  parasitics pass; grid, slack and electrical fail as above). IR drop,
  DRC, LVS, power, gate simulation of the routed netlist, the hand-off
  views from a routed database and the ECO stage are still to come.
- Size: the block synthesizes to far more than the planned 51,000 cells
  even at the smallest load queue that the architects accept (see the
  table). No logic was added or left in to reach a size.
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
- The reference model counts FORWARDS, REPLAYS, CORRECTED and UNCORRECT,
  and logs an error, at the load's acceptance, while the RTL does so at
  the result's transfer and, of several errors at one edge, keeps the
  drain's and then the lowest `fwd` port's (`doc/interface.rst` section 8).
  The bench reads counters only when idle or as bounds, and never makes
  several errors at one edge, so it does not check that order.
- The bench does not assert that a load is never presented again after
  it retires, that a load's boundary matches the one dispatch returned,
  or that one store is not presented on both store ports in one cycle.
  Data of a store squashed at edge f-1 is still written to the macro at
  f+1, into an entry already free; nothing changes at the ports.
- Which free load queue entry a load takes is not specified; the bench's
  age-matrix rounds rely on the design's choice for their pair coverage,
  though every result is still checked if that choice changes.
- Three branches are not covered: the `test_mode_i` path of the reset
  synchronizer, and two waits in `lsq_csr` for a handshake still open,
  which the specification's clock ratio never reaches.

## Targets and measured results

Figures come from the runs named in the run column, each with its commit;
`runs/README.rst` has every run. Pass 2 is the full pass of the frozen RTL
(`42fd749`) with the flow of commit `39a6155` up to the clock tree. Figures
at placement and the clock tree use placement parasitics, those at global
route its estimates; none is from extracted parasitics yet, so all timing
figures here are estimates of what sign-off will see. Figures that rest on
the macros' typical-only timing view are estimates too.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | WNS -14.0 ps after the clock tree and repair; -28.8 ps at global route; -253 ps on the routed database with its shorts (extracted) | pass 2 `cts`, `grt`, `route 2` | no |
| placed timing within 5% of the period | WNS >= -59 ps | -45.5 ps (`cc3bd48`), -50.3 ps (`42fd749`, density 0.60) | `place`, pass 1 | yes |
| hold at SS and FF | slack >= 0 | +10.4 ps FF after the clock tree; -6.5 ps FF at global route; -14.1 ps FF, 37 endpoints, on the routed database (extracted) | pass 2 `cts`, `grt`, `route 2` | no |
| load lookups per cycle | >= 3 | 3.000 | bench `test=workload` | yes |
| store addresses per cycle | >= 2 | 2.000 | bench `test=workload` | yes |
| store data per cycle | >= 2 | 2.000 | bench `test=workload` | yes |
| drains per cycle | >= 1 | 1.000 | bench `test=workload` | yes |
| forward latency | <= 6 cycles | 6 in every run | bench, all runs | yes |
| cells | about 51,000 planned, 102,000 ceiling | 86,545 synthesized; 93,478 placed and 103,470 after the clock tree, taps included | pass 2 | over plan |
| outline | 4:1, long edges north and south | core 329.4 x 82.35 um, die 333.72 x 83.43 um, 4.000:1 | pass 2 `check_targets` | yes |
| starting utilization | 50% | 49.7% at floorplan, 56.4% after the clock tree | pass 2 `check_targets` | yes |
| signal and power layers | M1 to M7 signals, M8 and M9 power | signals only on M2 to M7, straps on M8 and M9, supply pins on M9 | `check-floorplan` | yes (placement) |
| SLVT share | <= 28% of cells | 16.0% of standard cells | pass 2 `cts` | yes (before routing) |
| insertion delay, skew | <= 350 ps, <= 80 ps | 349.0 ps at most, 67.3 ps skew (apb_clk 239.8 ps, 3.3 ps) | pass 2 `cts`, `check_clock` | yes (estimate) |
| hold buffers | < 10% of cell area | 7,603 buffers, 4.1% of cell area | pass 2 `cts`, `check_targets` | yes (before routing) |
| static IR drop | <= 3% per rail at 1.5 mW a macro | not run | | open |
| port budgets, uncertainty, derates, case analysis | the specification's | `signoff --early`: sdc, constrained and exceptions pass in both modes | `early` | yes |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff --only mutants`, `4777187` | yes |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | `signoff --only coverage`, `4777187` | yes |
| equivalence, structure, crossings, gate simulation | pass | pass on the clock tree netlist | pass 2 `cts` | yes (before routing) |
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
| `make ci` | the test command: lint, the macro model check, the four-state simulation, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models, with `model/run.sh --switches` for the counterexamples |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved under `build/flow/` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds`, `make views`, `make signoff` | the later stages, the hand-off views and the full sign-off run |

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
