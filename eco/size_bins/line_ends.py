#!/usr/bin/env python3
"""Corner-spacing repair of the spliced DEF: routed line ends run on past kept ones."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_routing as routing  # noqa: E402


def layer_directions(lef_path):
    directions = {}
    layer = None
    for line in routing.read(lef_path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            directions[layer] = words[1]
    return directions


def via_shapes(lef_path):
    """Metal rectangles of each fixed via, by layer, in DEF units."""
    vias = {}
    for name, body in re.findall(r"^VIA (\S+) .*?\n(.*?)^END \1", routing.read(lef_path), re.M | re.S):
        shapes = {}
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]+;\s*)+)", body):
            for rect in re.findall(r"RECT ([^;]+);", rects):
                shapes.setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in rect.split()))
        vias[name] = shapes
    return vias


def net_boxes(name, chunk, layer, widths, rules, vias):
    """Boxes of a net's wires and via pads on one layer."""
    boxes = []
    for route in routing.special_routes(name, chunk, widths, rules):
        words = route.replace("(", " ").replace(")", " ").split()
        if len(words) == 5:
            x, y = int(words[2]), int(words[3])
            for x1, y1, x2, y2 in vias.get(words[4], {}).get(layer, []):
                boxes.append((x + x1, y + y1, x + x2, y + y2))
        elif words[0] == layer:
            half = int(words[1]) // 2
            x1, y1, e1, x2, y2, e2 = (int(word) for word in words[2:8])
            if y1 == y2:
                boxes.append((min(x1, x2) - (e1 if x1 <= x2 else e2), y1 - half,
                              max(x1, x2) + (e2 if x1 <= x2 else e1), y1 + half))
            else:
                boxes.append((x1 - half, min(y1, y2) - (e1 if y1 <= y2 else e2),
                              x1 + half, max(y1, y2) + (e2 if y1 <= y2 else e1)))
    return boxes


def corners(args):
    """Lengthen a routed wire's end past a kept wire's corner on the next track.

    The router does not check corner spacing against special wiring, so a
    routed line end can stop a few nm short of a kept line end on the next
    track. Running the routed end on past the kept one turns the corner pair
    into side-by-side wires at the normal spacing.
    """
    text = routing.read(args.defin)
    routed = set(routing.read(args.nets).split())
    widths = routing.layer_widths(args.lef)
    directions = layer_directions(args.lef)
    vias = via_shapes(args.lef)
    rules = routing.rule_widths(text)
    head, nets, tail = routing.section(text, "NETS")
    index = {name.replace("\\", ""): position for position, (name, _) in enumerate(nets)}
    markers = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)",
                         routing.read(args.markers))
    if len(markers) != routing.read(args.markers).count("violation type:"):
        sys.exit("line_ends: unparsed markers in " + args.markers)
    extended = 0
    for kind, sources, *box, layer in markers:
        names = [source[4:].replace("\\", "") for source in sources.split() if source.startswith("net:")]
        mine = [name for name in names if name in routed]
        if kind != "Corner Spacing" or not mine or len(names) != 2:
            continue
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in box)
        vertical = directions[layer] == "VERTICAL"
        if not vertical:
            x1, y1, x2, y2 = y1, x1, y2, x2
        found = None
        for name in mine:
            position = index[name]
            for bx1, by1, bx2, by2 in net_boxes(name, nets[position][1], layer, widths, rules, vias):
                if not vertical:
                    bx1, by1, bx2, by2 = by1, bx1, by2, bx2
                if (bx2 == x1 or bx1 == x2) and (by2 == y1 or by1 == y2):
                    found = (position, name, bx1, by1, bx2, by2)
                    break
            if found:
                break
        if not found:
            sys.exit(f"line_ends: no routed line end at the corner marker {box} on {layer}")
        position, name, bx1, by1, bx2, by2 = found
        center = (bx1 + bx2) // 2
        if by2 == y1:
            start, end = by2 - widths[layer] // 2, y2 + args.overlap
        else:
            start, end = by1 + widths[layer] // 2, y1 - args.overlap
        # a patch rectangle, as the router writes its own: the GDS lost these
        # patches when they were written as paths (run E2)
        low, high, half = min(start, end), max(start, end), widths[layer] // 2
        if vertical:
            patch = f"( {center} {low} ) RECT ( {-half} 0 {half} {high - low} )"
        else:
            patch = f"( {low} {center} ) RECT ( 0 {-half} {high - low} {half} )"
        chunk = nets[position][1].rstrip().rstrip(";").rstrip()
        nets[position] = (nets[position][0], f"{chunk}\n      NEW {layer} {patch} ;")
        extended += 1
        print(f"line_ends: {name} on {layer} runs on to {end / 1000:.3f} past the corner at {box[0]} {box[1]}")
    with open(args.out, "w") as handle:
        handle.write(routing.join_section(head, "NETS", nets, tail))
    print(f"line_ends: {extended} line ends lengthened")



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--overlap", type=int, default=9)
    parser.add_argument("--out", required=True)
    corners(parser.parse_args())


if __name__ == "__main__":
    main()
