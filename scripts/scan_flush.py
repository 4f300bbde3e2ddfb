#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate-level netlist."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# Yosys reads no statetable, so the clock gate is modelled here: a latch that
# is open while CLK is low, then an AND with the clock. Icarus is used rather
# than Verilator because an unknown value at a scan output must fail.
CLOCK_GATE_MODEL = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level Verilog; repeat for a hardened block's netlist")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--chains", required=True, help="chain file written by scan_stitch.tcl")
    parser.add_argument("--stub-liberty", action="append", default=[],
                        help="Liberty of a macro to stand in as an empty model")
    parser.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"],
                        help="input held at a value during shift, NAME=VALUE")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    return parser.parse_args()


def read_chains(path):
    """Chains with ends, length, parity and the shift clocks they use."""
    chains = {}
    clocks = {}
    period = None
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#" or line.startswith("#") or words[0] in ("design", "end"):
            continue
        if words[0] == "period_ns":
            period = float(words[1])
        elif words[0] == "chain":
            current = chains.setdefault(int(words[1]), {})
        elif words[0] in ("scan_in", "scan_out"):
            current[words[0]] = words[1]
        elif words[0] in ("length", "inverted", "latches"):
            current[words[0]] = int(words[1])
        elif words[0] == "clock":
            clocks[words[1]] = float(words[3])
        elif words[0] in ("flop", "latch", "block"):
            pass
        else:
            sys.exit(f"scan_flush: cannot read line {number} of {path}: {line}")
    if period is None or not chains:
        sys.exit(f"scan_flush: {path} has no period or no chains")
    for index, chain in chains.items():
        if {"scan_in", "scan_out", "length", "inverted"} - chain.keys():
            sys.exit(f"scan_flush: chain {index} of {path} is incomplete")
    return period, clocks, chains


def module_ports(netlists, top):
    """Ports of the top module as {name: (direction, width, low)}."""
    for netlist in netlists:
        text = Path(netlist).read_text()
        match = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule", text, re.M | re.S)
        if not match:
            continue
        ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(0), re.M):
            for name in names.split(","):
                name = name.strip()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                ports[name] = (direction, width, min(int(msb), int(lsb)) if msb else 0)
        return ports
    sys.exit(f"scan_flush: module {top} is in none of the netlists")


def cell_types(netlists):
    """Module names instantiated in the netlists, and those defined there."""
    used = {}
    defined = set()
    instance = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for netlist in netlists:
        text = Path(netlist).read_text()
        defined.update(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
        for kind, _, body in instance.findall(text):
            if kind in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            used.setdefault(kind, set()).update(re.findall(r"\.(\w+)\s*\(", body))
    return used, defined


def write_models(args, used, defined, work):
    vts = sorted({match.group(1) for name in used
                  if (match := re.search(r"_ASAP7_75t_(R|L|SL)$", name))})
    library_dir = Path(args.platform) / "lib" / "NLDM"
    libraries = []
    for vt in vts:
        for group in LIBERTY_GROUPS:
            found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"scan_flush: no {group} {VT_NAMES[vt]} Liberty in {library_dir}")
            source = found[0]
            target = work / source.name.removesuffix(".gz")
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rt") as data:
                target.write_text(data.read())
            libraries.append(target)

    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [f"read_liberty -lib {library}" for library in args.stub_liberty]
    script.append(f"write_verilog -noattr {work / 'cells.v'}")
    script.append(f"write_verilog -noattr -blackboxes {work / 'macro_stubs.v'}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], check=True)

    models = (work / "cells.v").read_text() + (work / "macro_stubs.v").read_text()
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", models, re.M))
    extra = []
    for name, pins in sorted(used.items()):
        if name in defined or name in modelled:
            continue
        if re.match(r"ICGx\d+\w*_ASAP7_75t_", name):
            extra.append(CLOCK_GATE_MODEL.format(name=name))
        elif not pins:
            extra.append(f"module {name} ();\nendmodule\n")
        else:
            sys.exit(f"scan_flush: no model for {name}")
    (work / "extra_cells.v").write_text("\n".join(extra))
    return [work / "cells.v", work / "macro_stubs.v", work / "extra_cells.v"]


def bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    args = parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = [str(Path(netlist).resolve()) for netlist in args.netlist]

    period, clocks, chains = read_chains(args.chains)
    ports = module_ports(netlists, args.top)
    used, defined = cell_types(netlists)
    models = write_models(args, used, defined, work)

    # Chain ends on the scan buses
    in_bus = {bus(chain["scan_in"])[0] for chain in chains.values()}
    out_bus = {bus(chain["scan_out"])[0] for chain in chains.values()}
    if len(in_bus) != 1 or len(out_bus) != 1:
        sys.exit("scan_flush: chains must start and end on one input and one output bus")
    in_name, out_name = in_bus.pop(), out_bus.pop()
    for name in [in_name, out_name, *clocks]:
        if name not in ports:
            sys.exit(f"scan_flush: {args.top} has no port {name}")
    in_width, out_width = ports[in_name][1], ports[out_name][1]

    holds = {}
    for hold in args.hold:
        name, value = hold.split("=")
        holds[name] = int(value, 0)

    # Stimulus and expected scan outputs, one line a cycle, bit c for chain c.
    # A bit applied in cycle k leaves the chain's last flop at the end of
    # cycle k + length - 1.
    cycles = max(chain["length"] for chain in chains.values()) + args.extra_cycles
    generator = random.Random(args.seed)
    stimulus = [[0] * in_width for _ in range(cycles)]
    expected = [["x"] * out_width for _ in range(cycles)]
    for index, chain in sorted(chains.items()):
        in_bit = bus(chain["scan_in"])[1] - ports[in_name][2]
        out_bit = bus(chain["scan_out"])[1] - ports[out_name][2]
        for cycle in range(cycles):
            stimulus[cycle][in_bit] = generator.randint(0, 1)
        for cycle in range(chain["length"] - 1, cycles):
            expected[cycle][out_bit] = str(stimulus[cycle - chain["length"] + 1][in_bit] ^ chain["inverted"])
    (work / "stimulus.mem").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))
    (work / "expected.mem").write_text("".join("".join(reversed(row)) + "\n" for row in expected))

    # Testbench: clocks at their phases, every other input held
    start = 2 * period
    connections = []
    declarations = []
    clock_blocks = []
    for name, (direction, width, _) in sorted(ports.items()):
        if direction != "input" or name in (in_name,):
            continue
        if name in clocks:
            declarations.append(f"  reg {name} = 1'b0;")
            clock_blocks.append(
                f"  initial begin\n    #({start + clocks[name]});\n"
                f"    forever begin {name} = 1'b1; #({period / 2}); {name} = 1'b0; #({period / 2}); end\n"
                f"  end")
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}({width}'d{holds.get(name, 0)})")
    connections.append(f"    .{in_name}(scan_in_value)")
    connections.append(f"    .{out_name}(scan_out_value)")
    chain_bits = {bus(chain["scan_out"])[1] - ports[out_name][2]: index
                  for index, chain in chains.items()}
    testbench = f"""\
`timescale 1ns/1ps
module scan_flush_tb;
  reg [{in_width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{out_width - 1}:0] expected [0:{cycles - 1}];
  reg [{in_width - 1}:0] scan_in_value;
  wire [{out_width - 1}:0] scan_out_value;
  integer cycle;
  integer bit_index;
  integer errors [0:{out_width - 1}];
  integer first [0:{out_width - 1}];
{chr(10).join(declarations)}

  {args.top} dut (
{("," + chr(10)).join(connections)}
  );

{chr(10).join(clock_blocks)}

  initial begin
    $readmemb("{work / 'stimulus.mem'}", stimulus);
    $readmemb("{work / 'expected.mem'}", expected);
    for (bit_index = 0; bit_index < {out_width}; bit_index = bit_index + 1) begin
      errors[bit_index] = 0;
      first[bit_index] = -1;
    end
    scan_in_value = stimulus[0];
    #({start});
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #({period - 0.2});
      for (bit_index = 0; bit_index < {out_width}; bit_index = bit_index + 1) begin
        if (expected[cycle][bit_index] !== 1'bx && scan_out_value[bit_index] !== expected[cycle][bit_index]) begin
          errors[bit_index] = errors[bit_index] + 1;
          if (first[bit_index] < 0) first[bit_index] = cycle;
        end
      end
      #0.1;
      if (cycle + 1 < {cycles}) scan_in_value = stimulus[cycle + 1];
      #0.1;
    end
    for (bit_index = 0; bit_index < {out_width}; bit_index = bit_index + 1)
      $display("RESULT %0d %0d %0d", bit_index, errors[bit_index], first[bit_index]);
    $finish;
  end
endmodule
"""
    (work / "scan_flush_tb.v").write_text(testbench)

    binary = work / "scan_flush.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_flush_tb",
                    str(work / "scan_flush_tb.v"), *map(str, models), *netlists], check=True)
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    (work / "scan_flush.log").write_text(run.stdout + run.stderr)
    results = {}
    for line in run.stdout.splitlines():
        if line.startswith("RESULT "):
            _, bit, errors, first = line.split()
            results[int(bit)] = (int(errors), int(first))
    if run.returncode != 0 or len(results) != out_width:
        sys.exit(f"scan_flush: simulation failed, see {work / 'scan_flush.log'}")

    failed = 0
    for bit, index in sorted(chain_bits.items(), key=lambda item: item[1]):
        chain = chains[index]
        errors, first = results[bit]
        checked = cycles - chain["length"] + 1
        status = "pass" if errors == 0 else f"FAIL, {errors} wrong from cycle {first}"
        print(f"scan_flush: chain {index:2d}  {chain['scan_in']} -> {chain['scan_out']}  "
              f"length {chain['length']}  inverted {chain['inverted']}  {checked} bits checked  {status}")
        failed += errors > 0
    print(f"scan_flush: {len(chains) - failed} of {len(chains)} chains pass, "
          f"{cycles} shift cycles at {period} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
