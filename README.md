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

![Routed block, pass 11](runs/pass11_final.png)

The picture shows the final database of pass 11 (`runs/README.rst`):
the macro row along the south edge in four groups, fwd0, fwd1, drain and
fwd2 from west to east, under the pins of their ports.

## Status

The design is **not signed off**. Pass 11 is the full `make signoff` from
a clean clone of commit `940b3ae` with an empty build folder, on 12
threads with `--record` (`runs/route.rst` section 14). Its ECO stage
stopped twice, and each fix was pulled into the same clone, so its
stages up to detailed routing have the content of `940b3ae` and its ECO
stage, final database, GDS and sign-off that of commit `cec8eb9`. Sign-off
ended `SIGNOFF FAIL`: 19 checks passed, crossings failed, routing, drc,
lvs, slack and electrical are open in `signoff/pending`, and ir and
clocks failed only because their pending rows had become stale, since
removed. The block's own checks all passed (targets, clock report, scan
shift of the final netlist, four-state simulation). The figures of the
table below come from pass 11 unless the run column names another.

Closed:

- The specification (`doc/lsq.rst`, `doc/interface.rst`), the review
  table (`doc/design_review.rst`) and the integration notes.
- The Murphi models of the protocol and of the pipelines (`make model`).
- The RTL at `LQ_ENTRIES` = 32 and the twelve-run testbench: bench,
  coverage (100% of lines, 98.7% of branches), mutants (29 of 30, 20 of
  20) and gate-level simulation pass in pass 11, and the contract
  assertions fire on broken stimulus (`make contract`).
- Constraints for the `func` and `shift` modes; `signoff run --early`
  passes on the globally placed database in both modes.
- In pass 11: global route with no overflow, the clock tree (core clock
  insertion 339.0 ps at most, skew 64.2 ps, extracted), hold (+12.8 ps),
  static IR drop (VDD 2.80%, VSS 2.24%), equivalence, structure, size,
  placement, macros, grid, power, corners, parasitics and the goals.
- The hand-off views of pass 11's final database (`make views`) and their
  own check (`make check-views`: three bad cases fail, and the abstract
  and the SS and FF models match the database within their stated
  tolerances). The pin order is `runs/pass11_pins.csv`, the clock report
  `runs/pass11_clock_report.txt`, and the slack of each interface
  `runs/pass11_interface_slack_SS.txt` and `_FF.txt`.

Open (`signoff/pending`), each with its cause in `runs/route.rst`
section 14:

- Routing, DRC and LVS: 28 router markers after the ECO stage, all
  between a signal and a supply net beside the rail via stacks, whose
  cuts lie off the M3 track grid. Sign-off counts 15 shorts and 13
  spacing markers, 2 DRC markers (M6.S.1) and 4 LVS shorts.
- Setup: -135.3 ps at SS on 560 endpoints, from the `fwd2` mask register
  through the store queue coverage compare, and -65.7 ps on reset paths
  from `core_rst_ni` to the dispatch credits. The ECO's repair saw -0.7
  ps on placement estimates of the nets it changed.
- Electrical: 17 pins over 320 ps of slew at SS (worst 396 ps).
- Crossings: the core reset synchronizer of the APB domain ends scan
  chain 15 and so drives `scan_out_o[15]` from its first stage.
- The core clock insertion of 339.0 ps meets the 350 ps limit but not the
  project's 335 ps margin for later ECOs.
- Size: the first plan counted about 51,000 cells. The trial synthesis at
  `LQ_ENTRIES` = 32, the smallest load queue that the architects accept,
  gives about 86,500 cells synthesized and about 100,000 placed with the
  clock tree and hold buffers, the basis of every size figure since
  (`doc/lsq.rst` section 5); pass 11 has 88,325 and 98,308. The ceiling
  of 102,000 cells stays. No logic was added or left in to reach a size.
- The RTL looks IDs up by comparing the IDs held in each entry, in place
  of the four-bank ID-to-entry map that the requirements describe.
  Nothing changes at the ports, but the departure awaits the owner's
  acceptance (`doc/lsq.rst` section 2.8, `doc/design_review.rst` section 3).
- Release 1.0 is not declared, since none of the open misses has yet had
  three recorded attempts.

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
- The drc check read 60 of the die's 297 windows in pass 11; the others
  were not checked.
- The ECO stage judges its repair on placement estimates of the nets it
  changes, and those nets' routed wires came out slower (pass 11).
- CI's floorplan and scan check runs on the globally placed database, so
  the macro keep-out rule is judged only on the legalized database
  (`CHECK_PLACED`).

## Targets and measured results

Figures come from pass 11, the full `make signoff` described under
Status (sign-off report and `build/signoff/targets/summary.txt`, with
sign-off's own extraction), unless the run column names another run;
`runs/README.rst` has every run. Figures that rest on the macros'
typical-only timing view are estimates.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | -135.3 ps on 560 of 24,581 endpoints (TNS -13.65 ns); output setup -65.7 ps on 13 reset paths | pass 11 | no |
| hold at SS and FF | slack >= 0 | +12.8 ps | pass 11 | yes |
| port budgets | the specification's | output setup -65.7 ps, `core_rst_ni` to `cred_store_o[6]`; port skew within its limit | pass 11 | no |
| load lookups per cycle | >= 3 | 3 | pass 11, bench `test=workload` | yes |
| store addresses per cycle | >= 2 | 2 | pass 11, bench `test=workload` | yes |
| store data per cycle | >= 2 | 2 | pass 11, bench `test=workload` | yes |
| drains per cycle | >= 1 | 1 | pass 11, bench `test=workload` | yes |
| forward latency | <= 6 cycles | 6 | pass 11, bench | yes |
| cells | about 86,500 synthesized and 100,000 placed by the trial synthesis (51,000 in the first plan), 102,000 ceiling | 88,325 synthesized, 98,308 standard cells placed and routed | pass 11 | over plan, under ceiling |
| outline | 4:1 (die 3.96 to 4.04), die 25,700 to 26,800 um2, long edges north and south | die 327.24 x 81.81 um (26,772 um2), core 322.92 x 80.73 um, 4.000:1 | pass 11 `check_targets`, goals | yes |
| starting utilization | 50% | 49.9% at floorplan, 62.4% routed | pass 11 `check_targets` | yes |
| signal and power layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, straps on M8 and M9, supply pins on M9 | `check-floorplan`, `check-views` | yes |
| SLVT share | <= 28% of cells | 9.6% | pass 11 `check_targets` | yes |
| insertion delay, skew | <= 350 ps, <= 80 ps | core_clk 274.8 to 339.0 ps, skew 64.2 ps; apb_clk 195.6 to 198.5 ps, skew 2.9 ps (extracted) | pass 11 `check_clock` | yes |
| hold buffers | < 10% of cell area | 6,795 buffers, 3.4% | pass 11 `check_targets` | yes |
| static IR drop | <= 3% per rail at 1.5 mW a macro | VDD 2.80% (19.6 mV), VSS 2.24% (15.6 mV) | pass 11 | yes |
| slew, capacitance | the kit's limits | 17 slew misses at SS (worst 396 ps), no capacitance misses | pass 11 | no |
| DRC, LVS | clean | 2 deck markers (M6.S.1) on 60 windows, 4 shorts; 28 router markers | pass 11 | no |
| global route overflow | 0 before detailed routing | 0 | pass 11 | yes |
| clock-domain crossings | every crossing through a synchronizer | the core reset synchronizer of the APB domain drives `scan_out_o[15]` from its first stage | pass 11 | no |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | pass 11 | yes |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | pass 11 | yes |
| equivalence, structure, gate simulation | pass | pass on the final netlist | pass 11 | yes |
| scan shift through every chain | every chain flushes | all 16 chains flush (15 chains of 753 or 754 flops and one of 52), and a cut chain fails | pass 11 `scan_shift` | yes |
| four-state simulation | no control output unknown after reset | 8,000 checks, 0 unknown, and the bad case fails | pass 11 `fourstate` | yes |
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
