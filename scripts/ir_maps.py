#!/usr/bin/env python3
"""Static IR drop of the functional and scan shift workloads at both levels, with IR maps."""

import argparse
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import model_ports, read_modules, write_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_maps.tcl"
WORKLOADS = ("functional", "shift")
SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0
SUPPLY = 0.7
FIGURE = re.compile(r"^IR (VDD|VSS) worst_drop_mv (\S+) pct (\S+) at_\S+ (\S+) budget_pct (\S+) \(.*?\) at (.*)$", re.M)
SRAM_MODEL = ROOT / "tb" / "macros" / "fakeregfile_128x64.v"


class Failure(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-odb", default="build/mtu_tile/results/asap7/mtu_tile/base/6_final.odb")
    parser.add_argument("--top-odb", default="build/mtu_top/results/asap7/mtu_top/base/6_final.odb")
    parser.add_argument("--tile-spef", default="", help="typical-corner parasitics; default: estimated from placement")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--tile-lib", default="build/mtu_top/tile_abstract/mtu_tile_typical.lib",
                        help="the tile's typical view, read at the top")
    parser.add_argument("--sram-mw", type=float, default=1.5)
    parser.add_argument("--workload", choices=WORKLOADS, action="append",
                        help="one workload (repeat for both); default both")
    parser.add_argument("--only", choices=["tile", "top"], help="one level; the top then needs --tile-mw")
    parser.add_argument("--tile-mw", action="append", default=[], metavar="WORKLOAD=MW",
                        help="the tile's power in a workload, when the tile is not run")
    parser.add_argument("--jobs", type=int, default=3, help="openroad sessions and compile jobs at once")
    parser.add_argument("--out", default="build/ir/run")
    parser.add_argument("--self-test", action="store_true",
                        help="show a failure with most feed points removed, on a missing database and on the "
                             "activity of another design, on the tile")
    return parser.parse_args()


def run(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} stopped after {timeout} s, see {log}")
    return result.returncode, Path(log).read_text(errors="replace")


# Functional activity

def netlist_of(odb, work):
    """The database's netlist: the Verilog written beside it, or one written from it."""
    odb = Path(odb).resolve()
    if not odb.exists():
        raise Failure(f"no database {odb}")
    beside = odb.with_suffix(".v")
    if beside.exists() and beside.stat().st_mtime >= odb.stat().st_mtime:
        return beside
    target = work / f"{odb.stem}.v"
    script = work / "write_verilog.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\n")
    code, text = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                     work / "write_verilog.log")
    if code != 0 or not target.exists():
        raise Failure(f"openroad could not write the netlist of {odb}, see {work / 'write_verilog.log'}")
    return target


def kit_models(files, work):
    used = {}
    for path in files:
        text = Path(path).read_text()
        for kind, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
            used.setdefault(kind, set()).update(re.findall(r"\.(\w+)\s*\(", body))
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    return write_models(SimpleNamespace(platform=str(platform), stub_liberty=[]), used, work)


# The workload runs under a main of our own, which samples every net of the
# dut after each time step in the window: Verilator 5.046 stops with an
# internal error (V3Localize) when it traces the top bench, so its SAIF and
# VCD writers cannot be used.
SAMPLER = r"""// Toggle count and high time of every net of one scope over a window
#include "Vbench.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

namespace {

struct Net {
    std::string name;
    const VerilatedVar* var;
    int bits;
    int low;
    bool vector;
    std::vector<uint8_t> last;
    std::vector<uint64_t> toggles;
    std::vector<double> high;
    std::vector<double> since;
};

int bit(const VerilatedVar* var, int index) {
    const void* data = var->datap();
    switch (var->vltype()) {
    case VLVT_UINT8: return (*static_cast<const uint8_t*>(data) >> index) & 1;
    case VLVT_UINT16: return (*static_cast<const uint16_t*>(data) >> index) & 1;
    case VLVT_UINT32: return (*static_cast<const uint32_t*>(data) >> index) & 1;
    case VLVT_UINT64: return (*static_cast<const uint64_t*>(data) >> index) & 1;
    default: return (static_cast<const uint32_t*>(data)[index / 32] >> (index % 32)) & 1;
    }
}

}  // namespace

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};
    auto plusarg = [&](const std::string& name) {
        const std::string match = context->commandArgsPlusMatch(name.c_str());
        return match.size() > name.size() + 2 ? match.substr(name.size() + 2) : std::string();
    };
    const std::string scope_name = plusarg("activity_scope");
    const std::string path = plusarg("activity_nets");
    const double from = scope_name.empty() ? -1 : std::atof(plusarg("activity_from_ns").c_str());
    const double to = scope_name.empty() ? -1 : std::atof(plusarg("activity_to_ns").c_str());
    const double ns_per_step = 1e-3;  // timeprecision 1 ps

    std::vector<Net> nets;
    bool counting = false;
    while (!context->gotFinish()) {
        top->eval();
        const double now = context->time() * ns_per_step;
        if (from >= 0 && !counting && now >= from) {
            // Memories and other unpacked arrays are left out: no netlist net is one
            const auto scope = context->scopeNameMap()->find(scope_name.c_str());
            if (scope == context->scopeNameMap()->end()) return 3;
            for (const auto& entry : *scope->second->varsp()) {
                const VerilatedVar& var = entry.second;
                if (var.udims() != 0 || var.pdims() > 1 || var.vltype() < VLVT_UINT8 || var.vltype() > VLVT_WDATA)
                    continue;
                Net net;
                net.name = var.name();
                net.var = &var;
                net.vector = var.pdims() == 1;
                net.bits = net.vector ? var.range(0)->elements() : 1;
                net.low = net.vector ? var.range(0)->low() : 0;
                for (int i = 0; i < net.bits; ++i) net.last.push_back(bit(&var, i));
                net.toggles.assign(net.bits, 0);
                net.high.assign(net.bits, 0.0);
                net.since.assign(net.bits, now);
                nets.push_back(std::move(net));
            }
            if (nets.empty()) return 3;
            counting = true;
        }
        if (counting) {
            for (Net& net : nets) {
                for (int i = 0; i < net.bits; ++i) {
                    const int value = bit(net.var, i);
                    if (value == net.last[i]) continue;
                    net.toggles[i]++;
                    if (net.last[i]) net.high[i] += now - net.since[i];
                    net.since[i] = now;
                    net.last[i] = value;
                }
            }
            if (now >= to) break;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (from >= 0) {
        FILE* file = std::fopen(path.c_str(), "w");
        if (!counting || !file) return 3;
        for (Net& net : nets) {
            for (int i = 0; i < net.bits; ++i) {
                if (net.last[i]) net.high[i] += to - net.since[i];
                const std::string index = net.vector ? std::to_string(net.low + i) : "-";
                std::fprintf(file, "%s %s %llu %.3f\n", net.name.c_str(), index.c_str(),
                             static_cast<unsigned long long>(net.toggles[i]), net.high[i]);
            }
        }
        std::fclose(file);
    }
    top->final();
    return 0;
}
"""


def netlist_module(netlist):
    module = next(iter(read_modules([netlist]).values()))
    module.parse()
    return module


def simulation(level, netlist, work, jobs):
    """Gate-level build of the level's bench, reused while its inputs are unchanged."""
    design = json.loads((ROOT / "designs" / f"mtu_{level}.json").read_text())
    bench = design["bench"]
    rtl = []
    if level == "top":
        # The tiles run as RTL here, since their power comes from the tile's own run
        tile = json.loads((ROOT / "designs" / "mtu_tile.json").read_text())
        rtl = [ROOT / name for name in tile["files"]] + [SRAM_MODEL]
    models = kit_models([netlist, *rtl], work)
    config = work / "public.vlt"
    config.write_text(f'`verilator_config\npublic_flat_rw -module "{design["top"]}" -var "*"\n')
    sampler = work / "sampler.cpp"
    sampler.write_text(SAMPLER)
    sources = [config, *models, *rtl, netlist, *(ROOT / name for name in bench["files"]), sampler]
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--top-module", bench["top"], "--prefix", "Vbench", "--verilate-jobs", "1", "--build-jobs", str(jobs),
               "--output-split", "20000", "--Mdir", str(work / "obj"), "-o", "bench",
               *(f"-I{ROOT / folder}" for folder in ("tb", "rtl")),
               # The workload run takes seconds, so the C++ is built for compile time
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *map(str, sources)]
    digest = hashlib.sha256(" ".join(command).replace(f"--build-jobs {jobs}", "").encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    key = digest.hexdigest()
    binary = work / "obj" / "bench"
    stamp = work / "build.key"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        print(f"{level}: gate-level bench reused from {binary}")
    else:
        stamp.unlink(missing_ok=True)
        print(f"{level}: building the gate-level bench ({netlist})", flush=True)
        code, text = run(command, work / "build.log")
        if code != 0 or not binary.exists():
            raise Failure(f"verilator failed on the {level} bench, see {work / 'build.log'}")
        stamp.write_text(key)
    plusargs = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(plusargs) != 1:
        raise Failure(f"no single workload run in designs/mtu_{level}.json")
    period = design["clocks"][0]["period_ns"]
    return SimpleNamespace(binary=binary, plusargs=[*plusargs[0].split(), f"+period_ns={period}"], models=models,
                           period=period, scope=f"TOP.{bench['top']}.dut")


def workload_figures(text, log):
    lines = text.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Failure(f"the workload run did not pass, see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if "workload_start_ns" not in figures or "workload_end_ns" not in figures:
        raise Failure(f"the workload run printed no window, see {log}")
    return float(figures["workload_start_ns"]), float(figures["workload_end_ns"])


def read_net_counts(path, window):
    """The sampler's counts, as SAIF figures by (net, bit)."""
    length_ps = round((window[1] - window[0]) * 1000)
    nets = {}
    for line in Path(path).read_text().splitlines():
        name, index, toggles, high_ns = line.rsplit(None, 3)
        high = round(float(high_ns) * 1000)
        key = (name.strip().lstrip("\\"), None if index == "-" else int(index))
        nets[key] = f"(T0 {length_ps - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles})"
    if len(nets) < 1000:
        raise Failure(f"{path} holds only {len(nets)} nets")
    return nets


def driver_saif(nets, target, module, directions, window, period):
    """The activity of each net, put on the pin that drives it.

    The sampler reads the nets of the dut alone, not the pins of its cells, so
    each net's figures are written for its driver's output pin, or for the
    input port, and the analysis passes them on to the loads.
    """
    pins = {}
    driven = 0
    for kind, instance, connections in module.parsed_instances:
        ports = directions.get(kind)
        if ports is None:
            raise Failure(f"no pin directions for {kind}")
        for pin, bits in connections.items():
            if ports.get(pin) != "output":
                continue
            for position, bit in enumerate(bits):
                if bit is None:
                    continue
                driven += 1
                name = pin if len(bits) == 1 else f"{pin}\\[{len(bits) - 1 - position}\\]"
                if bit in nets:
                    pins.setdefault(instance, []).append((name, nets[bit]))
    ports = []
    for port, (direction, high, low) in module.ports.items():
        if direction == "input":
            for bit in module.port_bits(port):
                if bit not in nets:
                    raise Failure(f"no activity for the input port {port}")
                ports.append((port if bit[1] is None else f"{port}\\[{bit[1]}\\]", nets[bit]))
    found = sum(len(entries) for entries in pins.values())
    if found < 0.98 * driven:
        raise Failure(f"the sampler found only {found} of the {driven} driven nets")

    # SRAM pins, for the record
    start_ns, end_ns = window
    sram = {}
    for kind, instance, connections in module.parsed_instances:
        if kind != "fakeregfile_128x64":
            continue
        for pin in ("rclk", "wclk", "ren_in", "wen_in"):
            values = nets.get(connections[pin][0]) if connections.get(pin) else None
            if values is None:
                raise Failure(f"no activity on {instance}/{pin}")
            total = sram.setdefault(pin, [0.0, 0.0, 0])
            total[0] += float(re.search(r"\(TC (\d+)\)", values).group(1)) / ((end_ns - start_ns) / period)
            total[1] += float(re.search(r"\(T1 (\d+)\)", values).group(1)) / ((end_ns - start_ns) * 1000)
            total[2] += 1
    for pin, (toggles, high, count) in sram.items():
        print(f"    SRAM {pin}: {toggles / count:.3f} toggles per cycle, high {100 * high / count:.1f}% "
              f"of the window (mean of {count})")

    with open(target, "w") as output:
        # Verilator counts toggles from $dumpvars on, but writes the whole run
        # as DURATION, so the window's own length goes in its place.
        output.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n'
                     f"(DURATION {round((end_ns - start_ns) * 1000)})\n (INSTANCE dut\n  (NET\n")
        output.writelines(f"   ({name} {values})\n" for name, values in ports)
        output.write("  )\n")
        for instance, entries in pins.items():
            output.write(f"  (INSTANCE {instance}\n   (NET\n")
            output.writelines(f"    ({name} {values})\n" for name, values in entries)
            output.write("   )\n  )\n")
        output.write(" )\n)\n")
    return found, driven, len(ports)


def functional_activity(level, odb, work, jobs, blocks=()):
    """SAIF of the level's nets over the workload window of its bench."""
    work.mkdir(parents=True, exist_ok=True)
    netlist = netlist_of(odb, work)
    build = simulation(level, netlist, work, jobs)
    code, text = run([str(build.binary), *build.plusargs], work / "workload.log", timeout=3600)
    if code != 0:
        raise Failure(f"the {level} workload run stopped with exit {code}, see {work / 'workload.log'}")
    window = workload_figures(text, work / "workload.log")
    counts = work / "nets.txt"
    code, text = run([str(build.binary), *build.plusargs, f"+activity_scope={build.scope}",
                      f"+activity_from_ns={window[0]}", f"+activity_to_ns={window[1]}", f"+activity_nets={counts}"],
                     work / "activity.log", timeout=3600)
    if code != 0 or not counts.exists():
        raise Failure(f"the {level} activity run failed with exit {code}, see {work / 'activity.log'}")
    directions = {}
    for path in [*build.models, SRAM_MODEL, *blocks]:
        directions.update(model_ports(path))
    saif = work / "workload.saif"
    found, driven, ports = driver_saif(read_net_counts(counts, window), saif, netlist_module(netlist), directions,
                                       window, build.period)
    print(f"{level}: workload window {window[0]} to {window[1]} ns, activity of {found} of the {driven} driven "
          f"nets and of {ports} input ports", flush=True)
    return saif, found + ports


# Drop analysis

def analysis(odb, out, spef, workload, extra):
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.update({"IR_ROOT": str(ROOT), "IR_ODB": str(Path(odb).resolve()), "IR_OUT": str(out),
                "IR_SPEF": str(Path(spef).resolve()) if spef else "", "IR_WORKLOAD": workload})
    env.update(extra)
    return run(["openroad", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)], out / "openroad.log", env=env,
               timeout=4 * 3600)


def figures(text):
    found = {}
    for net, millivolts, percent, scaled, budget, where in FIGURE.findall(text):
        found[net] = {"mv": float(millivolts), "pct": float(percent), "scaled": float(scaled),
                      "budget": float(budget), "at": where}
    return found


def number(pattern, text, label):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Failure(f"no {label} in the log")
    return match.groups()


def level(name, workload, odb, out, spef, extra):
    try:
        code, text = analysis(odb, out, spef, workload, extra)
    except Failure as error:
        code, text = 1, f"IR ERROR {error}\n"
    found = figures(text)
    error = re.search(r"^IR ERROR (.*)$", text, re.M)
    result = "PASS" if code == 0 and "IR RESULT PASS" in text and len(found) == 2 else \
        (f"ERROR {error.group(1)}" if error else "FAIL")
    lines = [f"{name}, {workload}: exit {code}, {result}"]
    lines += [f"    {line}" for line in re.findall(r"^IR (?:activity:|cell|macro|total|VDD|VSS) .*$", text, re.M)]
    print("\n".join(lines), flush=True)
    die = None
    if len(found) == 2:
        die = [float(value) for value in number(r"^IR die (\S+) (\S+) (\S+) (\S+)$", text, "die")]
    power = re.search(r"^IR total power (\S+) mW", text, re.M)
    return {"result": result, "found": found, "die": die, "out": out,
            "power_mw": float(power.group(1)) if power else None}


# IR maps

def colour(fraction):
    """Blue through green and yellow to red over 0..1 of the budget, magenta above."""
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 40, 160)), (0.25, (0, 160, 230)), (0.5, (40, 190, 60)), (0.75, (250, 220, 0)),
             (1.0, (220, 20, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def read_macros(out):
    macros = {}
    for line in (out / "macros.txt").read_text().splitlines():
        name, master, orient, *box = line.split()
        macros[name] = {"master": master, "orient": orient, "box": [float(value) for value in box]}
    return macros


def read_drops(out, net):
    """(instance, x, y, drop in V) for every supply pin of the net."""
    drops = []
    for line in (out / f"{net}.voltage.csv").read_text().splitlines()[1:]:
        parts = line.split(",")
        voltage = float(parts[5])
        drops.append((parts[0], float(parts[3]), float(parts[4]), SUPPLY - voltage if net == "VDD" else voltage))
    if len(drops) < 1000:
        raise Failure(f"{out / (net + '.voltage.csv')} holds only {len(drops)} rows")
    return drops


def to_top(x, y, tile_die, box, orient):
    """A point of the tile's die in the top's coordinates, for the tile placed at box."""
    width = tile_die[2] - tile_die[0]
    height = tile_die[3] - tile_die[1]
    u = x - tile_die[0]
    v = y - tile_die[1]
    if orient in ("MY", "R180"):
        u = width - u
    if orient in ("MX", "R180"):
        v = height - v
    if orient not in ("R0", "MX", "MY", "R180"):
        raise Failure(f"tile orientation {orient} is not handled by the map")
    return box[0] + u, box[1] + v


def ir_map(png, die, drops, macros, budget_pct):
    """Drop binned as the worst pin in each square; macros painted over their outline first."""
    x0, y0, x1, y1 = die
    step = max(x1 - x0, y1 - y0) / 150
    columns = max(1, int((x1 - x0) / step) + 1)
    rows = max(1, int((y1 - y0) / step) + 1)
    zoom = max(1, 600 // max(columns, rows))
    budget = budget_pct / 100 * SUPPLY
    worst = [None] * (columns * rows)

    # The cells beside and above a macro show on top of its outline
    for name, x, y, drop in sorted(drops, key=lambda row: row[0] not in macros):
        if name in macros:
            left, bottom, right, top = macros[name]["box"]
            for row in range(max(0, int((y1 - top) / step)), min(rows, int((y1 - bottom) / step) + 1)):
                for column in range(max(0, int((left - x0) / step)), min(columns, int((right - x0) / step) + 1)):
                    worst[row * columns + column] = drop
            continue
        index = min(rows - 1, max(0, int((y1 - y) / step))) * columns + min(columns - 1, max(0, int((x - x0) / step)))
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop
    panel = [(60, 60, 60) if value is None else colour(value / budget) for value in worst]

    gap = 4
    bar = 6
    width = (columns + bar) * zoom + gap
    height = rows * zoom
    pixels = [(255, 255, 255)] * (width * height)
    for row in range(rows):
        for column in range(columns):
            value = panel[row * columns + column]
            for dy in range(zoom):
                start = (row * zoom + dy) * width + column * zoom
                pixels[start:start + zoom] = [value] * zoom
    left = columns * zoom + gap
    for y in range(height):
        pixels[y * width + left:y * width + left + bar * zoom] = [colour(1.0 - y / max(1, height - 1))] * (bar * zoom)
    write_png(png, width, height, pixels)
    return png


def combined(tile, top, net):
    """Top drop at each pin, with each tile's cells at the top's drop of that tile plus their own."""
    tile_drops = read_drops(tile["out"], net)
    tile_worst = max(drop for name, x, y, drop in tile_drops)
    macros = read_macros(top["out"])
    drops = []
    worst = (0.0, "")
    for name, x, y, drop in read_drops(top["out"], net):
        macro = macros.get(name)
        if macro and macro["master"] == "mtu_tile":
            total = drop + tile_worst
            if total > worst[0]:
                worst = (total, f"{name} (top {drop * 1e3:.2f} mV, tile {tile_worst * 1e3:.2f} mV)")
            for cell, u, v, own in tile_drops:
                drops.append((cell, *to_top(u, v, tile["die"], macro["box"], macro["orient"]), drop + own))
            continue
        if drop > worst[0]:
            worst = (drop, f"{name} (top alone)")
        drops.append((name, x, y, drop))
    outlines = {name: macro for name, macro in macros.items() if macro["master"] != "mtu_tile"}
    return drops, outlines, worst


# Checks

def tile_power(args):
    powers = {}
    for entry in args.tile_mw:
        workload, _, value = entry.partition("=")
        if workload not in WORKLOADS:
            raise SystemExit(f"ir_maps: --tile-mw {entry}: unknown workload")
        powers[workload] = float(value)
    return powers


FOREIGN_SAIF = """\
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DIVIDER / )
(TIMESCALE 1ps)
(DURATION 1000000)
 (INSTANCE dut
  (NET
   (no_such_net (T0 500000) (T1 500000) (TZ 0) (TX 0) (TB 0) (TC 800))
  )
 )
)
"""


def self_test(args, out):
    out.mkdir(parents=True, exist_ok=True)
    foreign = out / "foreign.saif"
    foreign.write_text(FOREIGN_SAIF)
    cases = [
        ("every feed point", "shift", "PASS", {}, args.tile_odb),
        ("one feed point in 40", "shift", "FAIL", {"IR_KEEP_FEEDS": "40"}, args.tile_odb),
        ("database missing", "shift", "ERROR", {}, str(out / "missing.odb")),
        ("activity of another design", "functional", "ERROR",
         {"IR_SAIF": str(foreign), "IR_SAIF_PINS": "1", "IR_SAIF_SCOPE": "dut"}, args.tile_odb),
    ]
    failures = 0
    for index, (name, workload, expected, extra, odb) in enumerate(cases):
        outcome = level(f"tile, {name}", workload, odb, out / f"case{index}", args.tile_spef, extra)
        ok = outcome["result"].split()[0] == expected
        if expected == "FAIL":
            ok = ok and any(values["pct"] > values["budget"] for values in outcome["found"].values())
        failures += not ok
        print(f"self-test {name}: expected {expected}{'' if ok else '  <-- wrong'}")
    print(f"self-test {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def main():
    args = parse_args()
    out = (ROOT / args.out).resolve()
    if args.self_test:
        sys.exit(self_test(args, out / "self_test"))
    workloads = args.workload or list(WORKLOADS)
    powers = tile_power(args)
    errors = []
    results = {}

    # Functional activity of each level, from its bench's workload run
    saif = {}
    if "functional" in workloads:
        for name, odb in (("tile", args.tile_odb), ("top", args.top_odb)):
            if args.only and args.only != name:
                continue
            try:
                blocks = [netlist_of(args.tile_odb, out / "activity" / "tile")] if name == "top" else []
                saif[name] = functional_activity(name, odb, out / "activity" / name, args.jobs, blocks)
            except Failure as error:
                errors.append(f"{name} functional activity: {error}")
                print(f"{name}: functional activity: ERROR {error}", flush=True)

    def level_extra(name, workload):
        if workload != "functional":
            return {}
        if name not in saif:
            raise Failure("no functional activity")
        return {"IR_SAIF": str(saif[name][0]), "IR_SAIF_PINS": str(saif[name][1]), "IR_SAIF_SCOPE": "dut"}

    def start(pool, name, workload, odb, spef, extra):
        try:
            extra = {**level_extra(name, workload), **extra}
        except Failure as error:
            return pool.submit(lambda: {"result": f"ERROR {error}", "found": {}, "die": None, "power_mw": None,
                                        "out": out / workload / name})
        return pool.submit(level, name, workload, odb, out / workload / name, spef, extra)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        if args.only != "top":
            futures = {workload: start(pool, "tile", workload, args.tile_odb, args.tile_spef, {})
                       for workload in workloads}
            for workload, future in futures.items():
                results[(workload, "tile")] = future.result()
                if results[(workload, "tile")]["power_mw"] is not None:
                    powers[workload] = results[(workload, "tile")]["power_mw"]
        if args.only != "tile":
            bumps = out / "bumps"
            bumps.mkdir(parents=True, exist_ok=True)
            code, text = run(["openroad", "-no_splash", "-threads", "1", "-exit", "-python",
                              str(ROOT / "scripts" / "bump_sources.py"), "--odb", str(Path(args.top_odb).resolve()),
                              "--out", str(bumps)], bumps / "bump_sources.log")
            futures = {}
            for workload in workloads:
                if code != 0:
                    errors.append(f"bump_sources.py failed, see {bumps / 'bump_sources.log'}")
                    break
                if workload not in powers:
                    errors.append(f"top {workload}: no tile power (run the tile, or give --tile-mw)")
                    continue
                extra = {"IR_SOURCES": str(bumps / "power_sources.toml"),
                         "IR_TILE_LIB": str(Path(args.tile_lib).resolve()),
                         "IR_TILE_MW": f"{powers[workload]:.4f}", "IR_SRAM_MW": str(args.sram_mw)}
                futures[workload] = start(pool, "top", workload, args.top_odb, args.top_spef, extra)
            for workload, future in futures.items():
                results[(workload, "top")] = future.result()

    # Maps and summary
    share = {"tile": 0.4, "top": 2.0}
    lines = ["Static IR drop, % of 0.7 V", "",
             f"{'workload':<11} {'level':<9} {'net':<4} {'mV':>7} {'% at 1.0x':>10} {'share':>6} "
             f"{'% at 1.25x':>11} {'limit at 1.25x':>15}  result"]
    maps = []
    passed = not errors
    for workload in workloads:
        for name in ("tile", "top"):
            outcome = results.get((workload, name))
            if outcome is None:
                continue
            passed = passed and outcome["result"] == "PASS"
            for net, values in outcome["found"].items():
                lines.append(f"{workload:<11} {name:<9} {net:<4} {values['mv']:7.2f} {values['pct']:10.3f} "
                             f"{share[name]:6.2f} {values['scaled']:11.3f} {share[name] * SCALE:15.2f}  "
                             f"{outcome['result']}")
            if not outcome["found"]:
                lines.append(f"{workload:<11} {name:<9} -    {'':>7} {'':>10} {share[name]:6.2f} {'':>11} "
                             f"{share[name] * SCALE:15.2f}  {outcome['result']}")
            for net in outcome["found"]:
                try:
                    macros = read_macros(outcome["out"])
                    png = outcome["out"].parent.parent / f"ir_map_{workload}_{name}_{net.lower()}.png"
                    maps.append(ir_map(png, outcome["die"], read_drops(outcome["out"], net), macros, share[name]))
                except (Failure, OSError, ValueError) as error:
                    errors.append(f"{workload} {name} {net} map: {error}")
        tile = results.get((workload, "tile"))
        top = results.get((workload, "top"))
        if not (tile and top and len(tile["found"]) == 2 and len(top["found"]) == 2):
            continue
        for net in ("VDD", "VSS"):
            try:
                drops, outlines, (worst, where) = combined(tile, top, net)
                png = out / f"ir_map_{workload}_combined_{net.lower()}.png"
                maps.append(ir_map(png, top["die"], drops, outlines, TOTAL_LIMIT_PCT / SCALE))
            except (Failure, OSError, ValueError) as error:
                errors.append(f"{workload} combined {net}: {error}")
                continue
            percent = 100 * worst / SUPPLY
            verdict = "PASS" if percent * SCALE <= TOTAL_LIMIT_PCT else "FAIL"
            passed = passed and verdict == "PASS"
            lines.append(f"{workload:<11} {'combined':<9} {net:<4} {worst * 1e3:7.2f} {percent:10.3f} "
                         f"{TOTAL_LIMIT_PCT / SCALE:6.2f} {percent * SCALE:11.3f} {TOTAL_LIMIT_PCT:15.2f}  {verdict}")
            lines.append(f"{'':<11} {'':<9} {'':<4} worst at {where}; the two worst drops add to "
                         f"{tile['found'][net]['scaled'] + top['found'][net]['scaled']:.3f}% at 1.25x")
    lines.append("")
    lines += [f"map {png.relative_to(out)}" for png in maps]
    lines += [f"error: {error}" for error in errors]
    passed = passed and not errors
    lines.append(f"IR MAPS {'PASS' if passed else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text(text)
    print()
    print(text, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
