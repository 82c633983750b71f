#!/usr/bin/env python3
"""Layout picture"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Picture layers, drawn from the bottom up
ROWS = 1
DENSITY = 10
MACROS = 2
OUTLINE = 3
DENSITY_COLORS = [0xfff3c4, 0xffd98a, 0xffb04f, 0xf47c2c, 0xd94416, 0x9e1a0c]
SKIPPED = re.compile(r"(fill|decap|tapvpwrvgnd|filler)", re.I)


def progress(message):
    print(f"layout_picture: {message}", flush=True)


def lef_sizes(paths):
    """Size in um of every LEF macro and site."""
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            if match := re.match(r"\s*(MACRO|SITE)\s+(\S+)", line):
                name = match.group(2)
            elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes[name] = (float(match.group(1)), float(match.group(2)))
            elif name and re.match(r"\s*CLASS\s+BLOCK", line):
                blocks.add(name)
    return sizes, blocks


def read_def(path, lefs):
    """Die, rows, macros and cells of a DEF, as boxes in um."""
    sizes, blocks = lef_sizes(lefs)
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA(.*?);", text)
    if units is None or die is None:
        sys.exit(f"layout_picture: {path} has no units or die area")
    units = float(units.group(1))
    points = [(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    rows = []
    for site, x, y, count, step in re.findall(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count) * float(step) / units, y + sizes[site][1]))
    macros, cells = [], []
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit(f"layout_picture: {path} has no COMPONENTS section")
    section = section.group(0)
    for master, x, y, orient in re.findall(
            r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section, re.M):
        if SKIPPED.search(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        (macros if master in blocks else cells).append((x, y, x + width, y + height))
    return points, rows, macros, cells


def read_gds(path):
    """Outline, macros and cells of a GDS top cell, as boxes in um."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boundary = layout.find_layer(235, 4)
    outline = top.dbbox()
    if boundary is not None and not top.bbox_per_layer(boundary).empty():
        outline = top.dbbox_per_layer(boundary)
    points = [(outline.left, outline.bottom), (outline.right, outline.bottom),
              (outline.right, outline.top), (outline.left, outline.top)]
    macros, cells = [], []
    for inst in top.each_inst():
        name = inst.cell.name
        if SKIPPED.search(name):
            continue
        box = inst.dbbox()
        entry = (box.left, box.bottom, box.right, box.top)
        (macros if name.startswith("sky130_sram") else cells).append(entry)
    return points, [], macros, cells


def odb_to_def(path, target):
    """Write a DEF of an OpenROAD database."""
    script = Path(target).with_suffix(".tcl")
    script.write_text(f"read_db {{{path}}}\nwrite_def {{{target}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode or not Path(target).exists():
        sys.exit(f"layout_picture: openroad could not write a DEF of {path}\n{result.stdout}{result.stderr}")


def density_grid(points, cells, bins):
    """Cell area over bin area, on a grid of square bins over the outline."""
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    left, bottom = min(xs), min(ys)
    size = (max(xs) - left) / bins
    grid = {}
    for x1, y1, x2, y2 in cells:
        key = (int(((x1 + x2) / 2 - left) // size), int(((y1 + y2) / 2 - bottom) // size))
        grid[key] = grid.get(key, 0.0) + (x2 - x1) * (y2 - y1)
    return left, bottom, size, {key: area / (size * size) for key, area in grid.items()}


def draw(points, rows, macros, cells, output, width, bins):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")

    # Draw the rows, which show the placeable L
    row_layer = layout.layer(ROWS, 0)
    region = db.Region([db.DBox(*row).to_itype(layout.dbu) for row in rows])
    top.shapes(row_layer).insert(region.merged())

    # Shade each bin by its cell density
    left, bottom, size, grid = density_grid(points, cells, bins)
    levels = len(DENSITY_COLORS)
    for (i, j), density in grid.items():
        if density < 0.02:
            continue
        level = min(levels - 1, int(density * levels))
        box = db.DBox(left + i * size, bottom + j * size, left + (i + 1) * size, bottom + (j + 1) * size)
        top.shapes(layout.layer(DENSITY + level, 0)).insert(box)

    # Draw the macros and the outline
    for macro in macros:
        top.shapes(layout.layer(MACROS, 0)).insert(db.DBox(*macro))
    top.shapes(layout.layer(OUTLINE, 0)).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    with tempfile.TemporaryDirectory() as scratch:
        picture = os.path.join(scratch, "picture.oas")
        layout.write(picture)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.load_layout(picture, True)
        view.clear_layers()
        styles = [(ROWS, 0xe4e4e4, 0xe4e4e4, 0)]
        styles += [(DENSITY + n, color, color, 0) for n, color in enumerate(DENSITY_COLORS)]
        styles += [(MACROS, 0x4a78b5, 0x1f3f6e, 5), (OUTLINE, 0x000000, 0x000000, 1)]
        for number, fill, frame, pattern in styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = 2 if number in (MACROS, OUTLINE) else 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_fit()
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        height = int(round(width * (max(ys) - min(ys)) / (max(xs) - min(xs))))
        view.save_image(str(output), width, height)


def main():
    parser = argparse.ArgumentParser(description="Render a small PNG of a placed or routed layout.")
    parser.add_argument("layout", help="an OpenROAD database (.odb), a DEF or a GDS")
    parser.add_argument("picture", help="the PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--bins", type=int, default=120, help="density bins across the width")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF (default: the kit's and the SRAMs')")
    args = parser.parse_args()

    source = Path(args.layout)
    if not source.exists():
        sys.exit(f"layout_picture: {source} does not exist")
    lefs = args.lef or [
        f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
        f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
        *sorted(str(p) for p in Path(os.environ.get("VIEWS_DIR", "build/flow/views")).glob("*.lef")),
    ]

    # Read the layout
    with tempfile.TemporaryDirectory() as scratch:
        if source.suffix == ".odb":
            progress(f"writing a DEF of {source}")
            def_path = Path(scratch) / "layout.def"
            odb_to_def(source.resolve(), def_path)
            source_boxes = read_def(def_path, lefs)
        elif source.suffix == ".def":
            source_boxes = read_def(source, lefs)
        elif source.suffix in (".gds", ".gds2", ".oas"):
            source_boxes = read_gds(source)
        else:
            sys.exit(f"layout_picture: {source} is no .odb, .def or .gds")
    points, rows, macros, cells = source_boxes
    if not cells and not macros:
        sys.exit(f"layout_picture: {source} has no placed cells or macros")
    progress(f"{len(cells)} cells, {len(macros)} macros, {len(rows)} rows")

    # Render the picture
    Path(args.picture).parent.mkdir(parents=True, exist_ok=True)
    draw(points, rows, macros, cells, args.picture, args.width, args.bins)
    kilobytes = Path(args.picture).stat().st_size / 1024
    progress(f"wrote {args.picture}, {kilobytes:.0f} kB")


if __name__ == "__main__":
    main()
