"""Floorplan of mtu_top from its synthesized netlist and the tile's abstract.

Run with OpenROAD's Python (openroad -python -exit floorplan.py ...). It reads
1_synth.odb and writes floorplan.mk (DIE_AREA, CORE_AREA), floorplan.tcl
(macros, channel blockages and pins, sourced by the floorplan step) and
clock_entry.tcl (the clock mux cells, placed after the taps).
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

TILE = "mtu_tile"
SRAM = "fakeregfile_128x64"
GROUPS = 4
TILES = 8
PAIRS = 4

# Instance names carry escaped brackets and either hierarchy divider, such as
# channel\[2\].unit.fill._123_ in the flattened netlist.
INDEX = r"\\?\[(\d+)\\?\]"
TILE_NAME = re.compile(r"^tile" + INDEX)
CHANNEL_NAME = re.compile(r"^channel" + INDEX)
CLOCK_MUX_NAME = re.compile(r"^(group_clock" + INDEX + r"\.mux|fabric_clock_mux)[./]")

# Channel units by strip: the drain east of the tiles, the leaf feeds between
# the SRAMs and the tiles, everything else (fill, page tracker) west of the
# SRAMs.
EAST_UNITS = re.compile(r"[./]drain[./]")
FEED_UNITS = re.compile(r"[./]sram" + INDEX + r"\.feed[./]")

# Ports by edge. The channel and scan buses are packed over the four groups
# and sit beside their group.
WEST_BUSES = re.compile(r"rd_.*|scan_in|scan_out")
EAST_BUSES = re.compile(r"wr_.*")
NORTH_BUSES = re.compile(r"ahb_.*")
CLOCK_ENTRY = re.compile(r"core_clk|fabric_clk|scan_clk\d|core_rst_n|fabric_rst_n|test_mode|scan_en")

# Grids in nm. Macro origins sit on a grid common to the site and to the M3
# to M7 tracks, so that macro pins land on the top's tracks. Core edges sit
# on whole sites and on row pairs.
MACRO_X_GRID = 1728
MACRO_Y_GRID = 192
CORE_X_GRID = 432
CORE_Y_GRID = 540
MARGIN_X = 5 * CORE_X_GRID
MARGIN_Y = 4 * CORE_Y_GRID


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="synthesized database (1_synth.odb)")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks script")
    parser.add_argument("--utilization", type=float, default=0.55,
                        help="target utilization of the logic strips")
    parser.add_argument("--east-utilization", type=float, default=0.30,
                        help="target utilization of the drain strip")
    parser.add_argument("--north", type=float, default=10.8,
                        help="least height of the host strip, um")
    parser.add_argument("--channel", type=float, default=10.0,
                        help="widest channel between tiles, um")
    parser.add_argument("--halo", type=float, default=2.16, help="keep-out around macros, um")
    parser.add_argument("--middle", type=float, default=8.64,
                        help="logic channel between the SRAM columns, um")
    parser.add_argument("--sram-gap", type=float, default=1.152,
                        help="least gap between SRAMs stacked in a column, um")
    parser.add_argument("--scan-twin", nargs=2, metavar=("FLOP", "SCAN"),
                        help="count each FLOP* cell at the size of its SCAN* twin")
    parser.add_argument("--out", required=True, help="output folder")
    return parser.parse_args()


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap_up(value, grid):
    return int(math.ceil(value / grid)) * grid


def snap_down(value, grid):
    return int(math.floor(value / grid)) * grid


def um(value):
    return f"{value / 1000:.3f}"


def read_tracks(path):
    """{layer: (x_offset, x_pitch, y_offset, y_pitch)} in nm, first line per layer."""
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match and match.group(1) not in tracks:
            tracks[match.group(1)] = tuple(round(float(v) * 1000) for v in match.groups()[1:])
    return tracks


def find_master(db, name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    fail(f"{name} is not among the loaded masters")


def pin_centre_y(master, name, nm):
    """Height of a master's pin above the master's origin, in nm."""
    mterm = master.findMTerm(name)
    if mterm is None:
        fail(f"{master.getName()} has no pin {name}")
    boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    return sum((b.yMin() + b.yMax()) / 2 for b in boxes) / len(boxes) / nm


def find_tiles(block, master):
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == master.getName():
            match = TILE_NAME.match(inst.getName())
            if not match:
                fail(f"tile instance {inst.getName()} has no tile index")
            tiles[int(match.group(1))] = inst
    if sorted(tiles) != list(range(TILES)):
        fail(f"found tiles {sorted(tiles)}, expected 0 to {TILES - 1}")
    return tiles


def find_srams(block, master, tiles):
    """{(tile, pair): SRAM}, traced from each SRAM's rdata_out[0] to the leaf_data pin it drives."""
    tile_of = {inst.getName(): t for t, inst in tiles.items()}
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master.getName():
            continue
        net = inst.findITerm("rdata_out[0]").getNet()
        loads = [] if net is None else [
            (tile_of[iterm.getInst().getName()], iterm.getMTerm().getName())
            for iterm in net.getITerms() if iterm.getInst().getName() in tile_of]
        match = re.fullmatch(r"leaf_data\[(\d+)\]", loads[0][1]) if len(loads) == 1 else None
        if match is None or int(match.group(1)) % 64:
            fail(f"{inst.getName()}/rdata_out[0] does not drive bit 0 of one tile leaf_data record")
        srams[(loads[0][0], int(match.group(1)) // 64)] = inst
    if sorted(srams) != [(t, p) for t in range(TILES) for p in range(PAIRS)]:
        fail(f"found {len(srams)} SRAMs, expected one on each of the {PAIRS} leaf pairs of every tile")
    return srams


def strip_areas(db, block, scan_twin, nm):
    """Standard cell area in um2 by strip, with flops counted at their scan twin's size."""
    areas = defaultdict(float)
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if scan_twin and master.getName().startswith(scan_twin[0]):
            master = find_master(db, scan_twin[1] + master.getName()[len(scan_twin[0]):])
            swapped += 1
        area = master.getWidth() * master.getHeight() / (nm * nm * 1e6)
        name = inst.getName()
        channel = CHANNEL_NAME.match(name)
        if channel is None:
            areas["north"] += area
        elif EAST_UNITS.search(name):
            areas[("east", int(channel.group(1)))] += area
        elif FEED_UNITS.search(name):
            areas[("feed", int(channel.group(1)))] += area
        else:
            areas[("west", int(channel.group(1)))] += area
    return areas, swapped


def ports_by_edge(block):
    """Signal port names: west and east ones by group, north and clock entry ones in bus order."""
    buses = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
        bus, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), -1)
        buses[bus].append((bit, bterm.getName()))
    edges = {"west": defaultdict(list), "east": defaultdict(list), "north": [], "entry": []}
    for bus in sorted(buses):
        bits = sorted(buses[bus])
        names = [name for _, name in bits]
        if WEST_BUSES.fullmatch(bus) or EAST_BUSES.fullmatch(bus):
            side = edges["west" if WEST_BUSES.fullmatch(bus) else "east"]
            if len(bits) % GROUPS or bits[0][0] != 0:
                fail(f"{bus} does not split into {GROUPS} groups")
            width = len(bits) // GROUPS
            for bit, name in bits:
                side[bit // width].append(name)
        elif NORTH_BUSES.fullmatch(bus):
            edges["north"] += names
        elif CLOCK_ENTRY.fullmatch(bus):
            edges["entry"] += names
        else:
            fail(f"port {bus} has no edge")
    return edges


def spread(count, low, high, offset, pitch):
    """Evenly spread positions on distinct tracks of [low, high], in nm."""
    first = offset + math.ceil((low - offset) / pitch) * pitch
    tracks = list(range(first, int(high) + 1, pitch))
    if count > len(tracks):
        fail(f"{count} pins on {len(tracks)} tracks")
    step = len(tracks) / count
    return [tracks[int((i + 0.5) * step)] for i in range(count)]


def main():
    args = parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    nm = block.getDbUnitsPerMicron() / 1000
    halo = round(args.halo * 1000)

    tile_master = find_master(db, TILE)
    sram_master = find_master(db, SRAM)
    tile_w = tile_master.getWidth() / nm
    tile_h = tile_master.getHeight() / nm
    sram_w = sram_master.getWidth() / nm
    sram_h = sram_master.getHeight() / nm
    tiles = find_tiles(block, tile_master)
    srams = find_srams(block, sram_master, tiles)

    # Columns
    # The tiles stand at the widest channel that the limit allows. Each tile
    # row takes two SRAMs in each SRAM column, so the SRAM slots follow half
    # the tile pitch, unless two SRAMs are taller than that.
    tile_pitch = snap_down(tile_h + args.channel * 1000, MACRO_Y_GRID)
    channel = tile_pitch - tile_h
    slot_pitch = max(snap_down(tile_pitch / 2, MACRO_Y_GRID),
                     snap_up(sram_h + args.sram_gap * 1000, MACRO_Y_GRID))
    tile_column = TILES * tile_pitch - channel
    sram_column = (2 * TILES - 1) * slot_pitch + sram_h
    body = max(tile_column, sram_column)

    # Strips
    # Each strip is as wide as its largest group needs at the target
    # utilization, over a quarter of the column.
    areas, swapped = strip_areas(db, block, args.scan_twin, nm)
    group_height = body / GROUPS

    def strip(kind, utilization=args.utilization):
        area = max(areas[(kind, g)] for g in range(GROUPS))
        return area * 1e6 / (utilization * group_height)

    west = snap_up(strip("west"), CORE_X_GRID)
    feed = snap_up(strip("feed") + 2 * halo, CORE_X_GRID)
    east = snap_up(strip("east", args.east_utilization) + halo, CORE_X_GRID)
    middle = snap_up(args.middle * 1000, CORE_X_GRID)

    # The drains take two tiles' output records and their write beats, with
    # the hold and clock delay buffers that come after the tree, so their
    # strip is sized at a lower utilization than the others. At 0.55 the
    # drains spilled into the host strip over tile 0 and global routing
    # overflowed there (run C1).

    # West to east, in die coordinates: fill strip, SRAM column A with its
    # pins east, the logic channel, SRAM column B with its pins west, the leaf
    # feeds, the tiles and the drains.
    column_a = snap_up(MARGIN_X + west + halo, MACRO_X_GRID)
    column_b = snap_up(column_a + sram_w + middle, MACRO_X_GRID)
    tile_x = snap_up(column_b + sram_w + feed, MACRO_X_GRID)
    core_width = snap_up(tile_x + tile_w + east - MARGIN_X, CORE_X_GRID)

    # North to south: the host strip, the columns, a halo
    north = snap_up(max(areas["north"] * 1e6 / (args.utilization * core_width), 2 * halo,
                        args.north * 1000), CORE_Y_GRID)
    core_height = snap_up(north + body + halo, CORE_Y_GRID)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    centre = core[3] - north - body / 2

    # Macros
    macros = []
    tile_y = {}
    for t in range(TILES):
        tile_y[t] = snap_down(centre + tile_column / 2 - t * tile_pitch - tile_h, MACRO_Y_GRID)
        macros.append((tiles[t].getName(), tile_x, tile_y[t], "R0"))
    sram_top = centre + sram_column / 2
    for t in range(TILES):
        # The leaf pairs whose pins are highest on the tile's west edge take
        # the upper slots.
        pairs = sorted(range(PAIRS), key=lambda p: -pin_centre_y(tile_master, f"leaf_data[{64 * p}]", nm))
        upper = snap_down(sram_top - 2 * t * slot_pitch - sram_h, MACRO_Y_GRID)
        lower = snap_down(sram_top - (2 * t + 1) * slot_pitch - sram_h, MACRO_Y_GRID)
        slots = [(column_a, upper, "MY"), (column_b, upper, "R0"),
                 (column_a, lower, "MY"), (column_b, lower, "R0")]
        for pair, (x, y, orient) in zip(pairs, slots):
            macros.append((srams[(t, pair)].getName(), x, y, orient))

    # Channels between tiles carry routes only
    blockages = [(tile_x, tile_y[t + 1] + tile_h, tile_x + tile_w, tile_y[t])
                 for t in range(TILES - 1)]

    # Pins
    # West and east pins sit beside their group's two tiles. The clock entry
    # takes the west end of the channel between tiles 3 and 4. The host pins
    # sit on the north edge over the fill strip and the SRAM columns, clear
    # of tile 0, whose M1 to M5 are blocked.
    tracks = read_tracks(args.tracks)
    edges = ports_by_edge(block)
    entry_low = tile_y[TILES // 2] + tile_h
    entry_high = tile_y[TILES // 2 - 1]
    spans = {}
    for g in range(GROUPS):
        top = tile_y[2 * g] + tile_h + channel / 2
        bottom = tile_y[2 * g + 1] - channel / 2
        if g == 0:
            top = core[3]
        if g == GROUPS - 1:
            bottom = core[1]
        if 2 * g == TILES // 2:
            top = entry_low
        if 2 * g + 2 == TILES // 2:
            bottom = entry_high
        spans[g] = (bottom, top)

    pins = []

    def edge_pins(names, layer_name, low, high, side):
        layer = tech.findLayer(layer_name)
        width = layer.getWidth() / nm
        length = max(2 * layer.getPitch() / nm,
                     math.ceil(layer.getArea() * 1e6 / width) if layer.hasArea() else 0)
        x_offset, x_pitch, y_offset, y_pitch = tracks[layer_name]
        if side == "north":
            for name, x in zip(names, spread(len(names), low, high, x_offset, x_pitch)):
                pins.append((name, layer_name, x, die_height, width, length))
        else:
            x = 0 if side == "west" else die_width
            for name, y in zip(names, spread(len(names), low, high, y_offset, y_pitch)[::-1]):
                pins.append((name, layer_name, x, y, length, width))

    for g in range(GROUPS):
        edge_pins(edges["west"][g], "M4", *spans[g], "west")
        edge_pins(edges["east"][g], "M4", *spans[g], "east")
    edge_pins(edges["entry"], "M4", entry_low, entry_high, "west")
    edge_pins(edges["north"], "M5", core[0] + halo, tile_x - halo, "north")

    # Clock entry
    muxes = sorted(inst.getName() for inst in block.getInsts() if CLOCK_MUX_NAME.match(inst.getName()))
    if len(muxes) != 2 * (GROUPS + 1):
        fail(f"found {len(muxes)} clock mux cells, expected {2 * (GROUPS + 1)}")
    entry = (core[0] + halo, (entry_low + entry_high) / 2)

    # Outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {um(die_width)} {um(die_height)}\n"
        f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")

    lines = [f"# Generated by flow/mtu_top/floorplan.py from {args.odb}", "", "# Macros"]
    for name, x, y, orient in macros:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{um(x)} {um(y)}}}"
                     f" -orientation {orient} -exact")
    lines += ["", "# Channels between tiles"]
    for box in blockages:
        lines.append("odb::dbBlockage_create [ord::get_db_block] "
                     + " ".join(str(int(v * nm)) for v in box))
    lines += ["", "# Pins"]
    for name, layer_name, x, y, size_x, size_y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer_name}"
                     f" -location {{{um(x)} {um(y)}}} -pin_size {{{um(size_x)} {um(size_y)}}}"
                     " -force_to_die_boundary")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    (out / "clock_entry.tcl").write_text(
        f"# Generated by flow/mtu_top/floorplan.py from {args.odb}\n"
        f"set clock_entry_origin {{{um(entry[0])} {um(entry[1])}}}\n"
        "set clock_entry_cells {\n" + "".join(f"  {{{name}}}\n" for name in muxes) + "}\n")

    cells = sum(areas.values())
    macro_area = sum((tile_w + 2 * halo) * (tile_h + 2 * halo) if TILE_NAME.match(name)
                     else (sram_w + 2 * halo) * (sram_h + 2 * halo) for name, *_ in macros)
    free = core_width * core_height - macro_area - sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in blockages)
    report = [
        f"cell area        {cells:10.1f} um2 ({swapped} flops at their scan twin's size)",
        f"  north          {areas['north']:10.1f} um2",
    ] + [
        f"  group {g}        west {areas[('west', g)]:8.1f}, feed {areas[('feed', g)]:7.1f},"
        f" east {areas[('east', g)]:7.1f} um2" for g in range(GROUPS)
    ] + [
        f"tile             {um(tile_w)} x {um(tile_h)} um, pitch {um(tile_pitch)}, channel {um(channel)} um",
        f"SRAM slots       pitch {um(slot_pitch)} um; columns: tiles {um(tile_column)}, SRAMs {um(sram_column)} um",
        f"strips           west {um(west)}, middle {um(middle)}, feed {um(feed)}, east {um(east)},"
        f" north {um(north)} um",
        f"core             {um(core_width)} x {um(core_height)} um",
        f"die              {um(die_width)} x {um(die_height)} um",
        f"free area        {free / 1e6:.1f} um2 outside macros, halos and channels;"
        f" cells fill {100 * cells * 1e6 / free:.1f}%",
        f"macros           {len(macros)}, channel blockages {len(blockages)}",
        "pins             " + ", ".join(
            f"{edge} {sum(map(len, names.values())) if isinstance(names, dict) else len(names)}"
            for edge, names in edges.items()),
        f"clock entry      {len(muxes)} cells at ({um(entry[0])}, {um(entry[1])}) um",
    ]
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
