#!/usr/bin/env python3
# ============================================================================
# check_macro_model.py
# Holds the register file model to its Liberty and LEF
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CELL = "fakeregfile_32x46"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM" / f"{CELL}.lib"
LEF = PLATFORM / "lef" / f"{CELL}.lef"

# Roles of the macro's pins in the testbench
READ_ENABLE = "ren_in"
READ_ADDRESS = "raddr_in"
READ_DATA = "rdata_out"
WRITE_ENABLE = "wen_in"
WRITE_ADDRESS = "waddr_in"
WRITE_DATA = "wdata_in"
WRITE_MASK = "wmask_in"


class CannotRun(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]


def liberty_parse(text):
    tokens = liberty_tokens(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [word for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[token] = arguments
                position = end + 1
        else:
            raise CannotRun(f"the Liberty file cannot be read near '{token} {following}'")
    return root


def liberty_view(path):
    """Pins as {name: (direction, msb, lsb)}, and the read and write clocks."""
    root = liberty_parse(path.read_text())
    library = root.groups[0]
    cells = [cell for cell in library.all("cell") if cell.names == [CELL]]
    if not cells:
        raise CannotRun(f"{path} has no cell {CELL}")
    cell = cells[0]
    types = {kind.names[0]: kind for kind in library.all("type") + cell.all("type")}
    pins = {}
    read_clock = write_clock = None
    for group in cell.all("pin") + cell.all("bus"):
        name = group.names[0]
        if group.kind == "bus":
            kind = types.get(group.get("bus_type"))
            if kind is None:
                raise CannotRun(f"the bus {name} has no type in {path}")
            pins[name] = (group.get("direction"), int(kind.get("bit_from")), int(kind.get("bit_to")))
        else:
            pins[name] = (group.get("direction"), None, None)
        for timing in group.all("timing"):
            if timing.get("timing_type") in ("rising_edge", "falling_edge") and name == READ_DATA:
                read_clock = (timing.get("related_pin"), timing.get("timing_type"))
        for write in group.all("memory_write"):
            write_clock = (write.get("clocked_on"), write.get("address"))
    return pins, read_clock, write_clock


# ============================================================================
# LEF
# ============================================================================

def lef_view(path):
    """Signal pins as {name: (direction, msb, lsb)}."""
    bits = {}
    inside = False
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", CELL]:
            inside = True
        elif inside and words[:2] == ["END", CELL]:
            break
        elif inside and words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif inside and pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif inside and pin and words[0] == "USE":
            pin["use"] = words[1]
        elif inside and pin and words[:2] == ["END", pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
                base, bit = (match[1], int(match[2])) if match else (pin["name"], None)
                bits.setdefault(base, []).append((bit, pin["direction"]))
            pin = None
    if not bits:
        raise CannotRun(f"{path} has no macro {CELL} with signal pins")
    pins = {}
    for base, members in bits.items():
        directions = {direction for _, direction in members}
        numbers = sorted(bit for bit, _ in members if bit is not None)
        if len(directions) != 1:
            raise CannotRun(f"the bits of {base} have several directions in {path}")
        if numbers and numbers != list(range(numbers[0], numbers[-1] + 1)):
            raise CannotRun(f"the bits of {base} are not contiguous in {path}")
        pins[base] = (directions.pop(), numbers[-1], numbers[0]) if numbers else (directions.pop(), None, None)
    return pins


# ============================================================================
# Model
# ============================================================================

def model_view(model, work):
    yosys = shutil.which("yosys")
    if not yosys:
        raise CannotRun("yosys is not installed, so the model's ports cannot be read")
    ports_json = work / "ports.json"
    log = work / "yosys.log"
    script = f"read_slang {model} --top {CELL}; write_json {ports_json}"
    done = subprocess.run([yosys, "-q", "-l", str(log), "-p", script], capture_output=True, text=True,
                          env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")), timeout=300)
    if done.returncode or not ports_json.exists():
        text = (log.read_text(errors="replace") if log.exists() else "") + done.stdout + done.stderr
        lines = [line.strip() for line in text.splitlines() if ": error:" in line] or [line.strip() for line in text.splitlines() if "ERROR" in line]
        raise CannotRun(f"the model cannot be read as module {CELL}: {'; '.join(lines[:3]) or 'see ' + str(log)}")
    modules = json.loads(ports_json.read_text())["modules"]
    pins = {}
    for name, port in modules[CELL]["ports"].items():
        width = len(port["bits"])
        low = port.get("offset", 0)
        high = low + width - 1
        msb, lsb = (low, high) if port.get("upto") else (high, low)
        pins[name] = (port["direction"], msb, lsb) if width > 1 else (port["direction"], None, None)
    return pins


def differences(expected, found, view):
    """Pins missing, extra, or with another direction or range."""
    faults = []
    for name, (direction, msb, lsb) in expected.items():
        if name not in found:
            faults.append(f"the model lacks {name} of the {view}")
            continue
        other = found[name]
        if other[0] != direction:
            faults.append(f"{name} is an {other[0]} in the model and an {direction} in the {view}")
        if (other[1], other[2]) != (msb, lsb):
            faults.append(f"{name} is {shown(other)} in the model and {shown((direction, msb, lsb))} in the {view}")
    faults += [f"only the model has {name}" for name in found if name not in expected]
    return faults


def shown(pin):
    return "a single bit" if pin[1] is None else f"[{pin[1]}:{pin[2]}]"


# ============================================================================
# Simulation
# ============================================================================

TESTBENCH = """\
`timescale 1ns/1ps
module check_macro_model_tb;
  localparam int DATA = {data};
  localparam int ADDRESS = {address};

  reg                 read_clock = 1'b0;
  reg                 write_clock = 1'b0;
  reg                 read_enable = 1'b0;
  reg  [ADDRESS-1:0]  read_address = '0;
  wire [DATA-1:0]     read_data;
  reg                 write_enable = 1'b0;
  reg  [ADDRESS-1:0]  write_address = '0;
  reg  [DATA-1:0]     write_data = '0;
  reg  [DATA-1:0]     write_mask = '0;
  integer             faults = 0;

  {cell} dut (
    .{read_clock_pin}  (read_clock),
    .{write_clock_pin} (write_clock),
    .{ren}  (read_enable),
    .{raddr} (read_address),
    .{rdata} (read_data),
    .{wen}  (write_enable),
    .{waddr} (write_address),
    .{wdata} (write_data),
    .{wmask} (write_mask)
  );

  task pulse_read;
    begin
      #5 read_clock = 1'b1;
      #5 read_clock = 1'b0;
    end
  endtask

  task pulse_write;
    begin
      #5 write_clock = 1'b1;
      #5 write_clock = 1'b0;
    end
  endtask

  task write_word(input [ADDRESS-1:0] address, input [DATA-1:0] data, input [DATA-1:0] mask);
    begin
      write_enable = 1'b1;
      write_address = address;
      write_data = data;
      write_mask = mask;
      pulse_write;
      write_enable = 1'b0;
      write_data = ~data;
      write_mask = '0;
    end
  endtask

  task expect_data(input [DATA-1:0] value, input [8*48-1:0] what);
    begin
      if (read_data !== value) begin
        $display("MISMATCH %0s: read data %h, expected %h", what, read_data, value);
        faults = faults + 1;
      end
    end
  endtask

  reg [DATA-1:0] first;
  reg [DATA-1:0] second;
  reg [DATA-1:0] third;
  reg [DATA-1:0] merged;
  reg [DATA-1:0] mask;

  initial begin
    first  = {{2{{32'h9e3779b9}}}};
    second = {{2{{32'h7f4a7c15}}}};
    third  = {{2{{32'h2545f491}}}};
    mask   = {{DATA/2{{2'b01}}}};
    merged = (first & ~mask) | (third & mask);

    // Idle read edges
    pulse_read;
    pulse_read;

    // Writes on the write clock alone
    write_word(3, first, {{DATA{{1'b1}}}});
    write_word(5, second, {{DATA{{1'b1}}}});
    write_word(9, third, {{DATA{{1'b1}}}});

    // Read of word 5, data after the sampling edge
    read_enable = 1'b1;
    read_address = 5;
    pulse_read;
    expect_data(second, "one cycle after the edge that sampled word 5");

    // Read of word 9, old data until the sampling edge
    read_address = 9;
    #4;
    expect_data(second, "before the edge that samples word 9");
    #1 read_clock = 1'b1;
    #1;
    expect_data(third, "just after the edge that sampled word 9");
    #4 read_clock = 1'b0;

    // Data held while the read enable is low
    read_enable = 1'b0;
    read_address = 3;
    pulse_read;
    pulse_read;
    expect_data(third, "two edges with the read enable low");

    // Masked write: even bits rewritten, odd bits kept
    write_word(3, third, mask);
    read_enable = 1'b1;
    pulse_read;
    read_enable = 1'b0;
    expect_data(merged, "word 3 after a masked write");

    // Read and write of one word on one edge
    $display("COLLISION BEGIN");
    read_enable = 1'b1;
    read_address = 9;
    write_enable = 1'b1;
    write_address = 9;
    write_data = first;
    write_mask = {{DATA{{1'b1}}}};
    #5;
    read_clock = 1'b1;
    write_clock = 1'b1;
    #5;
    read_clock = 1'b0;
    write_clock = 1'b0;
    read_enable = 1'b0;
    write_enable = 1'b0;
    #10;
    $display("COLLISION END");

    $display("FAULTS %0d", faults);
    $finish;
  end
endmodule
"""


def simulate(model, work, pins, read_clock, write_clock):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if not iverilog or not vvp:
        raise CannotRun("iverilog and vvp are needed for the simulation")
    bench = work / "check_macro_model_tb.sv"
    bench.write_text(TESTBENCH.format(
        data=pins[READ_DATA][1] + 1, address=pins[READ_ADDRESS][1] + 1, cell=CELL,
        read_clock_pin=read_clock, write_clock_pin=write_clock, ren=READ_ENABLE, raddr=READ_ADDRESS, rdata=READ_DATA,
        wen=WRITE_ENABLE, waddr=WRITE_ADDRESS, wdata=WRITE_DATA, wmask=WRITE_MASK))
    program = work / "check_macro_model.vvp"
    built = subprocess.run([iverilog, "-g2012", "-o", str(program), str(bench), str(model)],
                           capture_output=True, text=True, timeout=120)
    if built.returncode:
        raise CannotRun(f"iverilog cannot build the testbench: {built.stderr.strip().splitlines()[:3]}")
    run = subprocess.run([vvp, "-n", str(program)], capture_output=True, text=True, timeout=120)
    output = run.stdout + run.stderr
    (work / "simulation.log").write_text(output)
    if "FAULTS" not in output:
        raise CannotRun(f"the simulation did not finish; see {work / 'simulation.log'}")
    lines = output.splitlines()
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    begin = lines.index("COLLISION BEGIN")
    end = lines.index("COLLISION END")
    reported = any("error" in line.lower() for line in lines[begin + 1:end])
    return mismatches, reported


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=f"Compare a {CELL} model with the macro's Liberty and LEF.")
    parser.add_argument("model", type=Path)
    parser.add_argument("--lib", type=Path, default=LIBERTY)
    parser.add_argument("--lef", type=Path, default=LEF)
    parser.add_argument("--work", type=Path, help="folder for the testbench and logs (default: a temporary folder)")
    arguments = parser.parse_args()

    results = []

    def item(name, faults):
        results.append(not faults)
        print(f"{'PASS' if not faults else 'FAIL'} {name}")
        for fault in faults:
            print(f"     {fault}")

    try:
        for path in (arguments.model, arguments.lib, arguments.lef):
            if not path.is_file():
                raise CannotRun(f"{path} does not exist")
        work = arguments.work or Path(tempfile.mkdtemp(prefix="check_macro_model_"))
        work.mkdir(parents=True, exist_ok=True)

        liberty, read_clock, write_clock = liberty_view(arguments.lib)
        lef = lef_view(arguments.lef)
        model = model_view(arguments.model.resolve(), work)

        # Pins
        item("liberty_matches_lef", differences(lef, liberty, "LEF"))
        pin_faults = differences(liberty, model, "Liberty")
        item("model_matches_liberty", pin_faults)
        item("model_matches_lef", differences(lef, model, "LEF"))

        # Timing arcs that the simulation relies on
        arcs = []
        if read_clock is None or read_clock[1] != "rising_edge":
            arcs.append(f"the Liberty gives {READ_DATA} no rising_edge arc, so the read latency is not known")
        if write_clock is None or write_clock[1] != WRITE_ADDRESS:
            arcs.append(f"the Liberty gives {WRITE_DATA} no memory_write on {WRITE_ADDRESS}")
        item("liberty_arcs", arcs)
        if arcs or pin_faults:
            raise CannotRun("the simulation needs the model's pins to match the Liberty")

        mismatches, reported = simulate(arguments.model.resolve(), work, liberty, read_clock[0], write_clock[0])
        item("read_after_sampling_edge_and_masked_write", mismatches)
        item("collision_reported", [] if reported else ["a read and a write of one word on one edge gave no error"])
    except CannotRun as reason:
        print(f"FAIL cannot_run\n     {reason}")
        results.append(False)
    except (subprocess.TimeoutExpired, OSError, ValueError) as reason:
        print(f"FAIL cannot_run\n     {reason}")
        results.append(False)

    if arguments.work is None and "work" in locals():
        if all(results):
            shutil.rmtree(work, ignore_errors=True)
        else:
            print(f"     testbench and logs in {work}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
