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

The picture shows the final database of pass 17 (`runs/README.rst`):
the macro row along the south edge in four groups, fwd0, fwd1, drain and
fwd2 from west to east, under the pins of their ports.

## Status

**The block is signed off.** Pass 17, `make signoff` from a clean clone
of commit `aad7cbd` with an empty build folder, on 12 threads with
`--record`, ended `SIGNOFF PASS` (27 checks passed), and the block's own
checks (targets, clock report, scan shift through all 16 chains,
four-state simulation) passed after their bad cases failed
(`runs/route.rst` section 23). Its ECO stage takes a second repair
round, on the extraction of the first round's route, which removed the
11 slew misses at SS that pass 16 had left. While pass 17's route stage
ran, its checkout was moved to commit `c0ef07b`, which removes
`signoff/pending` and changes only documents besides, so that sign-off
read no stale pending row; no stage was redone. Main differs from
`aad7cbd` in documents and in comments of `flow/eco.tcl`, whose
commands are unchanged.

**Release 1.2 is the commit whose log message begins "Release 1.2"**,
the first to carry this paragraph. Its flow is that of pass 17 (commit
`aad7cbd`; later commits change only comments in `flow/eco.tcl`, which
makes `make` redo the ECO stage with the same commands). Its views are
built from a checkout with `make signoff` followed by `make views
check-views interface-slack` (about 25 minutes on 12 threads): the GDS
that sign-off judged, the netlist with and without supply pins, the SDC
of both modes, the SPEF, the LEF abstract and the Liberty models at SS,
TT and FF, each written in a session of its own corner
(`doc/integration.rst` section 3). On pass 17's build `make
check-views` passed (51 items), after its three bad cases failed. The
pin order is `runs/pass17_pins.csv`, the clock report
`runs/pass17_clock_report.txt`, and the slack of each interface
`runs/pass17_interface_slack_SS.txt` and `_FF.txt`. `signoff run
--release` on pass 17's database (checkout at `c0ef07b`) ended `SIGNOFF
PASS` with 28 checks passed. Release 1.1 (pass 16, not signed off) is
replaced.

Closed:

- The specification (`doc/lsq.rst`, `doc/interface.rst`), the review
  table (`doc/design_review.rst`) and the integration notes.
- The Murphi models of the protocol and of the pipelines (`make model`).
- The RTL at `LQ_ENTRIES` = 32 and the twelve-run testbench: bench,
  coverage (100% of lines, 98.7% of branches), mutants (29 of 30, 20 of
  20) and gate-level simulation pass in pass 17, and the contract
  assertions fire on broken stimulus (`make contract`).
- Constraints for the `func` and `shift` modes; `signoff run --early`
  passes on the globally placed database in both modes.
- Sign-off of the block: `SIGNOFF PASS` in pass 17, with setup (+1.4
  ps at SS, output setup +19.8 ps) and hold (+14.4 ps) in both modes at
  every corner, slew and capacitance at every corner (worst slew 288.0
  ps at SS against 320), the reset paths, global route with no
  overflow, detailed routing with no marker, LVS with no short or open,
  static IR drop (VDD 2.26%, VSS 2.50%), the core clock's insertion
  (271.4 to 330.6 ps, within the 335 ps that the closure plan aims for)
  and skew (59.2 ps), clock slew (46.2 ps at TT against 60 ps) and port
  skew (sign-off's clocks check), clock-domain crossings, DRC on the
  windows read, equivalence, structure, size, placement, macros, grid,
  power, corners, parasitics and the goals.
- The hand-off views of release 1.2 and their own check.

Open:

- Size: the first plan counted about 51,000 cells. The trial synthesis at
  `LQ_ENTRIES` = 32, the smallest load queue that the architects accept,
  gives about 86,500 cells synthesized and about 100,000 placed with the
  clock tree and hold buffers, the basis of every size figure since
  (`doc/lsq.rst` section 5); pass 17 has 88,325 and 99,835. The ceiling
  of 102,000 cells stays. No logic was added or left in to reach a size.
- The RTL looks IDs up by comparing the IDs held in each entry, in place
  of the four-bank ID-to-entry map that the requirements describe.
  Nothing changes at the ports, but the departure awaits the owner's
  acceptance (`doc/lsq.rst` section 2.8, `doc/design_review.rst` section 3).

The estimates of every stage count the cut resistance: placement at
42.7 ohm/um for signal wires and 32 ohm/um for clock wires, global route
with the layer resistances doubled. In passes 16 and 17 global route read -2.5 ps
and the routed database, with the ECO stage's extraction, -16.8 ps. On
pass 15's own databases `make estimate-error` read global route slack
13.9 ps worse and the clock arrival 14.0 ps later than extraction on
average; it was not run on passes 16 and 17.

Not run on pass 17's database: the drc deck outside its 60 of 297
windows, `make estimate-error`, and `make model` (outside `make
signoff`; last passed as in the table below).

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
- The ECO stage's router can stop on a pin without access point
  (DRT-1231) on nets that the repair did not change, and a later attempt
  in a session of its own converges: once in pass 17 (84 minutes for
  the stage with its second round), once in pass 16 (57 minutes for
  the stage), once in pass 15 (52 minutes), twice in pass 14 (78
  minutes).
- The ECO stage's first session keeps the memory of a failed router
  attempt (20.3 GB) while the later sessions run, and the machine's use
  peaked at 41.8 GB of 47 GB in pass 17's ECO stage.
- A bad case of the block's own checks passes when its check fails for
  any reason. In pass 16 the cut scan chain case failed on the missing
  SLVT gate model, not on its cut chain; run again with the models
  completed, it failed on the cut chain.
- CI's floorplan and scan check runs on the globally placed database, so
  the macro keep-out rule is judged only on the legalized database
  (`CHECK_PLACED`).

## Targets and measured results

Figures come from pass 17 at commit `aad7cbd` (sign-off report and
`build/signoff/targets/summary.txt`, with sign-off's own extraction),
unless the run column names another run; `runs/README.rst` has every
run. Figures that rest on the macros' typical-only timing view are
estimates.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | +1.4 ps; TT +124.8 ps, FF +180.1 ps | pass 17 | yes |
| hold at SS and FF | slack >= 0 | +19.7 ps at SS, +14.4 ps at FF | pass 17 | yes |
| port budgets | the specification's | output setup +19.8 ps at `flush_payload_o[3]`; port skew 25.9 ps against 58.8 | pass 17 | yes |
| load lookups per cycle | >= 3 | 3 | pass 17, bench `test=workload` | yes |
| store addresses per cycle | >= 2 | 2 | pass 17, bench `test=workload` | yes |
| store data per cycle | >= 2 | 2 | pass 17, bench `test=workload` | yes |
| drains per cycle | >= 1 | 1 | pass 17, bench `test=workload` | yes |
| forward latency | <= 6 cycles | 6 | pass 17, bench | yes |
| cells | about 86,500 synthesized and 100,000 placed by the trial synthesis (51,000 in the first plan), 102,000 ceiling | 88,325 synthesized, 99,835 standard cells placed and routed | pass 17 | over plan, under ceiling |
| outline | 4:1 (die 3.96 to 4.04), die 25,700 to 26,800 um2, long edges north and south | die 327.24 x 81.81 um (26,772 um2), core 322.92 x 80.73 um, 4.000:1 | pass 17 `check_targets`, goals | yes |
| starting utilization | 50% | 49.9% at floorplan, 63.9% routed | pass 17 `check_targets` | yes |
| signal and power layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, straps on M8 and M9, supply pins on M9 | `check-floorplan`, `check-views` (pass 14) | yes |
| SLVT share | <= 28% of cells | 10.2% | pass 17 `check_targets` | yes |
| insertion delay, skew | <= 350 ps, <= 80 ps | core_clk 271.4 to 330.6 ps, skew 59.2 ps; apb_clk 208.8 to 212.7 ps, skew 3.9 ps (extracted) | pass 17 `check_clock` | yes |
| clock slew | sign-off's 60 ps at TT | 46.2 ps | pass 17 | yes |
| hold buffers | < 10% of cell area | 7,011 buffers, 3.4% | pass 17 `check_targets` | yes |
| static IR drop | <= 3% per rail at 1.5 mW a macro | VDD 2.26% (15.8 mV), VSS 2.50% (17.5 mV) | pass 17 | yes |
| slew, capacitance | the kit's limits | no pin over either limit at any corner in either mode (worst slew 288.0 ps at SS) | pass 17 | yes |
| DRC, LVS | clean | no deck markers on 60 windows; no short or open; no router marker | pass 17 | yes |
| global route overflow | 0 before detailed routing | 0 | pass 17 | yes |
| clock-domain crossings | every crossing through a synchronizer | every crossing passes | pass 17 | yes |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | pass 17 | yes |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | pass 17 | yes |
| equivalence, structure, gate simulation | pass | pass on the final netlist | pass 17 | yes |
| scan shift through every chain | every chain flushes | all 16 chains flush (15 chains of 753 or 754 flops and one of 52), and a cut chain fails | pass 17 `scan_shift` | yes |
| four-state simulation | no control output unknown after reset | 8,000 checks, 0 unknown, and the bad case fails | pass 17 `fourstate` | yes |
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
