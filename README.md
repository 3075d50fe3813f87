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

## Status

STATUS_PLACEHOLDER

## Targets and measured results

TARGETS_PLACEHOLDER

## Tools

The project needs the tools below, as installed on the build machine.

| tool | use |
|---|---|
| `signoff` (1.6d) | the project's sign-off command; only `SIGNOFF PASS` is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD, OpenSTA | floorplan, power grid, placement, timing |
| Verilator 5.046 | testbench, lint |
| Icarus Verilog 13 | four-state simulation, macro model check |
| KLayout | layout pictures |
| rumur | Murphi protocol models (`make model`, outside CI) |
| ASAP7 platform in `$FLOW_HOME/platforms/asap7` | cells, macro views, technology |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lint, macro model check, four-state simulation, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved under `build/flow/` |

`build/` is a scratch folder and may be a link to a cache folder.

## Documents

| document | content |
|---|---|
| `doc/lsq.rst` | the specification: function, units, pipelines, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, fields, cycle rules, collisions, reset, registers |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | notes for chip integration |
| `doc/test_plan.rst` | the testbench runs |
| `doc/protocol_model.rst` | the Murphi models and what they found |
| `runs/` | the run table and a record of each run that decided something |
