# =============================================================================
# layout_image.py  Placement picture of a block by unit
# =============================================================================
# Run as: openroad -python -exit layout_image.py DATABASE IMAGE [GROUPS]
# GROUPS is a list of NAME=PATTERN items, first match wins, over flop names.

import json
import os
import re
import subprocess
import sys

DEFAULT_GROUPS = [
    ("bank", r"^g_bank\\?\[\d\\?\]"),
    ("requantizer", r"^g_requantizer"),
    ("command", r"^(command_|next_deltas|clear_)"),
    ("config", r"^u_config\."),
    ("readout", r"^(u_buffer|u_assembler)\."),
]

COLOURS = {
    "die": 0x404040,
    "memory": 0x3070ff,
    "pin": 0xffffff,
    "supply": 0x806000,
    "logic": 0x707070,
    "bank": 0x00c0c0,
    "requantizer": 0xff3030,
    "command": 0xffff00,
    "config": 0x30ff30,
    "readout": 0xff9000,
    "encoder": 0xff3030,
    "queue": 0x30ff30,
    "gather": 0x00c0c0,
    "regfile": 0xffff00,
    "links": 0xff9000,
    "other": 0xd0d0d0,
}


# -----------------------------------------------------------------------------
# Shapes from the database
# -----------------------------------------------------------------------------

def dump(database_path, groups):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    patterns = [(name, re.compile(pattern)) for name, pattern in groups]
    shapes = {name: [] for name in COLOURS}

    def box(item):
        return [item.xMin(), item.yMin(), item.xMax(), item.yMax()]

    shapes["die"].append(box(block.getDieArea()))
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            shapes["memory"].append(box(inst.getBBox()))
            continue
        if master.isSequential() or master.getName().startswith(("SDF", "DFF")):
            layer = "other"
            for name, pattern in patterns:
                if pattern.search(inst.getName()):
                    layer = name
                    break
        else:
            layer = "logic"
        shapes[layer].append(box(inst.getBBox()))

    for bterm in block.getBTerms():
        layer = "supply" if bterm.getSigType() in ("POWER", "GROUND") else "pin"
        for pin in bterm.getBPins():
            for item in pin.getBoxes():
                shapes[layer].append(box(item))
    return shapes


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def render(shapes_path, image_path):
    import klayout.db as db
    import klayout.lay as lay

    with open(shapes_path) as handle:
        shapes = json.load(handle)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    order = ["die", "supply", "logic", "other", "bank", "requantizer", "command", "config",
             "readout", "memory", "pin"]
    for number, name in enumerate(order):
        layer = layout.layer(number + 1, 0)
        for x0, y0, x1, y1 in shapes.get(name, []):
            if name == "pin":
                size = 400
                x0, y0, x1, y1 = x0 - size, y0 - size, x1 + size, y1
            top.shapes(layer).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    view.clear_layers()
    for number, name in enumerate(order):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 1 if name == "die" else 0
        if name == "die":
            properties.fill_color = 0x000000
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = 600
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(image_path, width, height)


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--render":
        render(sys.argv[2], sys.argv[3])
        return 0

    database_path, image_path = sys.argv[1], sys.argv[2]
    groups = DEFAULT_GROUPS
    if len(sys.argv) > 3:
        groups = [item.split("=", 1) for item in sys.argv[3:]]
    shapes_path = os.path.splitext(image_path)[0] + ".json"
    with open(shapes_path, "w") as handle:
        json.dump(dump(database_path, groups), handle)

    # odb and klayout live in different interpreters here.
    python = os.environ.get("PYTHON_EXE", "python3")
    return subprocess.call([python, os.path.abspath(__file__), "--render", shapes_path, image_path])


if __name__ == "__main__":
    sys.exit(main())
