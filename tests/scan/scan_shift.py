#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# ============================================================================
# A chain passes when its output repeats the input stream after a fixed
# number of clocks, inverted or not. A case file holds netlist edits, one
# 'PATTERN => REPLACEMENT' regular expression a line.
import argparse
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
CHAINS = 16
CYCLES = 1800
MIN_COMPARED = 256


def fail(message):
    print(f"FAIL  {message}")
    print("scan_shift: 0 passed, 1 failed")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        fail(f"{command[0]} stopped with {result.returncode}:\n{tail}")


# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------
def cell_models(work):
    models = os.path.join(work, "cells.v")
    script = []
    for vt in ("LVT", "SLVT"):
        for name in LIBERTY:
            path = os.path.join(KIT, name.format(vt=vt))
            if not os.path.exists(path):
                fail(f"missing Liberty {path}")
            if path.endswith(".gz"):
                plain = os.path.join(work, os.path.basename(path)[:-3])
                with gzip.open(path, "rb") as source, open(plain, "wb") as target:
                    target.write(source.read())
                path = plain
            script.append(f"read_liberty -ignore_miss_func {path}")
    script.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(work, "cells.log"))
    return models


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def top_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+lsq\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module lsq in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2)):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def testbench(work, ports):
    held = {"core_rst_ni": "1'b1", "apb_rst_ni": "1'b1", "scan_en_i": "1'b1", "test_mode_i": "1'b1"}
    connections = []
    for direction, width, name in ports:
        if name in ("core_clk_i", "apb_clk_i"):
            connections.append(f".{name}(clock)")
        elif name == "scan_in_i":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out_o":
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, '0')})")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg [{CHAINS - 1}:0] scan_in = 0;",
        f"  wire [{CHAINS - 1}:0] scan_out;",
        "  reg [31:0] lfsr = 32'h1ace_b00c;",
        "  integer cycle, log;",
        "  lsq dut (" + ", ".join(connections) + ");",
        "  always #5 clock = ~clock;",
        "  initial begin",
        f"    log = $fopen(\"{os.path.join(work, 'stream.txt')}\");",
        f"    for (cycle = 0; cycle < {CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      $fdisplay(log, \"%b %b\", scan_in, scan_out);",
        f"      repeat ({CHAINS}) lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};",
        f"      scan_in = lfsr[{CHAINS - 1}:0];",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Chain latency
# ----------------------------------------------------------------------------
def chain_length(inputs, outputs):
    """Clocks after which outputs repeat inputs, and whether inverted."""
    for length in range(1, len(inputs) - MIN_COMPARED):
        for inverted in (0, 1):
            if all(outputs[t] in "01" and int(outputs[t]) == int(inputs[t - length]) ^ inverted
                   for t in range(length, len(inputs))):
                return length, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    flow_dir = os.path.join(ROOT, os.environ.get("FLOW_DIR", os.path.join("build", "flow")))
    parser.add_argument("--netlist", default=os.path.join(flow_dir, "6_final.v"))
    parser.add_argument("--case", help="file of netlist edits that must break a chain")
    parser.add_argument("--work", default=os.path.join(flow_dir, "scan_sim"))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.netlist):
        fail(f"missing netlist {args.netlist}")
    netlist = args.netlist
    if args.case:
        with open(netlist) as handle:
            text = handle.read()
        with open(args.case) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                pattern, replacement = [part.strip() for part in line.split("=>")]
                text, count = re.subn(pattern, replacement, text)
                if count == 0:
                    fail(f"case edit '{pattern}' matches nothing in the netlist")
        netlist = os.path.join(args.work, "case_netlist.v")
        with open(netlist, "w") as handle:
            handle.write(text)

    models = cell_models(args.work)
    bench = testbench(args.work, top_ports(netlist))
    gates = os.path.join(ROOT, "tests", "scan", "asap7_clock_gates.v")
    macro = os.path.join(ROOT, "models", "fakeregfile_32x46.v")
    binary = os.path.join(args.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist, models, gates, macro],
        os.path.join(args.work, "iverilog.log"))
    run(["vvp", "-n", binary], os.path.join(args.work, "vvp.log"))

    with open(os.path.join(args.work, "stream.txt")) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if len(rows) != CYCLES:
        fail(f"simulation wrote {len(rows)} of {CYCLES} cycles")

    passed = failed = 0
    for chain in range(CHAINS):
        bit = CHAINS - 1 - chain
        inputs = "".join(row[0][bit] for row in rows)
        outputs = "".join(row[1][bit] for row in rows)
        length, inverted = chain_length(inputs, outputs)
        if length is None:
            failed += 1
            print(f"FAIL  chain {chain:2d}: the stream never comes out")
        else:
            passed += 1
            # The stream is driven after one falling edge and sampled after
            # another, so a chain of N flops shows a latency of N - 1
            print(f"PASS  chain {chain:2d}: {length + 1} flops, {'inverted' if inverted else 'true'}")
    print(f"scan_shift: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
