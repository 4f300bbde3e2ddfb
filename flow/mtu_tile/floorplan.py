"""Outline, pins and M6 bands of mtu_tile, from its synthesized database."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

import odb

# Pin sides, by port name
SIDES = {
    "west": ("M4", ["leaf_*"]),
    "east": ("M4", ["out_*"]),
    "south": ("M5", ["clk", "rst_n", "scan_*", "test_mode"]),
}

# Core origin and size are kept on a grid common to the site, M1 and M5 in x,
# and to an even number of rows in y, so that rails and tracks line up when
# the tile is placed on the top's rows.
X_GRID_NM = 432
Y_GRID_NM = 540
X_MARGIN_NM = 3 * X_GRID_NM
Y_MARGIN_NM = 2 * Y_GRID_NM

# The M6 straps run between the bands, so the band pitch is their pitch. The
# platform's grid uses 5.4 um, and we take that as the largest band pitch.
BAND_PITCH_MAX_NM = 5400
BAND_SHARE = 3


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="synthesized database (1_synth.odb)")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks script")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=2.5, help="core width over height")
    parser.add_argument("--scan-twin", nargs=2, metavar=("FLOP", "SCAN"),
                        help="count each FLOP* cell at the size of its SCAN* twin")
    parser.add_argument("--out", required=True, help="output folder")
    return parser.parse_args()


def um(value_nm):
    return f"{value_nm / 1000:.3f}"


def snap_up(value, grid):
    return int(math.ceil(value / grid)) * grid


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


def track_positions(offset, pitch, low, high, width):
    """Track centres whose wire of the given width lies inside [low, high]."""
    first = offset + max(0, math.ceil((low + width / 2 - offset) / pitch)) * pitch
    return list(range(first, int(high - width / 2) + 1, pitch))


def find_master(db, name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    return None


def cell_area(db, block, scan_twin):
    """Cell area in nm2, and the number of flops counted at their scan twin's size."""
    area = 0
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if scan_twin and name.startswith(scan_twin[0]):
            twin = find_master(db, scan_twin[1] + name[len(scan_twin[0]):])
            if twin is None:
                sys.exit(f"floorplan: no scan twin for {name}")
            master = twin
            swapped += 1
        area += master.getWidth() * master.getHeight()
    return area, swapped


def ports_by_side(block):
    sides = {side: {} for side in SIDES}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        side = next((s for s, (_, patterns) in SIDES.items()
                     if any(fnmatch.fnmatchcase(bus, p) for p in patterns)), None)
        if side is None:
            sys.exit(f"floorplan: port {name} matches no side")
        sides[side].setdefault(bus, []).append((bit, name))
    for buses in sides.values():
        for bits in buses.values():
            bits.sort(key=lambda item: -1 if item[0] is None else item[0])
    return sides


def order_by_leaf_pair(buses):
    """West edge: the ports of each leaf pair together, pair 0 at the north."""
    widths = [len(bits) for bits in buses.values() if len(bits) > 1]
    pairs = min(widths) if widths else 1
    order = []
    names = sorted(buses, key=lambda bus: (len(buses[bus]), bus))
    for pair in range(pairs):
        for bus in names:
            bits = buses[bus]
            if len(bits) % pairs:
                sys.exit(f"floorplan: {bus} does not split into {pairs} leaf pairs")
            share = len(bits) // pairs
            order += [name for _, name in bits[pair * share:(pair + 1) * share]]
    return order


def order_middle_out(buses):
    """Single-bit ports at the middle of the edge, bus bits split around them."""
    singles = sorted(bits[0][1] for bits in buses.values() if bits[0][0] is None)
    bus_bits = [name for bus in sorted(buses) for bit, name in buses[bus] if bit is not None]
    half = len(bus_bits) // 2
    return bus_bits[:half] + singles + bus_bits[half:]


def spread(count, low, high, offset, pitch):
    """Evenly spread positions on distinct tracks of [low, high]."""
    tracks = list(range(offset + math.ceil((low - offset) / pitch) * pitch, high + 1, pitch))
    if count > len(tracks):
        sys.exit(f"floorplan: {count} pins on {len(tracks)} tracks")
    step = len(tracks) / count
    return [tracks[int((i + 0.5) * step)] for i in range(count)]


def main():
    args = parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    nm = dbu / 1000

    site = next((s for lib in db.getLibs() for s in lib.getSites() if s.getName() == args.site), None)
    if site is None:
        sys.exit(f"floorplan: site {args.site} not found")
    row_nm = site.getHeight() / nm

    # Core outline
    area_nm2, swapped = cell_area(db, block, args.scan_twin)
    area_nm2 /= nm * nm
    core_area = area_nm2 / args.utilization
    core_height = snap_up(math.sqrt(core_area / args.aspect), Y_GRID_NM)
    core_width = snap_up(core_area / core_height, X_GRID_NM)
    die_width = core_width + 2 * X_MARGIN_NM
    die_height = core_height + 2 * Y_MARGIN_NM
    core = (X_MARGIN_NM, Y_MARGIN_NM, X_MARGIN_NM + core_width, Y_MARGIN_NM + core_height)

    # M6 bands
    tracks = read_tracks(args.tracks)
    m6_offset, m6_pitch = tracks["M6"][2], tracks["M6"][3]
    m6_width = tech.findLayer("M6").getWidth() / nm
    m6_tracks = track_positions(m6_offset, m6_pitch, core[1], core[3], m6_width)
    bands = math.ceil(core_height / BAND_PITCH_MAX_NM)
    band_pitch = len(m6_tracks) // bands
    # The top routes over the whole outline, so the share counts the die's tracks
    die_tracks = track_positions(m6_offset, m6_pitch, 0, die_height, m6_width)
    band_width = math.ceil(len(die_tracks) / (BAND_SHARE * bands))
    first = (len(m6_tracks) - bands * band_pitch) // 2 + (band_pitch - band_width) // 2
    band_tracks = [m6_tracks[first + k * band_pitch:first + k * band_pitch + band_width]
                   for k in range(bands)]

    # Pins
    sides = ports_by_side(block)
    orders = {
        "west": order_by_leaf_pair(sides["west"]),
        "east": order_middle_out(sides["east"]),
        "south": order_middle_out(sides["south"]),
    }
    pins = []
    for side, order in orders.items():
        layer_name = SIDES[side][0]
        layer = tech.findLayer(layer_name)
        width = layer.getWidth() / nm
        pitch = layer.getPitch() / nm
        length = max(2 * pitch, math.ceil(layer.getArea() * 1e6 / width) if layer.hasArea() else 0)
        x_offset, x_pitch, y_offset, y_pitch = tracks[layer_name]
        if side == "south":
            positions = spread(len(order), core[0], core[2], x_offset, x_pitch)
            for name, x in zip(order, positions):
                pins.append((name, layer_name, x, 0, width, length))
        else:
            positions = spread(len(order), core[1], core[3], y_offset, y_pitch)[::-1]
            x = 0 if side == "west" else die_width
            for name, y in zip(order, positions):
                pins.append((name, layer_name, x, y, length, width))

    # Outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {um(die_width)} {um(die_height)}\n"
        f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")

    lines = ["# Generated by flow/mtu_tile/floorplan.py from " + args.odb, "", "# Pins"]
    for name, layer_name, x, y, size_x, size_y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer_name}"
                     f" -location {{{um(x)} {um(y)}}} -pin_size {{{um(size_x)} {um(size_y)}}}"
                     " -force_to_die_boundary")
    lines += ["", "# M6 bands kept free for the top's routes",
              "set m6 [[ord::get_db_tech] findLayer M6]"]
    for band in band_tracks:
        low = int((band[0] - m6_width / 2) * nm)
        high = int((band[-1] + m6_width / 2) * nm)
        lines.append(f"odb::dbObstruction_create [ord::get_db_block] $m6 0 {low} {int(die_width * nm)} {high}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    free = bands * band_width
    report = [
        f"cell area        {area_nm2 / 1e6:10.1f} um2 ({swapped} flops at their scan twin's size)",
        f"core             {um(core_width)} x {um(core_height)} um, {core_width * core_height / 1e6:.1f} um2,"
        f" utilization {area_nm2 / (core_width * core_height):.3f}",
        f"die              {um(die_width)} x {um(die_height)} um",
        f"rows             {round(core_height / row_nm)}",
        f"M6 tracks        {len(m6_tracks)} in the core, pitch {m6_pitch} nm",
        f"M6 bands         {bands} of {band_width} tracks at a pitch of {band_pitch} tracks"
        f" ({band_pitch * m6_pitch / 1000:.3f} um), {free} tracks free ({100 * free / len(m6_tracks):.1f}% of the core, {100 * free / len(die_tracks):.1f}% of the outline)",
        f"pins             " + ", ".join(f"{side} {len(order)}" for side, order in orders.items()),
    ]
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
