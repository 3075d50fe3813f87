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

![Routed block, pass 12](runs/pass12_final.png)

The picture shows the final database of pass 12 (`runs/README.rst`):
the macro row along the south edge in four groups, fwd0, fwd1, drain and
fwd2 from west to east, under the pins of their ports.

## Status

The design is **not signed off**, and release 1.0 is not declared. The
latest run, pass 13, is `make signoff` from a clean clone of commit
`a560696` with an empty build folder, on 12 threads (`runs/route.rst`
section 16). It estimates wires with the resistance and capacitance
extracted per layer from pass 12's routed database, and sizes clock gate
copies on the slew at their register clock pins. Setup on its routed
database improved from -160.4 ps to -87.0 ps, but its ECO stage's route
stopped twice on a pin without access point and, started again in the
same session, ended with 3,533 markers, so the run was stopped before
the final stage. Router attempts after such a stop now run in a session
of their own (commit `57245cc`). With that ECO stage on the same routed
database (pass 13b) the route converged to 28 markers, and setup reads
-75.4 ps (TNS -6.91 ns) at the output `flush_payload_o[1]`, hold +8.0
ps at FF, and 62 slew violators at SS, all worse than pass 12. Pass 13
and 13b have no sign-off run, so the table below keeps the figures of
pass 12, the last run signed off. Sign-off's clocks check alone
(`signoff run --only clocks`) passed on pass 13b's final database, 16 of
16 items, so the clock slew change meets sign-off's 60 ps at TT there.

Pass 12 is `make signoff` from a clean clone of commit `6b9ed2a` with an empty
build folder, on 12 threads with `--record` (`runs/route.rst` section
15). It was stopped after global route to move the west output
registers (commit `42cda7c`), and again in the second round of its ECO
stage; the ECO stage now runs one round (commit `4d56dcf`), whose
database the first round had written, and the run went on from it with
`make -o build/flow/eco.odb signoff`. Every stage of the run has the
content of commit `4d56dcf`; later commits change comments and records
only. Sign-off ended `SIGNOFF FAIL`: 20 checks passed, routing, lvs,
slack and electrical are open in `signoff/pending`, clocks failed on a
clock slew miss new in this pass, and crossings and drc failed only
because their pending rows had become stale (both met, rows since
removed). With the pending rows brought up to date, a second `signoff
run` on the same final database ended `SIGNOFF OPEN` with 23 checks
passed. The block's own checks passed (targets, clock report, scan shift
of the final netlist, four-state simulation). The figures of the
table below come from pass 12 unless the run column names another.

Closed:

- The specification (`doc/lsq.rst`, `doc/interface.rst`), the review
  table (`doc/design_review.rst`) and the integration notes.
- The Murphi models of the protocol and of the pipelines (`make model`).
- The RTL at `LQ_ENTRIES` = 32 and the twelve-run testbench: bench,
  coverage (100% of lines, 98.7% of branches), mutants (29 of 30, 20 of
  20) and gate-level simulation pass in pass 12, and the contract
  assertions fire on broken stimulus (`make contract`).
- Constraints for the `func` and `shift` modes; `signoff run --early`
  passes on the globally placed database in both modes.
- In pass 12: global route with no overflow, hold (+10.0 ps at FF), the
  reset paths to the ready, valid and credit outputs (+54.9 ps at least),
  static IR drop (VDD 2.99%, VSS 2.32%), clock-domain crossings, DRC on
  the windows read, equivalence, structure, size, placement, macros,
  grid, power, corners, parasitics and the goals; the core clock's
  insertion (345.2 ps at most) and skew (69.0 ps) meet their limits.
- The hand-off views of pass 12's final database (`make views`) and their
  own check (`make check-views`: three bad cases fail, and the abstract
  and the SS and FF models match the database within their stated
  tolerances). The pin order is `runs/pass12_pins.csv`, the clock report
  `runs/pass12_clock_report.txt`, and the slack of each interface
  `runs/pass12_interface_slack_SS.txt` and `_FF.txt`.

Open (`signoff/pending`), each with its cause in `runs/route.rst`
section 15:

- Setup: -68.9 ps at SS on 258 endpoints (TNS -4.35 ns), from a load
  port's mask register through the store queue coverage compare. The
  routed wires of the path carry 14 to 53% more capacitance than global
  route estimated, and its capture clock is 71 ps early. Output setup
  misses by 19.1 ps at `flush_payload_o[1]`.
- Routing, LVS: 3 router markers after the ECO stage, all between a
  signal and a rail via stack on M3; one of them is the one LVS short.
- Electrical: 22 pins over 320 ps of slew at SS (worst 383 ps).
- Clocks: the clock slew at TT is 62.7 ps against 60 ps at 17 load
  address registers behind one clock gate copy with no buffer (pass 12).
  The clock tree stage now sizes each copy on its slowest register clock
  pin against 62 ps at SS, and sign-off's clocks check alone passed on
  pass 13b; the row stays until a whole sign-off run passes it.
- The core clock insertion of 345.2 ps meets the 350 ps limit but not
  the project's 335 ps margin for later ECOs (pass 11: 339.0 ps).
- Size: the first plan counted about 51,000 cells. The trial synthesis at
  `LQ_ENTRIES` = 32, the smallest load queue that the architects accept,
  gives about 86,500 cells synthesized and about 100,000 placed with the
  clock tree and hold buffers, the basis of every size figure since
  (`doc/lsq.rst` section 5); pass 12 has 88,325 and 98,054. The ceiling
  of 102,000 cells stays. No logic was added or left in to reach a size.
- The RTL looks IDs up by comparing the IDs held in each entry, in place
  of the four-bank ID-to-entry map that the requirements describe.
  Nothing changes at the ports, but the departure awaits the owner's
  acceptance (`doc/lsq.rst` section 2.8, `doc/design_review.rst` section 3).
- Release 1.0 is not declared: the clock slew fix passed sign-off's
  clocks check on pass 13b, but no whole `make signoff` has run with it.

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
- The drc check read 60 of the die's 297 windows in pass 12; the others
  were not checked.
- The flow's wire figures are calibrated to pass 12's extraction (`make
  layer-rc`); in pass 13 the routed database still read 85 ps worse than
  global route (`runs/route.rst` section 16). Their signal and clock
  resistance leaves out the cuts, which carry about half of the extracted
  resistance, so placement estimates read the worst endpoints 62 ps
  better than extraction on average (section 17).
- The VDD drop of 2.99% leaves 0.01% of the 3% limit; its worst point is
  at the input buffers of the north-west corner.
- CI's floorplan and scan check runs on the globally placed database, so
  the macro keep-out rule is judged only on the legalized database
  (`CHECK_PLACED`).

## Targets and measured results

Figures come from pass 12, the run described under Status (sign-off
report and `build/signoff/targets/summary.txt`, with sign-off's own
extraction), unless the run column names another run; `runs/README.rst`
has every run. Figures that rest on the macros' typical-only timing view
are estimates.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | -68.9 ps on 258 of 24,546 endpoints (TNS -4.35 ns); output setup -19.1 ps at `flush_payload_o[1]` | pass 12 | no |
| hold at SS and FF | slack >= 0 | +10.0 ps | pass 12 | yes |
| port budgets | the specification's | output setup -19.1 ps at `flush_payload_o[1]` (2 endpoints); port skew 34.9 ps against 58.8 | pass 12 | no |
| load lookups per cycle | >= 3 | 3 | pass 12, bench `test=workload` | yes |
| store addresses per cycle | >= 2 | 2 | pass 12, bench `test=workload` | yes |
| store data per cycle | >= 2 | 2 | pass 12, bench `test=workload` | yes |
| drains per cycle | >= 1 | 1 | pass 12, bench `test=workload` | yes |
| forward latency | <= 6 cycles | 6 | pass 12, bench | yes |
| cells | about 86,500 synthesized and 100,000 placed by the trial synthesis (51,000 in the first plan), 102,000 ceiling | 88,325 synthesized, 98,054 standard cells placed and routed | pass 12 | over plan, under ceiling |
| outline | 4:1 (die 3.96 to 4.04), die 25,700 to 26,800 um2, long edges north and south | die 327.24 x 81.81 um (26,772 um2), core 322.92 x 80.73 um, 4.000:1 | pass 12 `check_targets`, goals | yes |
| starting utilization | 50% | 49.9% at floorplan, 62.3% routed | pass 12 `check_targets` | yes |
| signal and power layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, straps on M8 and M9, supply pins on M9 | `check-floorplan`, `check-views` | yes |
| SLVT share | <= 28% of cells | 9.6% | pass 12 `check_targets` | yes |
| insertion delay, skew | <= 350 ps, <= 80 ps | core_clk 276.2 to 345.2 ps, skew 69.0 ps; apb_clk 200.6 to 204.9 ps, skew 4.2 ps (extracted) | pass 12 `check_clock` | yes |
| clock slew | sign-off's 60 ps at TT | 62.7 ps at 17 of 11,365 clock pins | pass 12 | no |
| hold buffers | < 10% of cell area | 6,582 buffers, 3.3% | pass 12 `check_targets` | yes |
| static IR drop | <= 3% per rail at 1.5 mW a macro | VDD 2.99% (20.9 mV), VSS 2.32% (16.2 mV) | pass 12 | yes |
| slew, capacitance | the kit's limits | 22 slew misses at SS (worst 383 ps), 8 at FF, 2 at TT; no capacitance misses | pass 12 | no |
| DRC, LVS | clean | no deck markers on 60 windows; 1 short; 3 router markers | pass 12 | no |
| global route overflow | 0 before detailed routing | 0 | pass 12 | yes |
| clock-domain crossings | every crossing through a synchronizer | every crossing passes | pass 12 | yes |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | pass 12 | yes |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | pass 12 | yes |
| equivalence, structure, gate simulation | pass | pass on the final netlist | pass 12 | yes |
| scan shift through every chain | every chain flushes | all 16 chains flush (15 chains of 753 or 754 flops and one of 52), and a cut chain fails | pass 12 `scan_shift` | yes |
| four-state simulation | no control output unknown after reset | 8,000 checks, 0 unknown, and the bad case fails | pass 12 `fourstate` | yes |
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
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views`, `make signoff` | the later stages, the hand-off views and the full sign-off run; the ECO stage runs one repair round, and `ECO_ROUNDS=N` asks for more, each routed and extracted before the next |
| `make check-views` | the abstract and the SS and FF timing models held to the final database, after their bad cases |
| `make layer-rc` | the extracted resistance and capacitance per layer of the routed database, in `build/flow/reports/layer_rc.txt`, from which `flow/setup.tcl` takes its wire figures |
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
