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

The picture shows the placed block (run `place`, commit given below): the
macro row along the south edge in four groups, fwd0, fwd1, fwd2 and drain
from west to east.

## Status

The design is **not signed off**. The RTL, testbench, models, constraints
and the flow through placement are in place; the clock tree, routing and
GDS stages exist but have not yet produced a signed-off layout, and the
full `signoff` run has not been made.

Closed:

- The specification (`doc/lsq.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes.
- The Murphi models of the protocol and of the pipelines (`make model`,
  both pass; each review fix turned off gives a counterexample).
- The full-size RTL at `LQ_ENTRIES` = 32, the reference model and the
  twelve-run testbench: `signoff run --only lock,design,bench` passes.
- Placed timing at the slow corner, with scan flops, clock gates, OCV and
  uncertainty, within 5% of the period: WNS -45.5 ps. The worst path runs
  from the `fwd2_ready_i` pin to the forward unit's result queue.
- Constraints for the `func` and `shift` modes; `signoff run --early` on
  the placed database passes in both modes.
- The flow through placement on the designed floorplan, with scan chains
  stitched by location, and the floorplan and scan check.

Open:

- Mutants: 24 of 30 caught over all modules (bar 26), 18 of 20 in control
  logic (bar 14). Listed in `signoff/pending`.
- Size: the block synthesizes to far more than the planned 51,000 cells
  even at the smallest load queue that the architects accept (see the
  table). No logic was added or left in to reach a size.
- The RTL looks IDs up by comparing the IDs held in each entry, in place of
  the four-bank ID-to-entry map that the requirements describe. Nothing
  changes at the ports, but the departure awaits the owner's acceptance
  (`doc/lsq.rst` section 2.8, `doc/design_review.rst` section 3).
- Clock tree, routing, GDS, the hand-off views and every sign-off check
  after placement (slack, clocks, power, IR drop, DRC, LVS, equivalence,
  gate simulation, coverage, crossings). RTL freeze has not been declared.

Weaknesses known and left as they are:

- The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus 13 rejects some packed-array selects of the RTL. The
  elaborated netlist resolves an unknown select as a multiplexer does,
  which is more pessimistic than the RTL's `if`, but it is not the RTL
  source itself.
- The pipeline model is checked in three cut-down configurations (one
  load port, one store data port, one address); `doc/protocol_model.rst`
  says what each leaves out.

## Targets and measured results

The figures below come from the CI run of commit `cc3bd48` (placement,
testbench, mutants) unless the run column names another; `runs/README.rst`
has every run. Placement figures use placement parasitics and are
estimates of what sign-off will see. Figures that rest on the macros'
typical-only timing view are estimates too.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | WNS -45.5 ps, TNS -0.30 ns after placement | `place` | no |
| placed timing within 5% of the period | WNS >= -59 ps | -45.5 ps | `place` | yes |
| hold at SS and FF | slack >= 0 | not run on this RTL | | open |
| load lookups per cycle | >= 3 | 3.000 | bench `test=workload` | yes |
| store addresses per cycle | >= 2 | 2.000 | bench `test=workload` | yes |
| store data per cycle | >= 2 | 2.000 | bench `test=workload` | yes |
| drains per cycle | >= 1 | 1.000 | bench `test=workload` | yes |
| forward latency | <= 6 cycles | 6 in every run | bench, all runs | yes |
| cells | about 51,000 planned, 102,000 ceiling | 86,779 synthesized, 92,833 placed with 3,880 taps, at `LQ_ENTRIES` = 32 | `synth`, `place` | over plan |
| outline | 4:1, long edges north and south | core 332.6 x 83.2 um, 4.0:1 | `floorplan` | yes |
| starting utilization | 50% | 50% at floorplan, 52.7% after placement | `place` | yes |
| signal and power layers | M1 to M7 signals, M8 and M9 power | signals only on M2 to M7, straps on M8 and M9, supply pins on M9 | `check-floorplan` | yes (placement) |
| SLVT share | <= 28% of cells | 16.5% of standard cells | `place` | yes (placement) |
| insertion delay, skew | <= 350 ps, <= 80 ps | 232 to 341 ps, 109 ps, on the RTL before re-pipelining | `cts, tree 3` | no |
| hold buffers | < 10% of cell area | not run | | open |
| static IR drop | <= 3% per rail at 1.5 mW a macro | not run | | open |
| port budgets, uncertainty, derates, case analysis | the specification's | `signoff --early`: sdc, constrained and exceptions pass in both modes | `early` | yes |
| mutants | 26 of 30, 14 of 20 | 24 of 30, 18 of 20 | `mutants` | no (pending) |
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
| `make ci` | the test command: lint, the macro model check, the four-state simulation, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models, with `model/run.sh --switches` for the counterexamples |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved under `build/flow/` |
| `make cts`, `make route`, `make final`, `make gds`, `make signoff` | the later stages and the full sign-off run |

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
