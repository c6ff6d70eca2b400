"""Picture of the ECO: the placed cells of a DEF as boxes, the spare cells
that the ECO used in red, the SRAMs and tiles outlined, over an area of the
die.

Usage: eco_picture.py DEF CELLS.txt OUT.png X0 Y0 X1 Y1 [LEF ...] [--wires DEF]
CELLS.txt lists the used cells, one name in the second column of each line
(the connection stage's spares_used.txt). Cell sizes come from the LEFs'
SIZE statements. --wires draws the routed paths of a DEF's nets (the
router's new wiring) in orange.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    arguments = sys.argv[1:]
    wires_path = None
    if "--wires" in arguments:
        position = arguments.index("--wires")
        wires_path = arguments[position + 1]
        del arguments[position:position + 2]
    def_path, cells_path, out_path = arguments[0:3]
    x0, y0, x1, y1 = (float(value) for value in arguments[3:7])
    sizes = {}
    for lef in arguments[7:]:
        macro = None
        for line in open(lef):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise SystemExit("eco_picture: no SIZE in the LEFs")
    added = {line.split()[1] for line in open(cells_path) if len(line.split()) > 1}
    if not added:
        raise SystemExit("eco_picture: no used cells listed")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["cell", "added", "macro", "wire"], 1)}
    units = 1000
    text = open(def_path).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units_match:
        units = int(units_match.group(1))
    body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    found = drawn = 0
    for name, master, x, y, orient in pattern.findall(body):
        found += 1
        if master not in sizes or "FILL" in master.upper() or "fill" in master or "decap" in master:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        if left > x1 or left + width < x0 or bottom > y1 or bottom + height < y0:
            continue
        kind = "added" if name.replace("\\", "") in added or name in added else (
            "macro" if width > 50 or height > 50 else "cell")
        top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))
        drawn += 1
    if not found:
        raise SystemExit("eco_picture: no placed component in the DEF")
    paths = 0
    if wires_path:
        wires = open(wires_path).read()
        nets = wires[wires.index("\nNETS "):wires.index("END NETS")]
        for ax, ay, bx, by in re.findall(r"Metal\d \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", nets):
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            points = [db.DPoint(int(ax) / units, int(ay) / units), db.DPoint(int(bx) / units, int(by) / units)]
            top.shapes(layers["wire"]).insert(db.DPath(points, 1.5))
            paths += 1
        if not paths:
            raise SystemExit(f"eco_picture: no routed path in {wires_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.add_layout(layout, False) if hasattr(view, "add_layout") else view.show_layout(layout, False)
    view.max_hier()
    for kind, colour in (("cell", 0xc8c8c8), ("wire", 0xff9000), ("added", 0xd00000), ("macro", 0x3060c0)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if kind != "macro" else 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width_px = 1000
    height_px = int(width_px * (y1 - y0) / (x1 - x0))
    view.save_image(out_path, width_px, height_px)
    print(f"eco_picture: {drawn} cells drawn, {len(added)} listed as used, {paths} wire paths, {out_path}")


main()
