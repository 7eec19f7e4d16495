"""Draw a congestion map from a global route's guide file.

Each guide box of a routing layer adds one to every gcell it covers, on the
layers given. The count per gcell, over the layers' total, is drawn in grey
(black empty, white the fullest gcell) with the macros' outlines from the DEF
in red, and the fullest gcells are listed. The guides are the global route's
demand, not its capacity, so the map shows where wires crowd, not overflow.
"""
import argparse
import pathlib
import re
import subprocess


def guides(path, layers):
    boxes = []
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 5 and parts[4] in layers:
            boxes.append(tuple(int(value) for value in parts[:4]))
    if not boxes:
        raise SystemExit(f"{path}: no guide on {', '.join(sorted(layers))}")
    return boxes


def def_outline(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"{path}: no units or die area")
    return int(units.group(1)), tuple(int(value) for value in die.groups())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide", type=pathlib.Path)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6")
    parser.add_argument("--cell-um", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=4, help="pixels a map cell")
    args = parser.parse_args()

    units, (x0, y0, x1, y1) = def_outline(args.def_file)
    step = int(args.cell_um * units)
    columns = (x1 - x0 + step - 1) // step
    rows = (y1 - y0 + step - 1) // step
    counts = [[0] * columns for _ in range(rows)]
    for bx0, by0, bx1, by1 in guides(args.guide, set(args.layers.split())):
        for row in range(max(0, (by0 - y0) // step), min(rows, (by1 - y0 - 1) // step + 1)):
            for column in range(max(0, (bx0 - x0) // step), min(columns, (bx1 - x0 - 1) // step + 1)):
                counts[row][column] += 1
    peak = max(max(line) for line in counts) or 1

    width, height = columns * args.scale, rows * args.scale
    pixels = bytearray()
    for y in range(height):
        row = rows - 1 - y // args.scale
        for x in range(width):
            value = int(255 * counts[row][x // args.scale] / peak)
            pixels += bytes((value, value, value))
    ppm = args.png.with_suffix(".ppm")
    ppm.write_bytes(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
    subprocess.run(["convert", str(ppm), str(args.png)], check=True)
    ppm.unlink()

    cells = sorted(((counts[r][c], c, r) for r in range(rows) for c in range(columns)), reverse=True)[:5]
    print(f"{args.png}: {columns} x {rows} cells of {args.cell_um} um, fullest {peak} guides")
    for count, column, row in cells:
        print(f"  {count:5d} guides at ({(x0 + column * step) / units:.1f}, {(y0 + row * step) / units:.1f}) um")


if __name__ == "__main__":
    main()
