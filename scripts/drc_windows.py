"""Windows of the die that sign-off's DRC draws checked, and their union.

Each draw leaves one clipped GDS per window in its drc folder. A window is
placed by the centre of its via shapes, on a grid of the die with the draw's
window count (26 x 20 for 520 on this outline). Fails when a folder holds no
windows or a window does not fall on the grid.
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db


# via layers V2 to V6 of the kit's GDS map, which the clips cut at the window
# edge; wires and cells that cross a window are kept whole
CLIPPED_LAYERS = [(25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    extent = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in CLIPPED_LAYERS:
            extent += top.dbbox_per_layer(index)
    if extent.empty():
        raise SystemExit(f"drc_windows: {path} has no via shapes to place it by")
    return die, extent.center().x, extent.center().y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=520, help="windows of the die")
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    checked = {}
    grid = None
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: no window GDS in {folder}")
        for path in paths:
            die, x, y = window_centre(path)
            if grid is None:
                columns = round(math.sqrt(args.windows * die.width() / die.height()))
                rows = args.windows // columns
                if columns * rows != args.windows:
                    sys.exit(f"drc_windows: {args.windows} windows do not make a grid of the die")
                pitch_x, pitch_y = die.width() / columns, die.height() / rows
                grid = (columns, rows, pitch_x, pitch_y)
            column, row = int(x // pitch_x), int(y // pitch_y)
            off_x = abs(x - (column + 0.5) * pitch_x)
            off_y = abs(y - (row + 0.5) * pitch_y)
            if off_x > 0.25 * pitch_x or off_y > 0.25 * pitch_y:
                sys.exit(f"drc_windows: {path} is centred at ({x:.3f}, {y:.3f}), off the grid")
            checked.setdefault((column, row), []).append(folder)

    columns, rows, pitch_x, pitch_y = grid
    missing = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in checked]
    share = 100.0 * len(checked) / args.windows
    with open(args.out, "w") as report:
        report.write(f"grid {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um, {len(args.folders)} draws\n")
        report.write(f"checked {len(checked)} of {args.windows} windows ({share:.1f}%)\n")
        report.write(f"not checked {len(missing)}:\n")
        for column, row in missing:
            report.write(f"  column {column:2d} row {row:2d}  x {column * pitch_x:8.3f} to {(column + 1) * pitch_x:8.3f}"
                         f"  y {row * pitch_y:8.3f} to {(row + 1) * pitch_y:8.3f}\n")
    print(f"drc windows: {len(checked)} of {args.windows} checked ({share:.1f}%) by {len(args.folders)} draws")


if __name__ == "__main__":
    main()
