# Flow notes: constraints, synthesis to placement

Findings from the first runs of the flow in `flow/` on ASAP7, to be turned
into run records. The figures come from the RTL as it stood at the end of the
runs, with `LQ_ENTRIES` = 32, at the slow corner (SS) with placement
parasitics, the SDC's derates and uncertainty, and scan flops and clock gates
in place.

## 1 First synthesis

Yosys with `read_slang`, flat, LVT with SLVT allowed, no adder map, and
delay mapping in ABC. The table below gives the netlist by class at 32 and,
for an earlier state of the RTL, at 48 load queue entries.

| class       | cells, 32 | area, um2 | cells, 48 | area, um2 |
|-------------|-----------|-----------|-----------|-----------|
| flop        | 10,596    | 3,090.1   | 12,638    | 3,685.6   |
| clock gate  | 169       | 44.4      | 201       | 52.8      |
| logic       | 62,025    | 7,120.2   | 78,951    | 9,010.3   |
| buffer      | 9,114     | 671.1     | 12,102    | 886.4     |
| inverter    | 8,975     | 393.3     | 11,039    | 483.4     |
| tie         | 806       | 35.3      | 806       | 35.3      |
| macro       | 16        | 1,634.3   | 16        | 1,634.3   |
| total       | 91,701    | 12,988.7  | 115,753   | 15,788.0  |

At 32 entries the standard cells take 11,354 um2, 17.4% of them SLVT, and
the scan swap adds 773 um2. Each load queue entry costs about 1,500 cells
and the rest of the block about 43,000, so no value in the allowed range of
32 to 64 comes near the planned 51,000. ABC's buffering accounts for about
9,000 of the cells.

## 2 Floorplan and power grid

The core is sized from the scan netlist at 50% and comes to 332.6 x 83.2 um
(die 337.0 x 84.2 um, both 4:1). The channel between facing pin edges is
6.3 um: 58 switching inputs a macro (the write mask is tied), five BUFx2 each,
at 60% density, plus the halos.

Three tool traps came up:

- `place_macro` snaps a macro's M4 pins to the M4 tracks, so a macro at the
  core edge (y = 0.54 um) moved to 0.576 um. The floorplan now lays the M4
  tracks at an offset that puts the pins on track at the core edge.
- Macro x positions snapped up independently overlapped by a few nm
  (MPL-0041). Positions are now accumulated west to east.
- With M8 straps in the same grid as the rails, pdngen left every rail
  between two M8 straps without its stack to M9 and stopped with PDN-0179
  ("Unable to repair all channels"). The M8 straps now form a grid of their
  own, joined to M9 with `-cut_pitch 0.114`.

`check_power_grid` passes on VDD and VSS after placement. Before placement
it reports the unplaced cells as unconnected, so it runs after placement.

## 3 Placement

The table below gives the placed design.

| figure                          | value       |
|---------------------------------|-------------|
| instances                       | 97,986      |
| utilization (cells over core)   | 52.4%       |
| SLVT share of standard cells    | 16.2%       |
| buffers added by repair_design  | 2,379       |
| slew violations left            | 1, 82 ps    |
| setup WNS, ps                   | -328.4      |
| setup TNS, ns                   | -28.6       |
| scan chains                     | 15 of 702 or 703 flops, 1 of 52 |

The worst path groups, for the RTL, are listed below.

| start                        | end                          | endpoints | slack, ps | depth |
|------------------------------|------------------------------|-----------|-----------|-------|
| `u_inputs.ld_ready_q`        | `g_fwd[*].u_fwd.y_mask_i`    | 5         | -328.4    | 23    |
| `u_inputs.ld_ready_q`        | `g_fwd[*].u_fwd.source_o`    | 7         | -301.8    | 23    |
| `g_fwd[*].u_fwd.mask_i`      | `g_fwd[*].u_fwd.source_o`    | 2         | -295.8    | 18    |
| `g_fwd[*].u_fwd.s2_bound_q`  | `flush_payload_o` (register) | 10        | -286.6    | 23    |
| `g_fwd[*].u_fwd.s2_bound_q`  | `u_lq.flush_boundary_q`      | 8         | -280.7    | 23    |
| `u_inputs.ld_ready_q`        | `g_fwd[*].u_fwd.y_index_i`   | 5         | -260.9    | 21    |
| `g_fwd[*].u_fwd.s2_bound_q`  | `u_lq.flush_index_q`         | 5         | -256.7    | 21    |
| `u_inputs.ld_valid_q`        | `g_fwd[*].u_fwd.y_mask_i`    | 16        | -201.7    | 24    |

The store queue search (youngest older overlapping store) and the violation
search with its oldest offender each run in one cycle through 21 to 24
levels. At 48 entries, on an earlier RTL, the worst was the violation search
from `u_lq.store_mask_q` at -622.6 ps, and the synchronized core reset
reached every ready and valid port at -438 to -551 ps. At 32 entries only
the reset pin's own gating path remains, `core_rst_ni` to `fwd2_valid_o` at
-83.9 ps through 3 levels: the wire runs from the middle of the south edge
to the east end of the north edge within one period less the output budget.

Two flow artefacts showed in a first run. `repair_design` strung 40 buffers
in series on the scan enable (2.1 ns), and with `test_mode_i` held by case
analysis it left 1.2 ns of slew on that net, since repair skips a constant
net. The flow now leaves both test pins free and cuts their setup only.

## 4 Early sign-off

`signoff run signoff/lsq.toml --early build/flow/place.odb` gives SIGNOFF
PARTIAL with lock, placement (taps), sdc, constrained and exceptions passing
in both modes:

    PASS  exceptions   3 of 3 items passed, 102 s
    PASS  constrained  19 of 19 items passed, 102 s
            note: timed by set_max_delay alone, with no port budget: apb_rst_ni, core_rst_ni
    PASS  sdc          21 of 21 items passed, 102 s

The resets carry no input delay. Every ready and valid output is gated by
`core_rst_ni`, and with the 470 ps budget of the other ports on the reset
and 650 ps on `flush_valid_o` only 56 ps would be left for the gate and a
wire across the block. They are bound by `set_max_delay` instead.

## 5 Run times

On 8 threads at 32 entries: synthesis 3 min, scan, floorplan and power grid
about 10 s each, placement 4 min, the floorplan check with its two bad
cases 40 s, and the early sign-off run 2 min.

## 6 Not run

Hold, clock tree, routing and IR drop are not run. The picture comes from
KLayout, because `openroad -gui` cannot write a PNG here (GUI-0078).
