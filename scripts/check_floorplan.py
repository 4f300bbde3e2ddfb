"""Floorplan and scan targets of a placed Hexham-MTU level."""

import argparse
import fnmatch
import os
import re
import sys
import tempfile
import time
from pathlib import Path

import odb

REPO = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Targets by level
TILE = {
    "aspect": 2.5,
    "aspect_tolerance": 0.02,
    "utilization": 0.52,
    "utilization_tolerance": 0.02,
    "band_layer": "M6",
    "band_share": 1 / 3,
    "min_layer": "M2",
    "max_layer": "M6",
    "supply_layer": "M6",
    "chains": 4,
    "spread": 0.05,
    "pins": [
        (["leaf_*"], "west", "M4"),
        (["out_*"], "east", "M4"),
        (["clk", "rst_n", "scan_*", "test_mode"], "south", "M5"),
    ],
}

TOP = {
    "tiles": 8,
    "srams": 32,
    "groups": 4,
    "channel_max": 10.0,
    "min_layer": "M2",
    "max_layer": "M7",
    "power_only_layers": ["M8", "M9"],
    "chains": 32,
    "spread": 0.05,
    "pins": [
        (["rd_*"], "west", None),
        (["wr_*"], "east", None),
        (["ahb_*"], "north", None),
        (["core_clk", "fabric_clk", "scan_clk*"], "west", None),
    ],
    "clock_ports": ["core_clk", "fabric_clk", "scan_clk*"],
    # The clock entry is one spot beside the middle channel, so its ports
    # and muxes must fit in a 20 um box within 5% of mid-height.
    "entry_box": 20.0,
    "entry_offset": 0.05,
}

TILE_MASTER = "mtu_tile"
TILE_NAME = re.compile(r"^tile\\?\[(\d+)\\?\]")
CLOCK_MUX_NAME = re.compile(r"^(?:group_clock\\?\[(\d+)\\?\]\.mux|fabric_clock_mux)[./]")
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_TWIN = ("DFFHQN", "SDFH")
FIXED = ("FIRM", "LOCKED", "COVER")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, quiet=False):
        self.items = []
        self.quiet = quiet

    def add(self, passed, what, figure, limit):
        self.items.append((passed, what, figure, limit))
        if self.quiet:
            return
        status = "INFO" if passed is None else "PASS" if passed else "FAIL"
        line = f"{status}  {what:<46}  {figure}"
        if limit:
            line += f"  [limit: {limit}]"
        print(line, flush=True)

    def counts(self):
        passed = sum(1 for item in self.items if item[0] is True)
        failed = sum(1 for item in self.items if item[0] is False)
        return passed, failed


def um(value, dbu):
    return f"{value / dbu:.3f}"


def examples(names, count=3):
    shown = ", ".join(str(name) for name in list(names)[:count])
    return shown + (", ..." if len(names) > count else "")


def plain(name):
    return name.replace("\\", "")


def bus_of(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def load_block(path):
    if not Path(path).is_file():
        raise CheckError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return db


# Make settings
def read_make_settings(path):
    """Assignments of a flow config, in order; any other kind of line is an error."""
    text = Path(path).read_text()
    settings = {}
    assignment = re.compile(r"^(?:export\s+|override\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$")
    lines = text.replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if re.match(r"^-?include\s+\S", stripped) or re.match(r"^export\s+[A-Za-z_][A-Za-z0-9_]*$", stripped):
            continue
        match = assignment.match(stripped)
        if match is None:
            raise CheckError(f"{path}:{number}: cannot read '{stripped}'")
        name, operator, value = match.groups()
        value = value.split("#")[0].strip()
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = f"{settings[name]} {value}"
        settings[name] = value
    return settings


def platform_default(path, name):
    pattern = re.compile(rf"^\s*export\s+{name}\s*\?=\s*(\S+)\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            return match.group(1)
    raise CheckError(f"{path} sets no default for {name}")


def setting(context, name, default_from_platform=False):
    settings = context["settings"]
    if name in settings:
        value, source = settings[name], "config"
    elif default_from_platform:
        value, source = platform_default(context["platform_config"], name), "platform default"
    else:
        return None, None
    for _ in range(8):
        reference = re.fullmatch(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]", value)
        if reference is None:
            break
        if reference.group(1) not in settings:
            raise CheckError(f"{name} = {value} cannot be evaluated here")
        value = settings[reference.group(1)]
    if "$" in value or not value:
        raise CheckError(f"{name} = '{value}' cannot be evaluated here")
    return value, source


def routing_layer(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        raise CheckError(f"{name} is not a routing layer of the technology")
    return layer


# Chain files
def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"no chain file {path}")
    header = {}
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key in ("design", "period_ns") and len(words) == 2 and current is None:
            header[key] = words[1]
        elif key == "chain" and len(words) == 2 and words[1].isdigit():
            current = int(words[1])
            chains[current] = {"members": []}
        elif current is not None and key in ("scan_in", "scan_out") and len(words) == 2:
            chains[current][key] = words[1]
        elif current is not None and key in ("length", "inverted", "latches") and len(words) == 2 \
                and words[1].isdigit():
            chains[current][key] = int(words[1])
        elif current is not None and key == "clock" and len(words) == 4:
            pass
        elif current is not None and key in ("flop", "latch") and len(words) == 2:
            chains[current]["members"].append((key, words[1]))
        elif current is not None and key == "block" and len(words) == 4 \
                and words[2].isdigit() and words[3].isdigit():
            chains[current]["members"].append(("block", words[1], int(words[2]), int(words[3])))
        elif current is not None and key == "end" and len(words) == 1:
            current = None
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    for index, chain in chains.items():
        missing = [field for field in ("scan_in", "scan_out", "length", "inverted", "latches")
                   if field not in chain]
        if missing:
            raise CheckError(f"{path}: chain {index} lacks {', '.join(missing)}")
    return header, chains


# Geometry helpers
def edges_touched(box, die):
    touched = set()
    if box.xMin() <= die.xMin():
        touched.add("west")
    if box.xMax() >= die.xMax():
        touched.add("east")
    if box.yMin() <= die.yMin():
        touched.add("south")
    if box.yMax() >= die.yMax():
        touched.add("north")
    return touched


def track_positions(block, layer, across):
    """Track centres of a layer along 'x' or 'y', as (origin, count, step) patterns."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise CheckError(f"no track grid on {layer.getName()}")
    if across == "y":
        return [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
    return [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]


def on_tracks(value, patterns):
    return any((value - origin) % step == 0 and 0 <= (value - origin) // step < count
               for origin, count, step in patterns)


def pin_on_track(block, layer, shape, cache):
    across = "y" if layer.getDirection() == "HORIZONTAL" else "x"
    key = (layer.getName(), across)
    if key not in cache:
        cache[key] = track_positions(block, layer, across)
    centre = (shape[1] + shape[3]) // 2 if across == "y" else (shape[0] + shape[2]) // 2
    return on_tracks(centre, cache[key])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def master_area(master):
    return master.getWidth() * master.getHeight()


# Cell kinds
def kind(master, cache):
    name = master.getName()
    if name in cache:
        return cache[name]
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK")]
    inputs = sum(1 for mterm in signals if mterm.getIoType() == "INPUT")
    outputs = sum(1 for mterm in signals if mterm.getIoType() == "OUTPUT")
    if master.isBlock():
        result = "block"
    elif master.isSequential() or name.startswith(("DFF", "SDF", "ASYNC_DFF", "DLL", "DHL", "ICG")):
        if name.startswith("ICG"):
            result = "clock_gate"
        elif name.startswith(("DLL", "DHL")):
            result = "latch"
        else:
            result = "flop"
    elif inputs == 1 and outputs == 1 and BUFFER.match(name):
        result = "buffer"
    elif inputs == 1 and outputs == 1 and INVERTER.match(name):
        result = "inverter"
    else:
        result = "logic"
    cache[name] = result
    return result


# Outline
def check_outline(context, report):
    block = context["block"]
    dbu = context["dbu"]
    targets = context["targets"]
    core = block.getCoreArea()
    width, height = core.dx(), core.dy()
    ratio = width / height
    passed = abs(ratio / targets["aspect"] - 1) <= targets["aspect_tolerance"] and width > height
    report.add(passed, "outline: core aspect ratio",
               f"{ratio:.3f} ({um(width, dbu)} x {um(height, dbu)} um, long side "
               f"{'west to east' if width > height else 'south to north'})",
               f"{targets['aspect']}:1 within {100 * targets['aspect_tolerance']:.0f}%, long side west to east")

    # Starting utilization from the floorplan report
    path = context["floorplan_report"]
    if not Path(path).is_file():
        raise CheckError(f"no floorplan report {path}")
    known = ("cell area", "core", "die", "rows", "M6 tracks", "M6 bands", "pins")
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        label = next((key for key in known if re.match(rf"^{re.escape(key)}\s{{2,}}", line)), None)
        if label is None:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        values[label] = line[len(label):].strip()
    match = re.match(r"^([\d.]+) x ([\d.]+) um, [\d.]+ um2, utilization ([\d.]+)$", values.get("core", ""))
    if match is None:
        raise CheckError(f"{path}: no core line with its utilization")
    report_width, report_height, report_utilization = (float(value) for value in match.groups())
    same_core = (round(report_width * dbu) == width and round(report_height * dbu) == height)

    # Starting utilization recomputed from the synthesized netlist
    synth = load_block(context["synth_odb"])
    synth_block = synth.getChip().getBlock()
    area = 0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(SCAN_TWIN[0]):
            twin = synth.findMaster(SCAN_TWIN[1] + name[len(SCAN_TWIN[0]):])
            if twin is None:
                raise CheckError(f"no scan twin of {name} in {context['synth_odb']}")
            master = twin
        area += master_area(master) * (dbu / synth_block.getDbUnitsPerMicron()) ** 2
    odb.dbDatabase.destroy(synth)
    utilization = area / (width * height)
    tolerance = targets["utilization_tolerance"]
    passed = same_core and abs(utilization - targets["utilization"]) <= tolerance
    figure = f"{100 * utilization:.1f}% ({area / dbu ** 2:.1f} um2 of synthesized cells with scan flops over the core)"
    if not same_core:
        figure += f", but the floorplan report's core {report_width:.3f} x {report_height:.3f} um is not this one"
    elif abs(report_utilization - utilization) >= 0.001:
        figure += (f"; the floorplan report gives {100 * report_utilization:.1f}% from {values['cell area'].split()[0]}"
                   f" um2, so it was written from another netlist")
    else:
        figure += ", as in the floorplan report"
    report.add(passed, "outline: starting utilization", figure,
               f"{100 * targets['utilization']:.0f}% within {100 * tolerance:.0f} points")


def placed_utilization(context, report):
    block = context["block"]
    dbu = context["dbu"]
    core = block.getCoreArea()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros += master_area(inst.getMaster())
        else:
            cells += master_area(inst.getMaster())
    free = core.dx() * core.dy() - macros
    report.add(None, "outline: placed utilization",
               f"{100 * cells / free:.1f}% ({cells / dbu ** 2:.1f} um2 of cells, taps included,"
               f" over {free / dbu ** 2:.1f} um2 of core outside macros)", "")


# Keep-outs of the tile
def check_bands(context, report):
    block = context["block"]
    tech = context["tech"]
    dbu = context["dbu"]
    targets = context["targets"]
    die = block.getDieArea()
    core = block.getCoreArea()
    layer = routing_layer(tech, targets["band_layer"])
    name = layer.getName()
    if layer.getDirection() != "HORIZONTAL":
        raise CheckError(f"{name} is not a horizontal layer")
    half = layer.getWidth() // 2
    bands = []
    others = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == name:
            bands.append(rect(box))
        else:
            others.append(f"{box.getTechLayer().getName()} at ({um(box.xMin(), dbu)}, {um(box.yMin(), dbu)})")
    bands.sort(key=lambda band: band[1])
    if len(bands) < 2:
        raise CheckError(f"{len(bands)} {name} routing blockages, two or more bands expected")

    # Share of tracks
    patterns = track_positions(block, layer, "y")
    tracks = sorted({origin + step * index for origin, count, step in patterns for index in range(count)})
    tracks = [y for y in tracks if die.yMin() <= y - half and y + half <= die.yMax()]
    in_band = [[y for y in tracks if band[1] <= y - half and y + half <= band[3]] for band in bands]
    free = sum(len(band) for band in in_band)
    core_tracks = [y for y in tracks if core.yMin() <= y - half and y + half <= core.yMax()]
    core_free = sum(1 for band in in_band for y in band if core.yMin() <= y - half and y + half <= core.yMax())
    share = free / len(tracks)
    report.add(share >= targets["band_share"], f"keep-outs: {name} tracks free for the top",
               f"{free} of {len(tracks)} over the tile outline ({100 * share:.1f}%),"
               f" {core_free} of {len(core_tracks)} over the core ({100 * core_free / len(core_tracks):.1f}%)",
               "one third of the tracks over the tile outline")

    # Spread of the bands
    short = [k for k, band in enumerate(bands) if band[0] > die.xMin() or band[2] < die.xMax()]
    report.add(not short, f"keep-outs: {name} bands across the tile",
               f"{len(bands) - len(short)} of {len(bands)} bands span x"
               f" {um(die.xMin(), dbu)} to {um(die.xMax(), dbu)} um"
               + (f", not bands {examples(short)}" if short else ""), "every band spans the die width")
    widths = [len(band) for band in in_band]
    centres = [(band[1] + band[3]) / 2 for band in bands]
    pitches = [b - a for a, b in zip(centres, centres[1:])]
    pitch = sum(pitches) / len(pitches)
    track_pitch = patterns[0][2]
    ends = (centres[0] - die.yMin(), die.yMax() - centres[-1])
    passed = (min(widths) == max(widths) and max(pitches) - min(pitches) <= track_pitch
              and max(ends) <= pitch)
    report.add(passed, f"keep-outs: {name} bands evenly spaced",
               f"{len(bands)} bands of {min(widths)} to {max(widths)} tracks, pitch {pitch / dbu:.3f} um"
               f" (spread {(max(pitches) - min(pitches)) / dbu:.3f} um),"
               f" {ends[0] / dbu:.3f} and {ends[1] / dbu:.3f} um from the edges to the outer bands",
               f"equal widths, pitch within one track, ends within one pitch")

    # Supply shapes clear of the bands
    spacing = layer.getSpacing()
    inside = []
    nearest = None
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if name in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                        shapes.append(rect(box))
                elif box.getTechLayer().getName() == name:
                    shapes.append(rect(box))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                shapes += [rect(box) for box in pin.getBoxes() if box.getTechLayer().getName() == name]
        for shape in shapes:
            for k, band in enumerate(bands):
                gap = max(band[1] - shape[3], shape[1] - band[3])
                nearest = gap if nearest is None else min(nearest, gap)
                if gap < spacing:
                    inside.append(f"{net.getName()} at y {um(shape[1], dbu)} in band {k}")
    report.add(not inside, f"keep-outs: {name} straps outside the bands",
               f"{len(inside)} supply shapes in or beside a band" + (f" ({examples(inside)})" if inside else "")
               + (f", nearest {nearest / dbu:.3f} um away" if nearest is not None else ", no supply shapes"),
               f"none closer than {um(spacing, dbu)} um")

    blockages = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
    report.add(not blockages and not others, "keep-outs: no other blockage",
               f"{len(blockages)} placement blockages, {len(others)} routing blockages off {name}"
               + (f" ({examples(others)})" if others else ""), "none")


# Pins
def pin_sides(context, report):
    block = context["block"]
    die = block.getDieArea()
    rules = context["targets"]["pins"]
    counts = [[0, []] for _ in rules]
    unplaced = []
    off_edge = []
    no_rule = []
    off_track = []
    cache = {}
    pins = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        placed = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        if not boxes or not placed:
            unplaced.append(name)
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[name] = boxes
        touched = set().union(*(edges_touched(box, die) for box in boxes))
        if len(touched) != 1:
            off_edge.append(name)
        for box in boxes:
            if not pin_on_track(block, box.getTechLayer(), rect(box), cache):
                off_track.append(name)
                break
        bus, _ = bus_of(name)
        rule = next((k for k, (patterns, _, _) in enumerate(rules) if matches(bus, patterns)), None)
        if rule is None:
            if context["level"] == "mtu_tile":
                no_rule.append(name)
            continue
        _, side, layer = rules[rule]
        counts[rule][0] += 1
        wrong = [f"{name} {'/'.join(sorted(touched)) or 'inside'} {box.getTechLayer().getName()}"
                 for box in boxes
                 if touched != {side} or (layer and box.getTechLayer().getName() != layer)]
        if wrong:
            counts[rule][1].append(wrong[0])
    for (patterns, side, layer), (total, wrong) in zip(rules, counts):
        what = f"pins: {', '.join(patterns)} on the {side} edge" + (f" on {layer}" if layer else "")
        report.add(total > 0 and not wrong, what,
                   f"{total - len(wrong)} of {total} ports" + (f", not {examples(wrong)}" if wrong else ""),
                   "every matching port")
    report.add(not unplaced and not off_edge and not no_rule, "pins: every port placed on one edge",
               f"{len(unplaced)} unplaced, {len(off_edge)} off the edges, {len(no_rule)} without a side"
               + (f" ({examples(unplaced + off_edge + no_rule)})" if unplaced or off_edge or no_rule else ""),
               "none")
    report.add(not off_track, "pins: on routing tracks",
               f"{len(pins) - len(off_track)} of {len(pins)} signal ports"
               + (f", not {examples(off_track)}" if off_track else ""), "every signal port")
    return pins


# Routing layers
def check_layers(context, report):
    tech = context["tech"]
    block = context["block"]
    targets = context["targets"]
    levels = {}
    for name, target in (("MIN_ROUTING_LAYER", targets["min_layer"]), ("MAX_ROUTING_LAYER", targets["max_layer"])):
        value, source = setting(context, name, default_from_platform=True)
        layer = routing_layer(tech, value)
        levels[name] = layer.getRoutingLevel()
        report.add(value == target, f"layers: {name}", f"{value} ({source})", target)
    low, high = levels["MIN_ROUTING_LAYER"], levels["MAX_ROUTING_LAYER"]

    outside = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if not low <= level <= high:
                    outside.append(f"{bterm.getName()} {box.getTechLayer().getName()}")
    report.add(not outside, "layers: signal ports within the routing layers",
               f"{len(outside)} outside" + (f" ({examples(outside)})" if outside else ""), "none")
    return low, high


def supply_pins(context, report):
    block = context["block"]
    layer = context["targets"]["supply_layer"]
    routing_layer(context["tech"], layer)
    found = {}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        found[bterm.getName()] = len(boxes)
        wrong += [f"{bterm.getName()} {box.getTechLayer().getName()}" for box in boxes
                  if box.getTechLayer().getName() != layer]
    passed = set(found) == {"VDD", "VSS"} and all(found.values()) and not wrong
    report.add(passed, f"layers: supply pins on {layer}",
               ", ".join(f"{name} {count} pins" for name, count in sorted(found.items()))
               + (f", off {layer}: {examples(wrong)}" if wrong else ""), f"VDD and VSS, all on {layer}")


# Scan chains
def walk_chain(block, in_port, out_port, block_chains, cache):
    """Members of a chain as wired, and its inversion, walking SI and QN from in_port."""
    out_base, _ = bus_of(out_port)
    block_pins = {chain["scan_in"]: index for index, chain in block_chains.items()}

    def sinks(net, parity, depth):
        if depth > 32:
            raise CheckError(f"a buffer path from {net.getName()} is longer than 32 cells")
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bus_of(bterm.getName())[0] == out_base:
                found.append(("port", bterm.getName(), parity))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            cell = kind(inst.getMaster(), cache)
            if cell == "flop" and pin == "SI":
                found.append(("flop", inst, parity))
            elif cell == "latch" and pin == "D":
                found.append(("latch", inst, parity))
            elif cell == "block" and pin in block_pins:
                found.append(("block", inst, parity, block_pins[pin]))
            elif cell in ("buffer", "inverter"):
                output = next((term for term in inst.getITerms()
                               if term.getIoType() == "OUTPUT" and term.getSigType() == "SIGNAL"), None)
                if output is not None and output.getNet() is not None:
                    found += sinks(output.getNet(), parity ^ (cell == "inverter"), depth + 1)
        return found

    bterm = block.findBTerm(in_port)
    if bterm is None or bterm.getIoType() != "INPUT":
        raise CheckError(f"no input port {in_port}")
    net = bterm.getNet()
    members = []
    parity = 0
    seen = set()
    while True:
        if net is None:
            raise CheckError(f"breaks after {len(members)} members, on an unconnected pin")
        found = sinks(net, 0, 0)
        if len(found) != 1:
            last = members[-1][1] if members else in_port
            raise CheckError(f"{len(found)} scan loads after {len(members)} members (after {last})")
        step = found[0]
        parity ^= step[2]
        if step[0] == "port":
            if step[1] != out_port:
                raise CheckError(f"ends at {step[1]}, not {out_port}")
            return members, parity
        inst = step[1]
        if inst.getId() in seen:
            raise CheckError(f"loops at {plain(inst.getName())}")
        seen.add(inst.getId())
        if step[0] == "flop":
            members.append(("flop", plain(inst.getName())))
            parity ^= 1
            pin = inst.findITerm("QN")
        elif step[0] == "latch":
            members.append(("latch", plain(inst.getName())))
            pin = inst.findITerm("Q")
        else:
            inner = block_chains[step[3]]
            members.append(("block", plain(inst.getName()), step[3], inner["length"]))
            parity ^= inner["inverted"]
            pin = inst.findITerm(inner["scan_out"])
        if pin is None:
            raise CheckError(f"{plain(inst.getName())} has no scan output pin")
        net = pin.getNet()


def drives_output_port(inst):
    """True if the flop's output reaches an output port through combinational cells."""
    if inst is None:
        return False
    term = inst.findITerm("QN")
    nets = [term.getNet()] if term is not None else []
    for _ in range(8):
        following = []
        for net in nets:
            if net is None:
                continue
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                return True
            for iterm in net.getITerms():
                if not iterm.isInputSignal() or iterm.getInst().getMaster().isSequential():
                    continue
                outputs = [other for other in iterm.getInst().getITerms()
                           if other.getSigType() == "SIGNAL" and other.isOutputSignal()]
                if len(outputs) == 1:
                    following.append(outputs[0].getNet())
        nets = following
    return False


def check_scan(context, report):
    block = context["block"]
    targets = context["targets"]
    cache = context["kinds"]

    # Sequential cells
    scan_flops = set()
    other_flops = []
    other_insts = {}
    latches = []
    for inst in block.getInsts():
        cell = kind(inst.getMaster(), cache)
        if cell == "flop":
            name = inst.getMaster().getName()
            if name.startswith("SDFH") and inst.getMaster().findMTerm("SI") is not None:
                scan_flops.add(plain(inst.getName()))
            else:
                other_flops.append((name, plain(inst.getName())))
                other_insts[plain(inst.getName())] = inst
        elif cell == "latch":
            latches.append(plain(inst.getName()))
    if context["level"] == "mtu_tile":
        allowed = 0
        report.add(not other_flops, "scan: every flop a scan flop (SDFH)",
                   f"{len(scan_flops)} scan flops, {len(other_flops)} others"
                   + (f" ({examples([name for _, name in other_flops])})" if other_flops else ""), "no other flop")
    else:
        value, _ = setting(context, "SCAN_RESET_SYNC_FLOPS")
        allowed = int(value) if value is not None else 0
        value, _ = setting(context, "SCAN_PORT_RESET_FLOPS")
        allowed_ports = int(value) if value is not None else 0
        asynchronous = [name for master, name in other_flops if master.startswith("DFFASRHQN")]
        port_flops = [name for name in asynchronous if drives_output_port(other_insts[name])]
        synchronizers = [name for name in asynchronous if name not in port_flops]
        passed = (len(synchronizers) == allowed and len(port_flops) == allowed_ports
                  and len(other_flops) == allowed + allowed_ports)
        report.add(passed, "scan: every flop a scan flop but the reset synchronizers and port flops",
                   f"{len(scan_flops)} scan flops, {len(synchronizers)} reset synchronizer flops,"
                   f" {len(port_flops)} asynchronously cleared port flops,"
                   f" {len(other_flops) - len(asynchronous)} others",
                   f"{allowed} synchronizer flops (SCAN_RESET_SYNC_FLOPS), {allowed_ports} port flops"
                   " (SCAN_PORT_RESET_FLOPS), no other")

    # Chain file and ports
    header, chains = read_chains(context["chains"])
    block_chains = read_chains(context["tile_chains"])[1] if context["level"] == "mtu_top" else {}
    scan_ins = sorted(bus_of(bterm.getName())[1] for bterm in block.getBTerms()
                      if bus_of(bterm.getName())[0] == "scan_in")
    scan_outs = sorted(bus_of(bterm.getName())[1] for bterm in block.getBTerms()
                       if bus_of(bterm.getName())[0] == "scan_out")
    wanted = list(range(targets["chains"]))
    passed = (scan_ins == wanted and scan_outs == wanted and sorted(chains) == wanted
              and header.get("design") == block.getName()
              and all(chain["scan_in"] == f"scan_in[{c}]" and chain["scan_out"] == f"scan_out[{c}]"
                      for c, chain in chains.items()))
    report.add(passed, "scan: chains from scan_in[i] to scan_out[i]",
               f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports, {len(chains)} chains in the"
               f" file of design {header.get('design')}", f"{targets['chains']} of each, for {block.getName()}")

    # Each chain as wired against the file
    lengths = {}
    members_seen = []
    latch_count = 0
    for c in sorted(chains):
        chain = chains[c]
        what = f"scan: chain {c} wired as in the chain file"
        try:
            members, parity = walk_chain(block, chain["scan_in"], chain["scan_out"], block_chains, cache)
        except CheckError as error:
            report.add(False, what, f"walk from {chain['scan_in']} {error}", "same members, length and inversion")
            continue
        length = sum(1 if member[0] == "flop" else member[3] if member[0] == "block" else 0 for member in members)
        chain_latches = sum(1 for member in members if member[0] == "latch")
        problems = []
        if members != chain["members"]:
            first = next((k for k, (a, b) in enumerate(zip(members, chain["members"])) if a != b),
                         min(len(members), len(chain["members"])))
            problems.append(f"differs from the file at member {first}")
        if length != chain["length"]:
            problems.append(f"file length {chain['length']}")
        if parity != chain["inverted"]:
            problems.append(f"file inversion {chain['inverted']}")
        if chain_latches != chain["latches"]:
            problems.append(f"file latches {chain['latches']}")
        lengths[c] = length
        latch_count += chain_latches
        members_seen += [member[1] for member in members if member[0] == "flop"]
        report.add(not problems, what,
                   f"length {length}, inverted {parity}, {chain_latches} lockup latches"
                   + (f"; {', '.join(problems)}" if problems else ""), "same members, length and inversion")

    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = (longest - shortest) / shortest if shortest else float("inf")
        report.add(len(lengths) == len(chains) and spread <= targets["spread"], "scan: chain length balance",
                   f"{shortest} to {longest} ({100 * spread:.2f}%) over {len(lengths)} walked chains",
                   f"within {100 * targets['spread']:.0f}% of each other")
    missing = scan_flops - set(members_seen)
    twice = len(members_seen) - len(set(members_seen))
    report.add(not missing and not twice and len(lengths) == len(chains), "scan: every scan flop in one chain",
               f"{len(scan_flops) - len(missing)} of {len(scan_flops)} in walked chains, {twice} in two"
               + (f", not {examples(sorted(missing))}" if missing else ""), "all, once")
    if context["level"] == "mtu_tile":
        report.add(latch_count == 0 and not latches, "scan: no lockup latch in the tile",
                   f"{latch_count} in chains, {len(latches)} latch cells", "none")
    else:
        stray = len(latches) - latch_count
        report.add(stray == 0, "scan: lockup latches only in chains",
                   f"{latch_count} in chains, {len(latches)} latch cells", "no latch outside a chain")


# Placement and supplies
def check_placement(context, report):
    block = context["block"]
    unplaced = []
    total = 0
    unconnected = []
    for inst in block.getInsts():
        total += 1
        name = plain(inst.getName())
        if inst.getPlacementStatus() in ("NONE", "UNPLACED") or not inst.isPlaced():
            unplaced.append(name)
        supplies = {"POWER": 0, "GROUND": 0}
        for iterm in inst.getITerms():
            kind_of_pin = iterm.getSigType()
            if kind_of_pin not in supplies:
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind_of_pin:
                unconnected.append(f"{name}/{iterm.getMTerm().getName()}")
            else:
                supplies[kind_of_pin] += 1
        missing = [pin for pin, count in supplies.items() if not count]
        if missing and not (unconnected and unconnected[-1].startswith(name + "/")):
            unconnected.append(f"{name} (no {' or '.join(missing).lower()} pin)")
    report.add(not unplaced, "placement: every instance placed",
               f"{total - len(unplaced)} of {total}" + (f", not {examples(unplaced)}" if unplaced else ""), "all")
    report.add(not unconnected, "placement: supply pins connected",
               f"{len(unconnected)} VDD or VSS pins off their net"
               + (f" ({examples(unconnected)})" if unconnected else ""),
               "none")


def macro_legality(context, report, macros):
    block = context["block"]
    dbu = context["dbu"]
    grid = context["tech"].getManufacturingGrid() if context["tech"].hasManufacturingGrid() else 1
    core = rect(block.getCoreArea())
    problems = []
    boxes = []
    for inst in macros:
        box = rect(inst.getBBox())
        name = plain(inst.getName())
        if inst.getPlacementStatus() not in FIXED:
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} outside the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            problems.append(f"{name} off the {grid / dbu * 1000:.0f} nm grid")
        boxes.append((name, box))
    for k, (name, box) in enumerate(boxes):
        for other, other_box in boxes[k + 1:]:
            if overlaps(box, other_box):
                problems.append(f"{name} overlaps {other}")
    report.add(not problems, "placement: macros legal",
               f"{len(macros)} macros, {len(problems)} problems" + (f" ({examples(problems)})" if problems else ""),
               "fixed, inside the core, on the manufacturing grid, no overlap")


# Tile level
def check_tile(context, report):
    groups = [
        ("outline", check_outline),
        ("outline", placed_utilization),
        ("keep-outs", check_bands),
        ("pins", pin_sides),
        ("layers", check_layers),
        ("layers", supply_pins),
        ("scan", check_scan),
        ("placement", check_placement),
        ("placement", tile_macros),
    ]
    run_groups(context, report, groups)


def tile_macros(context, report):
    macros = [inst for inst in context["block"].getInsts() if inst.getMaster().isBlock()]
    report.add(not macros, "placement: no macro in the tile", f"{len(macros)} macros", "none")


def run_groups(context, report, groups):
    wanted = context.get("groups")
    for name, function in groups:
        if wanted is not None and name not in wanted:
            continue
        try:
            function(context, report)
        except CheckError as error:
            report.add(False, f"{name}: {function.__name__.replace('_', ' ')}", f"could not run: {error}", "")
        except Exception as error:
            report.add(False, f"{name}: {function.__name__.replace('_', ' ')}",
                       f"could not run: {type(error).__name__}: {error}", "")


# Top level
def top_macros(context):
    block = context["block"]
    tiles = {}
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() == TILE_MASTER:
            match = TILE_NAME.match(inst.getName())
            if match is None:
                raise CheckError(f"tile instance {plain(inst.getName())} has no index")
            tiles[int(match.group(1))] = inst
        else:
            srams.append(inst)
    return tiles, srams


def top_tiles(context):
    tiles, _ = top_macros(context)
    count = context["targets"]["tiles"]
    if sorted(tiles) != list(range(count)):
        raise CheckError(f"tiles {sorted(tiles)} found, 0 to {count - 1} expected")
    return tiles


def check_tile_column(context, report):
    dbu = context["dbu"]
    targets = context["targets"]
    tiles = top_tiles(context)
    count = len(tiles)
    xs = {tiles[t].getLocation()[0] for t in tiles}
    orients = {tiles[t].getOrient() for t in tiles}
    order = all(tiles[t].getBBox().yMin() > tiles[t + 1].getBBox().yMin() for t in range(count - 1))
    report.add(len(xs) == 1 and order and orients <= {"R0", "MX"}, "tiles: one column, tile 0 at the north",
               f"{len(xs)} x positions, {'north to south' if order else 'out of order'},"
               f" orientations {', '.join(sorted(orients))}",
               "one x, index rising southward, west edge kept west")
    channels = [tiles[t].getBBox().yMin() - tiles[t + 1].getBBox().yMax() for t in range(count - 1)]
    limit = round(targets["channel_max"] * dbu)
    report.add(all(0 <= channel <= limit for channel in channels), "tiles: channels between tiles",
               f"{min(channels) / dbu:.3f} to {max(channels) / dbu:.3f} um", f"0 to {targets['channel_max']} um")


def check_tile_view(context, report):
    block = context["block"]
    dbu = context["dbu"]
    tiles = top_tiles(context)
    master = tiles[0].getMaster()

    # Size against the tile's own placed outline
    tile_db = load_block(context["tile_odb"])
    tile_block = tile_db.getChip().getBlock()
    die = tile_block.getDieArea()
    scale = dbu / tile_block.getDbUnitsPerMicron()
    same = round(die.dx() * scale) == master.getWidth() and round(die.dy() * scale) == master.getHeight()
    report.add(same, "tiles: tile view matches the tile outline",
               f"view {um(master.getWidth(), dbu)} x {um(master.getHeight(), dbu)} um,"
               f" tile {um(die.dx() * scale, dbu)} x {um(die.dy() * scale, dbu)} um", "same size")

    # Bands free in the view and on the top's tracks
    layer_name = TILE["band_layer"]
    bands = sorted((rect(obstruction.getBBox()) for obstruction in tile_block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() == layer_name), key=lambda band: band[1])
    origin = (die.xMin(), die.yMin())
    bands = [tuple(round((value - origin[k % 2]) * scale) for k, value in enumerate(band)) for band in bands]
    tile_grid = tile_block.findTrackGrid(tile_block.getTech().findLayer(layer_name))
    tile_tracks = tile_grid.getGridPatternY(0) if tile_grid is not None else None
    odb.dbDatabase.destroy(tile_db)
    if not bands or tile_tracks is None:
        raise CheckError(f"the tile's database has no {layer_name} bands or tracks")
    covered = [rect(box) for box in master.getObstructions() if box.getTechLayer().getName() == layer_name]
    for mterm in master.getMTerms():
        for pin in mterm.getMPins():
            covered += [rect(box) for box in pin.getGeometry() if box.getTechLayer().getName() == layer_name]
    blocked = sum(1 for band in bands if any(overlaps(band, shape) for shape in covered))
    report.add(blocked == 0, f"tiles: {layer_name} bands free in the tile view",
               f"{blocked} of {len(bands)} bands covered by the view's {layer_name} obstructions or pins",
               "none covered")
    top_tracks = track_positions(block, context["tech"].findLayer(layer_name), "y")
    misaligned = [t for t in tiles
                  if not on_tracks(tiles[t].getBBox().yMin() + round(tile_tracks[0] * scale), top_tracks)]
    report.add(not misaligned, f"tiles: tile {layer_name} tracks on the top's",
               f"{len(tiles) - len(misaligned)} of {len(tiles)} tiles aligned", "all")

    # Chains as the top reads them
    _, own = read_chains(context["tile_own_chains"])
    _, view = read_chains(context["tile_chains"])
    lengths = ", ".join(str(chain["length"]) for chain in view.values())
    figure = f"{len(view)} chains of length {lengths}"
    if own != view:
        figure += f"; the tile's own file differs, lengths {', '.join(str(chain['length']) for chain in own.values())}"
    report.add(own == view, "tiles: tile chains as the top reads them", figure, "the tile's own chain file")


def check_top_srams(context, report):
    dbu = context["dbu"]
    targets = context["targets"]
    tiles = top_tiles(context)
    _, srams = top_macros(context)
    if len(srams) != targets["srams"]:
        raise CheckError(f"{len(srams)} SRAMs found, {targets['srams']} expected")
    columns = sorted({inst.getBBox().xMin() for inst in srams})
    tile_west = min(inst.getBBox().xMin() for inst in tiles.values())
    west_of_tiles = all(inst.getBBox().xMax() <= tile_west for inst in srams)

    # Rows: each tile with half a channel above and below
    rows = {}
    for t, tile in tiles.items():
        box = tile.getBBox()
        above = tiles[t - 1].getBBox().yMin() if t > 0 else None
        below = tiles[t + 1].getBBox().yMax() if t + 1 in tiles else None
        top = (box.yMax() + above) / 2 if above is not None else float("inf")
        bottom = (box.yMin() + below) / 2 if below is not None else float("-inf")
        rows[t] = (bottom, top)
    per_row = {t: {column: 0 for column in columns} for t in tiles}
    outside = []
    for inst in srams:
        box = inst.getBBox()
        centre = (box.yMin() + box.yMax()) / 2
        row = next((t for t, (bottom, top) in rows.items() if bottom <= centre < top), None)
        if row is None:
            outside.append(plain(inst.getName()))
        else:
            per_row[row][box.xMin()] += 1
    uneven = [t for t, counts in per_row.items() if any(count != 2 for count in counts.values())]
    passed = len(columns) == 2 and west_of_tiles and not outside and not uneven
    report.add(passed, "SRAMs: two columns, two per column in each tile row",
               f"{len(columns)} columns, {'west of' if west_of_tiles else 'not all west of'} the tiles,"
               f" rows {'all' if not uneven else 'not'} 2 + 2" + (f" (rows {examples(uneven)})" if uneven else ""),
               "2 columns, 2 + 2 per tile row")

    # Pin edges by query
    wrong = []
    for inst in srams:
        box = inst.getBBox()
        middle = (box.xMin() + box.xMax()) / 2
        east = west = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            pin = iterm.getBBox()
            if (pin.xMin() + pin.xMax()) / 2 > middle:
                east += 1
            else:
                west += 1
        side = "east" if east and not west else "west" if west and not east else "both"
        wanted = "east" if len(columns) == 2 and box.xMin() == columns[0] else "west"
        if side != wanted:
            wrong.append(f"{plain(inst.getName())} {inst.getOrient()} pins {side}")
    gap = None
    if len(columns) == 2:
        west_column = [inst for inst in srams if inst.getBBox().xMin() == columns[0]]
        gap = columns[1] - max(inst.getBBox().xMax() for inst in west_column)
    report.add(not wrong and gap is not None and gap > 0, "SRAMs: pin edges face the shared channel",
               f"{len(srams) - len(wrong)} of {len(srams)} facing"
               + (f", channel {gap / dbu:.3f} um" if gap is not None else "")
               + (f"; not {examples(wrong)}" if wrong else ""),
               "west column pins east, east column pins west")


def check_top_grid(context, report):
    block = context["block"]
    tiles, srams = top_macros(context)
    macros = list(tiles.values()) + srams
    cache = {}
    off = []
    checked = 0
    for inst in macros:
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            for layer, shape in iterm.getGeometries():
                if layer.getType() != "ROUTING":
                    continue
                checked += 1
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if not pin_on_track(block, layer, box, cache):
                    off.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
    report.add(not off and checked > 0, "macros: signal pins on the top's tracks",
               f"{checked - len(off)} of {checked} pin shapes" + (f", not {examples(sorted(set(off)))}" if off else ""),
               "every pin shape")
    macro_legality(context, report, macros)


def check_top_blockages(context, report):
    block = context["block"]
    dbu = context["dbu"]
    tiles = top_tiles(context)
    channels = []
    for t in sorted(tiles)[:-1]:
        upper, lower = tiles[t].getBBox(), tiles[t + 1].getBBox()
        channels.append((upper.xMin(), lower.yMax(), upper.xMax(), upper.yMin()))
    surprises = []
    matched = 0
    for blockage in block.getBlockages():
        box = rect(blockage.getBBox())
        if any(box[0] >= c[0] and box[1] >= c[1] and box[2] <= c[2] and box[3] <= c[3] for c in channels):
            matched += 1
        else:
            surprises.append(f"({um(box[0], dbu)}, {um(box[1], dbu)})")
    obstructions = [f"{obstruction.getBBox().getTechLayer().getName()} at"
                    f" ({um(obstruction.getBBox().xMin(), dbu)}, {um(obstruction.getBBox().yMin(), dbu)})"
                    for obstruction in block.getObstructions()]
    report.add(not surprises and not obstructions, "keep-outs: only the channel blockages",
               f"{matched} placement blockages in channels between tiles, {len(surprises)} elsewhere,"
               f" {len(obstructions)} routing blockages"
               + (f" ({examples(surprises + obstructions)})" if surprises or obstructions else ""),
               "none but the channels")


def check_top_pins(context, report):
    block = context["block"]
    dbu = context["dbu"]
    targets = context["targets"]
    pins = pin_sides(context, report)
    tiles = top_tiles(context)
    die = block.getDieArea()

    # Channel buses beside their group's tiles
    groups = targets["groups"]
    spans = {}
    for g in range(groups):
        upper, lower = tiles[2 * g].getBBox(), tiles[2 * g + 1].getBBox()
        limit = round(targets["channel_max"] * dbu)
        spans[g] = (die.yMin() if g == groups - 1 else lower.yMin() - limit,
                    die.yMax() if g == 0 else upper.yMax() + limit)
    buses = {}
    for name in pins:
        bus, bit = bus_of(name)
        if bit is not None and (bus.startswith("rd_") or bus.startswith("wr_")):
            buses.setdefault(bus, []).append((bit, name))
    away = []
    total = 0
    for bus, bits in buses.items():
        if len(bits) % groups:
            away.append(f"{bus} has {len(bits)} bits")
            continue
        width = len(bits) // groups
        for bit, name in bits:
            total += 1
            box = pins[name][0]
            centre = (box.yMin() + box.yMax()) / 2
            low, high = spans[bit // width]
            if not low <= centre <= high:
                away.append(name)
    report.add(not away and total > 0, "pins: channel ports beside their group",
               f"{total - len(away)} of {total} rd_* and wr_* ports" + (f", not {examples(away)}" if away else ""),
               "within the group's tile rows")

    # Clock entry
    ports = [name for name in pins if matches(name, targets["clock_ports"])]
    muxes = {}
    for inst in block.getInsts():
        match = CLOCK_MUX_NAME.match(inst.getName())
        if match:
            muxes.setdefault(match.group(1), []).append(inst)
    missing = [str(g) for g in range(groups) if str(g) not in muxes]
    boxes = [rect(pins[name][0]) for name in ports] + [rect(inst.getBBox()) for cells in muxes.values()
                                                       for inst in cells]
    if not ports or missing:
        report.add(False, "pins: clock entry", f"{len(ports)} clock ports, no mux of groups {examples(missing)}"
                   if missing else "no clock ports", "")
        return
    west = all(edges_touched(pins[name][0], die) == {"west"} for name in ports)
    low_x, low_y = min(box[0] for box in boxes), min(box[1] for box in boxes)
    high_x, high_y = max(box[2] for box in boxes), max(box[3] for box in boxes)
    offset = abs((low_y + high_y) / 2 - (die.yMin() + die.yMax()) / 2) / die.dy()
    size = round(targets["entry_box"] * dbu)
    passed = west and high_x - low_x <= size and high_y - low_y <= size and offset <= targets["entry_offset"]
    report.add(passed, "pins: clock ports and group muxes together",
               f"{len(ports)} ports {'on' if west else 'not all on'} the west edge,"
               f" {sum(len(cells) for cells in muxes.values())} mux cells of {len(muxes)} muxes,"
               f" within {(high_x - low_x) / dbu:.1f} x {(high_y - low_y) / dbu:.1f} um,"
               f" {100 * offset:.1f}% of the die height from mid-height",
               f"west edge, {targets['entry_box']:.0f} um box, {100 * targets['entry_offset']:.0f}% of mid-height")


def check_top_layers(context, report):
    tech = context["tech"]
    block = context["block"]
    targets = context["targets"]
    check_layers(context, report)
    names = set(targets["power_only_layers"])
    for name in names:
        routing_layer(tech, name)
    pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getName() in names]
    obstructions = [obstruction for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() in names]
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}
    macro_pins = []
    macro_obstructions = []
    for master in masters.values():
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if any(box.getTechLayer() is not None and box.getTechLayer().getName() in names
                   for pin in mterm.getMPins() for box in pin.getGeometry()):
                macro_pins.append(f"{master.getName()}/{mterm.getName()}")
        macro_obstructions += [master.getName() for box in master.getObstructions()
                               if box.getTechLayer() is not None and box.getTechLayer().getName() in names]
    layers = "/".join(sorted(names))
    report.add(not pins and not macro_pins, f"layers: no signal pins on {layers}",
               f"{len(pins)} ports, {len(macro_pins)} macro pins" + (f" ({examples(pins + macro_pins)})"
                                                                       if pins or macro_pins else ""), "none")
    report.add(not obstructions and not macro_obstructions, f"layers: no routing blockage on {layers}",
               f"{len(obstructions)} in the top, {len(macro_obstructions)} in macro views", "none")


def check_top(context, report):
    groups = [
        ("outline", placed_utilization),
        ("tiles", check_tile_column),
        ("tiles", check_tile_view),
        ("SRAMs", check_top_srams),
        ("macros", check_top_grid),
        ("keep-outs", check_top_blockages),
        ("pins", check_top_pins),
        ("layers", check_top_layers),
        ("scan", check_scan),
        ("placement", check_placement),
    ]
    run_groups(context, report, groups)


# Self-test edits
def edit_move_pin(port, side):
    def apply(context):
        block = context["block"]
        die = block.getDieArea()
        bterm = block.findBTerm(port)
        if bterm is None or not bterm.getBPins():
            raise CheckError(f"no placed port {port}")
        box = bterm.getBPins()[0].getBoxes()[0]
        layer = box.getTechLayer()
        width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
        for pin in list(bterm.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(bterm)
        if side == "east":
            odb.dbBox_create(pin, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMax())
        else:
            odb.dbBox_create(pin, layer, box.xMin(), box.yMin(), box.xMin() + width, box.yMin() + height)
        pin.setPlacementStatus("FIRM")
        return f"{bterm.getName()} moved to the {side} edge"
    return apply


def edit_shrink_band(context):
    block = context["block"]
    layer_name = TILE["band_layer"]
    obstructions = sorted((obstruction for obstruction in block.getObstructions()
                           if obstruction.getBBox().getTechLayer().getName() == layer_name),
                          key=lambda obstruction: obstruction.getBBox().yMin())
    if not obstructions:
        raise CheckError(f"no {layer_name} band to shrink")
    obstruction = obstructions[len(obstructions) // 2]
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    cut = 4 * layer.getPitch()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbObstruction_destroy(obstruction)
    odb.dbObstruction_create(block, layer, x1, y1, x2, y2 - cut)
    return f"{layer_name} band {len(obstructions) // 2} narrowed by four tracks"


def edit_break_scan_input(context):
    _, chains = read_chains(context["chains"])
    chain = chains[min(chains)]
    flops = [member[1] for member in chain["members"] if member[0] == "flop"]
    if len(flops) < 2:
        raise CheckError("chain too short to break")
    name = flops[len(flops) // 2]
    inst = next((inst for inst in context["block"].getInsts() if plain(inst.getName()) == name), None)
    if inst is None:
        raise CheckError(f"no instance {name}")
    inst.findITerm("SI").disconnect()
    return f"SI of {name} (chain {min(chains)}) disconnected"


def edit_setting(name, value):
    def apply(context):
        text = Path(context["config"]).read_text()
        pattern = re.compile(rf"^(\s*(?:export\s+)?{name}\s*[:?]?=\s*)\S+", re.MULTILINE)
        if not pattern.search(text):
            raise CheckError(f"{context['config']} sets no {name}")
        copy = Path(context["scratch"]) / "config.mk"
        copy.write_text(pattern.sub(lambda match: match.group(1) + value, text))
        context["settings"] = read_make_settings(copy)
        return f"{name} = {value} in a copy of the config"
    return apply


def edit_cut_supply(context):
    for inst in context["block"].getInsts():
        if inst.getMaster().isBlock():
            continue
        iterm = next((iterm for iterm in inst.getITerms() if iterm.getSigType() == "POWER"), None)
        if iterm is not None and iterm.getNet() is not None:
            iterm.disconnect()
            return f"VDD pin of {plain(inst.getName())} disconnected"
    raise CheckError("no supply pin to disconnect")


def edit_flip_sram(context):
    _, srams = top_macros(context)
    inst = sorted(srams, key=lambda inst: inst.getName())[0]
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0" if inst.getOrient() == "MY" else "MY")
    inst.setLocation(*location)
    inst.setPlacementStatus(status)
    return f"{plain(inst.getName())} turned to {inst.getOrient()}"


def edit_widen_channel(context):
    tiles, _ = top_macros(context)
    inst = tiles[max(tiles)]
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y - round(2 * context["dbu"]))
    inst.setPlacementStatus(status)
    return f"{plain(inst.getName())} moved 2 um south"


SELF_TESTS = {
    "mtu_tile": [
        (edit_move_pin("leaf_data[0]", "east"), ["pins"], "pins: leaf_*"),
        (edit_shrink_band, ["keep-outs"], "keep-outs: M6 bands evenly"),
        (edit_break_scan_input, ["scan"], "scan: chain"),
        (edit_setting("MAX_ROUTING_LAYER", "M7"), ["layers"], "layers: MAX_ROUTING_LAYER"),
        (edit_cut_supply, ["placement"], "placement: supply"),
    ],
    "mtu_top": [
        (edit_move_pin("rd_ret_data[0]", "east"), ["pins"], "pins: rd_*"),
        (edit_flip_sram, ["SRAMs"], "SRAMs: pin edges"),
        (edit_widen_channel, ["tiles"], "tiles: channels"),
        (edit_break_scan_input, ["scan"], "scan: chain"),
        (edit_setting("MAX_ROUTING_LAYER", "M8"), ["layers"], "layers: MAX_ROUTING_LAYER"),
        (edit_setting("SCAN_PORT_RESET_FLOPS", "12"), ["scan"], "scan: every flop a scan flop"),
    ],
}


def self_test(arguments, report, baseline):
    checker = check_tile if arguments.level == "mtu_tile" else check_top
    with tempfile.TemporaryDirectory(prefix="check_floorplan_") as scratch:
        for edit, groups, target in SELF_TESTS[arguments.level]:
            context = make_context(arguments)
            context["scratch"] = scratch
            context["groups"] = groups
            try:
                change = edit(context)
            except (CheckError, StopIteration) as error:
                report.add(False, "self-test: edit could not be made", str(error) or "no such object", "")
                continue
            trial = Report(quiet=True)
            checker(context, trial)
            before = {what: (passed, figure) for passed, what, figure, _ in baseline}
            failing = [(what, figure) for passed, what, figure, _ in trial.items
                       if passed is False and what.startswith(target)]
            fresh = [what for what, _ in failing if before.get(what, (None, None))[0] is True]
            moved = [what for what, figure in failing
                     if before.get(what, (None, None))[0] is False and before[what][1] != figure]
            if fresh:
                figure = f"{change}: caught by '{fresh[0]}'"
            elif moved:
                figure = f"{change}: '{moved[0]}' fails already, and its figure moved with the edit"
            elif failing:
                figure = f"{change}: '{failing[0][0]}' fails the same with and without the edit"
            else:
                figure = f"{change}: passed unnoticed"
            report.add(bool(fresh or moved), "self-test: bad input caught", figure, f"a FAIL on '{target}...'")
            odb.dbDatabase.destroy(context["db"])


# Command line
def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["mtu_tile", "mtu_top"])
    parser.add_argument("--odb", required=True, help="placed database (3_place.odb)")
    parser.add_argument("--config", required=True, help="the level's flow config (config.mk)")
    parser.add_argument("--chains", help="chain file; default: scan_chains.txt beside the database")
    parser.add_argument("--floorplan-report", help="tile: floorplan.txt; default: floorplan/ in the work area")
    parser.add_argument("--synth-odb", help="tile: 1_synth.odb; default: beside the database")
    parser.add_argument("--tile-odb", help="top: the tile's placed database")
    parser.add_argument("--tile-chains", help="top: the tile chain file that the top was stitched with")
    parser.add_argument("--platform-config", default=str(FLOW_HOME / "platforms" / "asap7" / "config.mk"))
    parser.add_argument("--self-test", action="store_true",
                        help="also show that a few bad edits of the same inputs are caught")
    arguments = parser.parse_args()

    odb_path = Path(arguments.odb)
    work = odb_path.parent.parent.parent.parent.parent
    results = odb_path.parent
    arguments.chains = arguments.chains or str(results / "scan_chains.txt")
    arguments.floorplan_report = arguments.floorplan_report or str(work / "floorplan" / "floorplan.txt")
    arguments.synth_odb = arguments.synth_odb or str(results / "1_synth.odb")
    tile_results = REPO / "build" / "mtu_tile" / "results" / "asap7" / "mtu_tile" / "base"
    arguments.tile_odb = arguments.tile_odb or str(tile_results / "3_place.odb")
    arguments.tile_own_chains = str(Path(arguments.tile_odb).parent / "scan_chains.txt")
    arguments.tile_chains = arguments.tile_chains or str(work / "tile_abstract" / "scan_chains.txt")
    return arguments


def make_context(arguments):
    db = load_block(arguments.odb)
    block = db.getChip().getBlock()
    if not Path(arguments.config).is_file():
        raise CheckError(f"no config {arguments.config}")
    return {
        "level": arguments.level,
        "db": db,
        "block": block,
        "tech": db.getTech(),
        "dbu": block.getDbUnitsPerMicron(),
        "targets": TILE if arguments.level == "mtu_tile" else TOP,
        "config": arguments.config,
        "settings": read_make_settings(arguments.config),
        "platform_config": arguments.platform_config,
        "chains": arguments.chains,
        "floorplan_report": arguments.floorplan_report,
        "synth_odb": arguments.synth_odb,
        "tile_odb": arguments.tile_odb,
        "tile_own_chains": arguments.tile_own_chains,
        "tile_chains": arguments.tile_chains,
        "kinds": {},
    }


def main():
    start = time.time()
    arguments = parse_arguments()
    report = Report()
    print(f"check_floorplan: {arguments.level} from {arguments.odb}", flush=True)
    try:
        context = make_context(arguments)
        if context["block"].getName() != arguments.level:
            raise CheckError(f"the database holds {context['block'].getName()}, not {arguments.level}")
    except CheckError as error:
        report.add(False, "inputs", f"could not read: {error}", "")
        context = None
    if context is not None:
        (check_tile if arguments.level == "mtu_tile" else check_top)(context, report)
        odb.dbDatabase.destroy(context["db"])
        if arguments.self_test:
            self_test(arguments, report, list(report.items))
    passed, failed = report.counts()
    print(f"check_floorplan: {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
