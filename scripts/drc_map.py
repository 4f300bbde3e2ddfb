"""Map of the detailed router's violations over a routed block's floorplan."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

# Distances in um
PIN_REACH = 3.0
EDGE_REACH = 3.0
POWER_VIA_REACH = 0.05
DOT = 0.7

# The power grid's vias between the routing layers, M2 to M7. V1 covers every
# rail, so a tag for it would say nothing.
POWER_VIA_LAYERS = ("V2", "V3", "V4", "V5", "V6", "V7")

TYPE_NAMES = {
    "Lef58SpacingEndOfLine": "EOL",
    "Lef58CutSpacingTable": "CutSpcTbl",
    "Lef58EolKeepOut": "eolKeepOut",
}
TYPE_COLOURS = {
    "eolKeepOut": 0xFF4040,
    "Metal Spacing": 0x30A0FF,
    "Recheck": 0xFFA000,
    "Short": 0xFF40FF,
    "EOL": 0x40E040,
    "CutSpcTbl": 0x00E0E0,
}
OTHER_COLOUR = 0xFFFFFF

VIOLATION = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"\tsrcs:(.*)")
BOX = re.compile(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def fail(message):
    sys.exit(f"drc_map: {message}")


# Report
def parse_report(path):
    """Violations as dicts of type, layer, box (um) and sources, in report order."""
    if not os.path.isfile(path):
        fail(f"no report at {path}")
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = VIOLATION.fullmatch(line)
            if match:
                if current is not None and "box" not in current:
                    fail(f"{path}:{number}: violation before this line has no bbox")
                current = {"type": TYPE_NAMES.get(match.group(1), match.group(1)), "sources": []}
                violations.append(current)
                continue
            match = SOURCES.fullmatch(line)
            if match and current is not None and "box" not in current:
                current["sources"] = match.group(1).split()
                continue
            match = BOX.fullmatch(line)
            if match and current is not None and "box" not in current:
                current["box"] = [float(value) for value in match.groups()[:4]]
                current["layer"] = match.group(5)
                continue
            fail(f"{path}:{number}: unparsed line: {line!r}")
    if current is not None and "box" not in current:
        fail(f"{path}: last violation has no bbox")
    return violations


# Floorplan
def dump_floorplan(odb_path):
    """Die, core, macros, macro pins, blockages and power vias of the block, in um."""
    from openroad import Design, Tech

    if not os.path.isfile(odb_path):
        fail(f"no database at {odb_path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    if block is None:
        fail(f"{odb_path} has no block")
    scale = 1.0 / block.getDbUnitsPerMicron()

    def box_of(rect):
        return [rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale]

    plan = {"die": box_of(block.getDieArea()), "core": box_of(block.getCoreArea()),
            "macros": [], "pins": [], "blockages": [], "power_vias": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        plan["macros"].append({"name": inst.getName(), "master": master.getName(),
                               "box": box_of(inst.getBBox())})
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            plan["pins"].append([len(plan["macros"]) - 1] + box_of(iterm.getBBox()))
    for blockage in block.getBlockages():
        plan["blockages"].append(box_of(blockage.getBBox()))
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    continue
                via = sbox.getBlockVia()
                if via is not None:
                    layer = via.getViaParams().getCutLayer().getName()
                else:
                    cuts = [box for box in sbox.getTechVia().getBoxes()
                            if box.getTechLayer().getType() == "CUT"]
                    layer = cuts[0].getTechLayer().getName()
                if layer in POWER_VIA_LAYERS:
                    plan["power_vias"].append([sbox.xMin() * scale, sbox.yMin() * scale,
                                               sbox.xMax() * scale, sbox.yMax() * scale])
    if not plan["macros"]:
        fail(f"{odb_path} has no macros to map against")
    return plan


# Regions and neighbourhoods
def columns_of(plan):
    """Macro columns west to east, as (x1, x2, master, boxes)."""
    groups = defaultdict(list)
    for macro in plan["macros"]:
        box = macro["box"]
        groups[(round(box[0], 3), round(box[2], 3), macro["master"])].append(box)
    return sorted((x1, x2, master, boxes) for (x1, x2, master), boxes in groups.items())


def region_of(x, y, plan, columns):
    """Floorplan region of a point: strips between the macro columns, or a column."""
    bottom = min(box[1] for macro in plan["macros"] for box in [macro["box"]])
    top = max(box[3] for macro in plan["macros"] for box in [macro["box"]])
    if y > top:
        return "north strip"
    if y < bottom:
        return "south strip"
    if x < columns[0][0]:
        return "west strip"
    if x >= columns[-1][1]:
        return "east strip"
    count = Counter(master for _, _, master, _ in columns)
    seen = Counter()
    for index, (x1, x2, master, boxes) in enumerate(columns):
        seen[master] += 1
        label = master if count[master] == 1 else f"{master} column {seen[master]}"
        if x1 <= x < x2:
            inside = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)
            return f"{label}, over macros" if inside else f"{label}, between macros"
        if index + 1 < len(columns) and x2 <= x < columns[index + 1][0]:
            return f"strip east of {label}"
    return "other"


class BoxIndex:
    """Boxes bucketed on a square grid, for distance queries."""

    def __init__(self, boxes, step):
        self.step = step
        self.buckets = defaultdict(list)
        for number, box in enumerate(boxes):
            for i in range(int(box[0] // step), int(box[2] // step) + 1):
                for j in range(int(box[1] // step), int(box[3] // step) + 1):
                    self.buckets[(i, j)].append(number)
        self.boxes = boxes

    def near(self, box, reach):
        found = set()
        for i in range(int((box[0] - reach) // self.step), int((box[2] + reach) // self.step) + 1):
            for j in range(int((box[1] - reach) // self.step), int((box[3] + reach) // self.step) + 1):
                for number in self.buckets.get((i, j), ()):
                    other = self.boxes[number]
                    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
                    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
                    if dx * dx + dy * dy <= reach * reach:
                        found.add(number)
        return found


def classify(violations, plan):
    columns = columns_of(plan)
    pin_index = BoxIndex([pin[1:] for pin in plan["pins"]], 4.0)
    via_index = BoxIndex(plan["power_vias"], 2.0)
    die = plan["die"]
    for violation in violations:
        box = violation["box"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        violation["region"] = region_of(x, y, plan, columns)
        tags = set()
        for number in pin_index.near(box, PIN_REACH):
            tags.add(f"within {PIN_REACH:g} um of a {plan['macros'][plan['pins'][number][0]]['master']} pin")
        if via_index.near(box, POWER_VIA_REACH):
            tags.add("on a power via (V2 to V7)")
        if min(x - die[0], y - die[1], die[2] - x, die[3] - y) <= EDGE_REACH:
            tags.add(f"within {EDGE_REACH:g} um of the die edge")
        if any(source in ("net:VDD", "net:VSS") for source in violation["sources"]):
            tags.add("with VDD or VSS among the sources")
        violation["tags"] = sorted(tags) or ["none of these"]


# Tables
def table(title, rows, columns, counts):
    width = max([len(title)] + [len(row) for row in rows]) + 2
    lines = [title.ljust(width) + "".join(f"{column:>12}" for column in columns) + f"{'total':>12}"]
    for row in rows:
        values = [counts[(row, column)] for column in columns]
        lines.append(row.ljust(width) + "".join(f"{value:>12}" for value in values) + f"{sum(values):>12}")
    totals = [sum(counts[(row, column)] for row in rows) for column in columns]
    lines.append("total".ljust(width) + "".join(f"{value:>12}" for value in totals) + f"{sum(totals):>12}")
    return "\n".join(lines)


def report(violations, report_path, odb_path):
    types = sorted(Counter(v["type"] for v in violations), key=lambda t: -sum(v["type"] == t for v in violations))
    layers = sorted({v["layer"] for v in violations}, key=lambda name: (name[1:], name[0]))
    by_layer = Counter((v["type"], v["layer"]) for v in violations)
    by_region = Counter((v["region"], v["type"]) for v in violations)
    by_tag = Counter((tag, v["type"]) for v in violations for tag in v["tags"])
    regions = sorted({v["region"] for v in violations}, key=lambda r: -sum(v["region"] == r for v in violations))
    tags = sorted({tag for v in violations for tag in v["tags"]})
    return "\n\n".join([
        f"drc_map: {len(violations)} violations in {report_path}, floorplan of {odb_path}",
        table("type / layer", types, layers, by_layer),
        table("region / type", regions, types, by_region),
        "A violation can carry more than one of the following tags.",
        table("neighbourhood / type", tags, types, by_tag),
    ]) + "\n"


# Picture
def draw(dump_path, png_path, width, window):
    import klayout.db as kdb
    import klayout.lay as klay

    plan = json.load(open(dump_path))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_map")

    def box_of(values, grow=0.0):
        return kdb.DBox(values[0] - grow, values[1] - grow, values[2] + grow, values[3] + grow)

    frame_layer = layout.layer(0, 0)
    die = box_of(plan["die"])
    top.shapes(frame_layer).insert(kdb.Region(die.enlarged(2.0, 2.0).to_itype(layout.dbu))
                                   - kdb.Region(die.to_itype(layout.dbu)))
    macro_layer = layout.layer(1, 0)
    for macro in plan["macros"]:
        top.shapes(macro_layer).insert(box_of(macro["box"]))
    pin_layer = layout.layer(2, 0)
    for pin in plan["pins"]:
        top.shapes(pin_layer).insert(box_of(pin[1:], 0.1))
    type_layers = {}
    for violation in plan["violations"]:
        if violation["type"] not in type_layers:
            type_layers[violation["type"]] = layout.layer(10 + len(type_layers), 0)
        top.shapes(type_layers[violation["type"]]).insert(box_of(violation["box"], DOT / 2))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    styles = [(0, 0x808080, False), (1, 0x505050, False), (2, 0xE0E000, False)]
    styles += [(10 + index, TYPE_COLOURS.get(name, OTHER_COLOUR), False)
               for index, name in enumerate(type_layers)]
    for number, colour, hollow in styles:
        props = klay.LayerProperties()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    area = kdb.DBox(*window) if window else die.enlarged(2.0, 2.0)
    view.zoom_box(area)
    height = max(64, int(width * area.height() / area.width()))
    view.save_image(png_path, width, height)
    for name in type_layers:
        print(f"{png_path}: colour {TYPE_COLOURS.get(name, OTHER_COLOUR):06x} {name}")


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--draw":
        window = [float(value) for value in sys.argv[5:9]] if len(sys.argv) > 5 else None
        draw(sys.argv[2], sys.argv[3], int(sys.argv[4]), window)
        return
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Run as openroad -python -exit scripts/drc_map.py ODB REPORT OUT. It writes "
               "drc_map.txt, drc_map.json and drc_map.png into OUT.")
    parser.add_argument("odb", help="the routed database")
    parser.add_argument("report", help="the router's violation report (5_route_drc.rpt)")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="picture of this box only, um")
    parser.add_argument("--width", type=int, default=1400, help="picture width, pixels")
    args = parser.parse_args()

    violations = parse_report(args.report)
    plan = dump_floorplan(args.odb)
    classify(violations, plan)
    os.makedirs(args.out, exist_ok=True)
    text = report(violations, args.report, args.odb)
    with open(os.path.join(args.out, "drc_map.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "drc_map.json"), "w") as handle:
        json.dump(violations, handle)
    print(text, end="")

    # KLayout draws the picture from $PYTHON_EXE, because OpenROAD's Python
    # has no KLayout module.
    plan["violations"] = violations
    with tempfile.TemporaryDirectory() as folder:
        dump_path = os.path.join(folder, "plan.json")
        with open(dump_path, "w") as handle:
            json.dump(plan, handle)
        python = os.environ.get("PYTHON_EXE", "python3")
        command = [python, os.path.abspath(__file__), "--draw", dump_path,
                   os.path.join(args.out, "drc_map.png"), str(args.width)]
        command += [str(value) for value in args.window or []]
        subprocess.run(command, check=True)


main()
