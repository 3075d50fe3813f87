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

![Routed block, pass 20](runs/pass19_final.png)

The picture shows the final database of pass 20, release 1.3's layout
(`runs/README.rst`); its picture is the same file, byte for byte, as
that of pass 19, whose layout it shares but for three rail via stacks.
The macro row lies along the south edge in four groups, fwd0, fwd1,
drain and fwd2 from west to east, under the pins of their ports.

## Status

**Release 1.3 is signed off.** It is commit `62dbe02`, the commit whose
log message begins "Release 1.3". Its layout, pass 20, gives `SIGNOFF PASS` with
29 checks passed and five not applicable, and the block's own checks
pass (`flow/signoff.sh`, summary in `runs/pass20_signoff_summary.txt`).
It rebuilds from its commit with
`git checkout 62dbe02 && make signoff THREADS=12`, then `make views
check-views interface-slack` for its views (about five hours on 12 threads from a clean checkout).

Release 1.3 repairs three faults at the ports of release 1.2, gives the
block a new power grid and freezes the repaired RTL again (block
specification, section 12). Pass 20 is pass 19's layout, `make signoff`
on 12 threads of commit `69dfd1a` through the ECO stage, with the marker
stage `eco_drc` of commit `9993580` and the stages after it. That stage
reroutes the nets of the ECO stage's four markers, as in pass 19, and
then takes out the three rail via stacks, of 14,378, against which
shorts were left (`runs/route.rst` section 27). Every figure below names
the run that made it.

**Since release 1.3** only the testbench and its test plan have
changed (commit `cd657bc`), and the RTL, constraints and flow are those
of release 1.3. The bench now requires every bit of ERRLOG to read zero
after a core reset until an error is logged (interface specification,
section 7), and `test=reset_core` logs a forwarded double-bit error
before its reset in mid-traffic. A lost reset of the error log's
double-bit flag in `lsq_events` fails `test=reset_core` with this bench,
and passed all twelve runs of release 1.3's bench. At commit `cd657bc`
the twelve runs, coverage (100% of lines, 99.2% of branches), mutants
(29 of 30, 20 of 20, the same survivor) and the contract assertions pass
(`make mutants` and `make contract`). Pass 21 rebuilt release 1.3's layout from an empty
build folder on 12 threads (`make gds final` of commit `57d20b3`), and
`make signoff` of commit `cd657bc` on it gives `SIGNOFF PASS lsq: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with
the block's own checks passing and every figure equal to pass 20's. Its
gate simulation passes all twelve runs of this bench on the synthesized
and the final netlist, from three random starts and from all ones
(`runs/route.rst` section 28). The views were not
rebuilt in pass 21.

**Release 1.2** (commit `fe8df6c`, the commit whose log message begins
"Release 1.2") is pass 17, with `SIGNOFF PASS` under the limits of its
time. It stays buildable from its commit:
`git checkout fe8df6c && make signoff THREADS=12`, then `make views
check-views interface-slack` for its views (several hours on 12
threads). It is not fit for use as it stands, and release 1.3 replaces
it:

- an APB access completes at an APB edge while `apb_rst_ni` is low,
- an INJECT write cut off by the APB reset still arms its error,
- the entry that each pool keeps free serves the oldest operation even
  when that operation is already bound, so the oldest unbound one waits,
- its static drop is 2.26% (VDD) and 2.50% (VSS) against the block's 1%
  share, and it has supply stripes on M5 over the macros, where the
  requirements keep M1 to M7 for signals.

Closed in release 1.3:

- The three port faults, repaired at their cause in `lsq_csr`,
  `lsq_bind`, `lsq_lq`, `lsq_sq` and `lsq.sv` (`runs/port_repairs.rst`).
  The bench cases that show them fail on release 1.2 and pass on
  release 1.3. The twelve runs pass, and coverage, mutants, the contract
  assertions and the four-state simulation pass.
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
  strap, the macros included, and fails on release 1.2's grid. Sign-off's
  `ir` check measures 0.70% on both rails of pass 20 (VDD 4.87 mV, VSS
  4.90 mV), inside the block's share of 1%.
- Timing of pass 20 in sign-off's run, with its own extraction: setup
  +38.2 ps at SS, +188.3 ps at TT and +245.3 ps at FF, hold +22.3 ps at
  SS and +12.9 ps at FF in both modes, and no pin over its slew or
  capacitance limit (the `slack`, `corners` and `electrical` checks).
  The views of pass 20 pass `make check-views`, and every interface
  meets its budgets (`make interface-slack`).
- Routing, DRC and LVS. The route stage of pass 19 ended with 42
  markers, the ECO stage with 4 and the marker stage's reroute with 3,
  all shorts between a signal on M3 and the M3 pad of a rail via stack.
  The marker stage then takes out each of those three stacks, and
  sign-off's `routing`, `drc` and `lvs` checks pass on pass 20. The
  rails there are fed by their stacks under the neighbouring straps, and
  the worst drop of a cell beside them is 0.59 mV, against 4.90 mV for
  the block.

Open:

- Size: the first plan counted about 51,000 cells. The trial synthesis at
  `LQ_ENTRIES` = 32, the smallest load queue that the architects accept,
  gives about 86,500 cells synthesized and about 100,000 placed with the
  clock tree and hold buffers (`doc/lsq.rst` section 5). Release 1.3
  synthesizes to 88,933 (release 1.2: 88,325), and pass 20 holds
  103,464 standard cells routed (103,178 at global route, pass 18:
  102,214), over the
  ceiling of 102,000, which stays. Its cell area at global route is
  1,323 um2 less than pass 18's, and most of the added cells are hold
  buffers of the clock tree stage (8,723, pass 18: 6,347). Sign-off's
  size check counts the synthesized cells (91,317 as it counts them in
  pass 20) and passes.
- The RTL looks IDs up by comparing the IDs held in each entry, in place
  of the four-bank ID-to-entry map that the requirements describe.
  Nothing changes at the ports, but the departure awaits the owner's
  acceptance (`doc/lsq.rst` section 2.8, `doc/design_review.rst` section 3).

Not run on release 1.3: `make estimate-error`.

Weaknesses known and left as they are:

- The kept-entry rules cost time on the bind paths, which are the worst
  paths at global route in pass 19 and pass 20 (-11.8 ps, from the load IDs to the
  load queue's valid bits). A store that is the oldest unbound one is
  accepted after two refusals, where release 1.2 needed one, because its
  ID is taken from a register.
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
  twice in pass 14). It stopped twice in pass 18, whose third attempt
  was stopped before it ended, and once in pass 19. Its first session
  keeps the memory of the failed attempt (20.3 GB), and the machine's
  use peaked at 41.8 GB of 47 GB in pass 17 and at 38 GB in pass 19.
- The ECO stage's rounds stop once the extraction shows no timing miss,
  even with router markers left. The marker stage reroutes only the nets
  that they name, and then takes out the rail via stack of each short
  against one that is left, three in pass 20. Placement keeps no pin away
  from the stacks' M3 pads, so another layout can lose other stacks in
  the same way; sign-off's `ir` check measures the grid that is left.
- The core clock's latest pin is 2.3 ps inside the insertion limit of
  350 ps, and its skew 8.8 ps inside 80 ps (pass 20).
- A bad case of the block's own checks passes when its check fails for
  any reason.
- CI's floorplan and scan check runs on the globally placed database, so
  the macro keep-out rule is judged only on the legalized database
  (`CHECK_PLACED`).

## Targets and measured results

Figures come from pass 20, release 1.3's layout (sign-off report of
`make signoff` and `build/signoff/targets/summary.txt`, with sign-off's
own extraction), unless the run column names another run;
`runs/README.rst` has every run. Release 1.2's figures are in the
README of its commit. Figures that rest on the macros' typical-only
timing view are estimates.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | +38.2 ps; TT +188.3 ps, FF +245.3 ps | pass 20 | yes |
| hold at SS and FF | slack >= 0 | +22.3 ps at SS, +12.9 ps at FF, in both modes | pass 20 | yes |
| port budgets | the specification's | worst input setup +51.8 ps (`fwd0_ready_i`), worst output setup +105.9 ps (`cred_load_o[3]`), all hold slacks positive; port skew 35.0 ps against 58.8 | pass 20, `make interface-slack` and sign-off | yes |
| load lookups per cycle | >= 3 | 3 | bench `test=workload`, release 1.3 | yes |
| store addresses per cycle | >= 2 | 2 | bench `test=workload`, release 1.3 | yes |
| store data per cycle | >= 2 | 2 | bench `test=workload`, release 1.3 | yes |
| drains per cycle | >= 1 | 1 | bench `test=workload`, release 1.3 | yes |
| forward latency | <= 6 cycles | 6 | bench, release 1.3 | yes |
| cells | about 86,500 synthesized and 100,000 placed by the trial synthesis (51,000 in the first plan), 102,000 ceiling | 91,317 synthesized as sign-off counts them (the flow's synthesis: 88,933), 103,464 standard cells placed and routed (taps and macros left out) | pass 20 | over plan; synthesized under the ceiling, placed over it |
| outline | 4:1 (die 3.96 to 4.04), die 25,700 to 26,800 um2, long edges north and south | die 327.24 x 81.81 um (26,772 um2), core 322.92 x 80.73 um, 4.000:1 | pass 20 `check_targets` | yes |
| starting utilization | 50% | 51.1% at floorplan, 59.9% routed | pass 20 `check_targets` | yes |
| signal and power layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, straps on M8 and M9, supply pins on M9, no power on M1 to M7 but the followpin rails and via stacks | pass 20 `check-views`; `check-floorplan` in CI | yes |
| SLVT share | <= 28% of cells | 10.4% | pass 20 `check_targets` | yes |
| insertion delay, skew | <= 350 ps, <= 80 ps | core_clk 276.5 to 347.7 ps, skew 71.2 ps; apb_clk up to 60.5 ps, skew 3.1 ps (extracted) | pass 20 `check_clock` | yes |
| clock slew | sign-off's 60 ps at TT | 46.1 ps | pass 20 | yes |
| hold buffers | < 10% of cell area | 9,501 buffers, 5.0% | pass 20 `check_targets` | yes |
| static IR drop | <= 3% per rail at the cells, of which 1% is the block's share, at 1.5 mW a macro | VDD 0.70% (4.87 mV), VSS 0.70% (4.90 mV), leaving the chip 2.30% | pass 20 | yes |
| slew, capacitance | the kit's limits | no pin over either limit at any corner in either mode (worst slew 285.1 ps at SS) | pass 20 | yes |
| DRC, LVS | clean | no deck markers on 60 windows, no router violation, no short and no open (sign-off's `drc`, `routing` and `lvs`) | pass 20 | yes |
| global route overflow | 0 before detailed routing | 0 | pass 20 | yes |
| clock-domain crossings | every crossing through a synchronizer | every crossing passes | pass 20 | yes |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | pass 20 | yes |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | `make mutants` on release 1.3 | yes |
| equivalence, structure, gate simulation | pass | pass on the final netlist | pass 20 | yes |
| scan shift through every chain | every chain flushes | all 16 chains flush (15 chains of 755 or 756 flops and one of 53), and a cut chain fails | pass 20 `scan_shift` | yes |
| four-state simulation | no control output unknown after reset, and APB outputs low in the APB reset | 8,148 checks (148 in the APB reset), 0 unknown, and the bad case fails | pass 20 `fourstate`; `make fourstate` on release 1.3 | yes |
| Murphi models | pass, each under 5 minutes | both pass, longest 139 s | `make model` on release 1.3 | yes |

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
| `make cts`, `make grt`, `make route`, `make eco`, `make eco-drc`, `make final`, `make gds`, `make views`, `make signoff` | the later stages, the hand-off views and the full sign-off run; the ECO stage runs up to three repair rounds, each routed and extracted before the next, and stops after the first whose extraction shows no miss (`ECO_ROUNDS=N` sets another count); the marker stage `eco-drc` reroutes the nets of the ECO stage's markers and takes out the rail via stack of each short left against one |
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
