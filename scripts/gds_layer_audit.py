#!/usr/bin/env python3
"""GDS layer audit: no shape on M8, M9 or the vias that reach them."""

import argparse
import os
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_MAP = FLOW_HOME / "platforms" / "asap7" / "KLayout" / "asap7.lyt"
FORBIDDEN = re.compile(r"(M8|M9|V7|V8|V9)(\.|$)")


def read_layer_map(path):
    """Layer names by (layer, datatype), from the kit's technology file."""
    text = path.read_text()
    names = {}
    for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"no layer map in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default=str(REPO / "build" / "flow" / "final" / "bseg.gds"))
    args = parser.parse_args()

    try:
        import klayout.db as db
        names = read_layer_map(LAYER_MAP)
        if not Path(args.gds).exists():
            raise FileNotFoundError(f"missing GDS {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL GDS layer audit: {error}")
        return 1

    # Every datatype of a layer number that the map gives to M8, M9 or their vias is barred.
    forbidden_numbers = {layer for (layer, _), name in names.items() if FORBIDDEN.match(name)}

    used_cells = set()
    for top in layout.top_cells():
        used_cells.add(top.cell_index())
        used_cells.update(top.called_cells())
    if not used_cells:
        print(f"FAIL GDS layer audit: {args.gds} has no cells")
        return 1

    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = sum(layout.cell(cell).shapes(layer_index).size() for cell in used_cells)
        if shapes:
            counts[(info.layer, info.datatype)] = shapes

    print(f"{'layer':<12} {'number':>8} {'shapes':>10}")
    bad = []
    for (layer, datatype), shapes in sorted(counts.items()):
        name = names.get((layer, datatype), "unmapped")
        flag = ""
        if layer in forbidden_numbers:
            bad.append(f"{name} {layer}/{datatype}")
            flag = "  barred"
        print(f"{name:<12} {f'{layer}/{datatype}':>8} {shapes:>10}{flag}")

    if bad:
        print(f"FAIL GDS layer audit: shapes on {', '.join(bad)} in {Path(args.gds).name}")
        return 1
    print(f"PASS GDS layer audit: {len(counts)} layers, none on M8, M9 or V7 to V9 in {Path(args.gds).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
