"""Layout picture of a placed or routed database, cells coloured by unit.

Run as `openroad -python -exit scripts/layout_picture.py ODB PNG [WIDTH]`.
OpenROAD writes the boxes, then the PDK-free drawing is made with KLayout's
Python module in $PYTHON_EXE, because OpenROAD's Python has no KLayout.
"""

import os
import re
import subprocess
import sys
import tempfile

PALETTE = [0x3060FF, 0x20C0C0, 0x30C030, 0xFF4040, 0xFFA000, 0xC060FF,
           0xFF70B0, 0x80E000, 0x00A0FF, 0xE0E040, 0xA07050, 0x60FFA0]


def unit_of(name, master, level):
    name = name.replace("\\", "")
    if master.startswith("TAPCELL"):
        return "tap"
    if level == "mtu_tile":
        match = re.match(r"node\[(\d+)\]", name)
        if match:
            node = int(match.group(1))
            return "root" if node == 1 else ("middle" if node < 4 else "leaf node")
        if name.startswith("pair"):
            return "leaf port"
        if name.startswith("tile_out"):
            return "output"
        return "other"
    if re.match(r"(clkbuf|clock_delay|macro_clock|clkload)", name):
        return "clock"
    if name.startswith("hold"):
        return "hold buffer"
    match = re.match(r"channel\[\d+\]\.unit\.(sram\[\d+\]\.feed|\w+)", name)
    if match:
        unit = match.group(1)
        return "leaf feed" if unit.startswith("sram") else unit if unit in ("fill", "drain", "tracker") else "other"
    if re.match(r"(group_clock|fabric_clock_mux|core_reset_sync|fabric_reset_sync|group_reset)", name):
        return "clock"
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return "other"
    unit = re.sub(r"\[\d+\]", "", parts[0])
    return unit if unit in ("ahb_regs", "job_ctrl") else "other"


def dump(odb_path, out_path):
    import openroad
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    level = block.getName()
    lines = []
    die = block.getDieArea()
    lines.append(f"die frame {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        lines.append(f"band blockage {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "macro"
        else:
            kind = "cell"
        unit = unit_of(inst.getName(), master.getName(), level).replace(" ", "_")
        lines.append(f"{kind} {unit} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def draw(dump_path, png_path, width):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    order = []
    die_box = None
    for line in open(dump_path):
        kind, unit, x1, y1, x2, y2 = line.split()
        box = kdb.Box(int(x1), int(y1), int(x2), int(y2))
        key = f"{kind}:{unit}"
        if key not in layers:
            layers[key] = layout.layer(len(layers), 0)
            order.append(key)
        if kind == "die":
            die_box = box
            frame = kdb.Region(box) - kdb.Region(box.enlarged(-400, -400))
            top.shapes(layers[key]).insert(frame)
        else:
            top.shapes(layers[key]).insert(box)

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    units = sorted({key for key in order if key.startswith("cell:") and key != "cell:tap"})
    for key in order:
        props = klay.LayerProperties()
        props.source = f"{order.index(key)}/0@1"
        if key.startswith("cell:") and key != "cell:tap":
            color = PALETTE[units.index(key) % len(PALETTE)]
        elif key == "cell:tap":
            color = 0x404040
        elif key.startswith("macro"):
            color = 0xB0B0B0
        elif key.startswith("band"):
            color = 0xFFFF00
        else:
            color = 0xFFFFFF
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 5 if key.startswith("band") else 0
        props.transparent = key.startswith("band")
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(width * die_box.height() / die_box.width()) if die_box else width
    view.save_image(png_path, width, max(height, 64))
    for key in units:
        print(f"{png_path}: colour {PALETTE[units.index(key) % len(PALETTE)]:06x} {key[5:]}")


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--draw":
        draw(sys.argv[2], sys.argv[3], int(sys.argv[4]))
        return
    odb_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    with tempfile.TemporaryDirectory() as folder:
        dump_path = os.path.join(folder, "boxes.txt")
        dump(odb_path, dump_path)
        python = os.environ.get("PYTHON_EXE", "python3")
        subprocess.run([python, os.path.abspath(__file__), "--draw", dump_path, png_path, str(width)], check=True)


main()
