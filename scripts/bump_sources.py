"""Supply bumps of mtu_top as feed points on its M9 straps.

Run with OpenROAD's Python (openroad -python -exit bump_sources.py ...) on a
database that has the power grid. The bumps form one array across the die,
VDD and VSS alternating in a checkerboard. Each bump feeds the M9 straps of
its own net that lie under its footprint, at points spaced along each strap.
"""

import argparse
import math
import sys
from pathlib import Path

import odb

NETS = ("VDD", "VSS")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database with the power grid")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--diameter", type=float, default=25.0, help="bump footprint, um")
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing along a strap, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True, help="output folder")
    return parser.parse_args()


def fail(message):
    sys.exit(f"bump_sources: {message}")


def straps(block, net_name, layer, dbu):
    """Upright straps of a net on the layer, as (x centre, y low, y high) in um."""
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            if box.getDY() <= box.getDX():
                fail(f"{net_name} has a {layer} shape that is not upright at {box.xMin() / dbu:.3f} um")
            found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not found:
        fail(f"{net_name} has no {layer} straps")
    return found


def main():
    args = parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu

    # Bump array, centred on the die
    columns = int(width // args.pitch)
    rows = int(height // args.pitch)
    if columns < 1 or rows < 1:
        fail(f"a {args.pitch} um array does not fit a {width:.1f} x {height:.1f} um die")
    x0 = die.xMin() / dbu + (width - (columns - 1) * args.pitch) / 2
    y0 = die.yMin() / dbu + (height - (rows - 1) * args.pitch) / 2
    radius = args.diameter / 2

    net_straps = {net: straps(block, net, args.layer, dbu) for net in NETS}
    sources = {net: [] for net in NETS}
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            cx = x0 + column * args.pitch
            cy = y0 + row * args.pitch
            points = []
            for x, low, high in net_straps[net]:
                if abs(x - cx) >= radius:
                    continue
                half = math.sqrt(radius * radius - (x - cx) ** 2)
                start = max(low, cy - half)
                end = min(high, cy + half)
                count = int((end - start) // args.step) + 1 if end >= start else 0
                for k in range(count):
                    points.append((x, start + (end - start - (count - 1) * args.step) / 2 + k * args.step))
            if not points:
                fail(f"the {net} bump at ({cx:.1f}, {cy:.1f}) covers no {net} strap")
            sources[net] += points
            bumps.append((net, column, row, cx, cy, len(points)))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"# Supply bumps of {block.getName()}: {columns} x {rows} on a {args.pitch:g} um pitch,"
             f" {args.diameter:g} um footprints on the {args.layer} straps", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in sources[net]]
        lines.append("]")
    (out / "power_sources.toml").write_text("\n".join(lines) + "\n")

    text = [
        f"Bump array      {columns} columns x {rows} rows, pitch {args.pitch:g} um, VDD and VSS in a checkerboard",
        f"Origin          first bump at ({x0:.1f}, {y0:.1f}) um on a {width:.1f} x {height:.1f} um die",
        f"Footprint       {args.diameter:g} um across, feed points every {args.step:g} um on the {args.layer} straps",
    ] + [
        f"{net:<15} {sum(1 for b in bumps if b[0] == net)} bumps, {len(sources[net])} feed points"
        for net in NETS
    ] + ["", f"{'net':<5} {'column':>6} {'row':>4} {'x um':>8} {'y um':>8} {'points':>6}"] + [
        f"{net:<5} {column:>6} {row:>4} {cx:>8.1f} {cy:>8.1f} {count:>6}"
        for net, column, row, cx, cy, count in bumps
    ]
    (out / "bumps.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text[:5]))


if __name__ == "__main__":
    main()
