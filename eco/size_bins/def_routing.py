#!/usr/bin/env python3
"""DEF routing for the ECO: free fill sites, nets held as special nets, and the splice of routed nets."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s+- (\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read(path):
    with open(path) as handle:
        return handle.read()


def section(text, name):
    """The text before a section, its entries, and the text after it."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"def_routing: no {name} section")
    body = text[start.end():end.start()]
    entries = []
    for chunk in re.split(r"\n(?=\s+- )", body.rstrip("\n")):
        if chunk.strip():
            match = NET_START.match(chunk)
            if not match:
                sys.exit(f"def_routing: unparsed {name} entry: {chunk[:80]}")
            entries.append((match.group(1), chunk))
    if len(entries) != int(start.group(1)):
        sys.exit(f"def_routing: {name} declares {start.group(1)} entries, {len(entries)} read")
    return text[:start.start()], entries, text[end.end():]


def join_section(head, name, entries, tail):
    body = "\n".join(chunk for _, chunk in entries)
    return f"{head}{name} {len(entries)} ;\n{body}\nEND {name}\n{tail}"


def layer_widths(lef_path):
    """Default wire width of each routing layer, in DEF units (1000 per um)."""
    widths = {}
    layer = None
    routing = False
    for line in read(lef_path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif routing and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def rule_widths(text):
    """Wire widths of each non-default rule, by layer."""
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for block in match.group(1).split(";\n"):
            name = re.search(r"- (\S+)", block)
            if name:
                rules[name.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


def coordinate(value, previous):
    return previous if value == "*" else int(value)


def special_routes(name, chunk, widths, rules):
    """The routing statements of a regular net as special wiring."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", chunk)
    rule_width = rules.get(rule.group(1), {}) if rule else {}
    statements = re.split(r"\+ ROUTED |\bNEW ", chunk)[1:]
    routes = []
    for statement in statements:
        statement = statement.replace(";", " ").strip()
        words = statement.split()
        layer = words[0]
        tapered = "TAPER" in words[:2]
        width = widths[layer] if tapered else rule_width.get(layer, widths[layer])
        rest = statement[len(layer):].replace("TAPER", "", 1).strip()
        points = POINT.findall(rest)
        if "RECT" in rest:
            x, y = int(points[0][0]), int(points[0][1])
            x1, y1, x2, y2 = (int(value) for value in
                              re.search(r"RECT \(\s*(\S+) (\S+) (\S+) (\S+)\s*\)", rest).groups())
            x1, x2, y1, y2 = x + x1, x + x2, y + y1, y + y2
            # a patch as a path along its long side, rounded outwards
            if x2 - x1 >= y2 - y1:
                span = y2 - y1 + (y2 - y1) % 2
                middle = (y1 + y2) // 2
                routes.append(f"{layer} {span} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
            else:
                span = x2 - x1 + (x2 - x1) % 2
                middle = (x1 + x2) // 2
                routes.append(f"{layer} {span} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
        elif len(points) == 1:
            via = rest.split(")")[-1].split()
            if len(via) != 1:
                sys.exit(f"def_routing: unparsed routing of {name}: {statement}")
            x, y, _ = points[0]
            routes.append(f"{layer} 0 ( {x} {y} ) {via[0]}")
        elif len(points) == 2 and rest.split(")")[-1].strip() == "":
            (x1, y1, ext1), (x2, y2, ext2) = points
            x1, y1 = int(x1), int(y1)
            x2, y2 = coordinate(x2, x1), coordinate(y2, y1)
            start = int(ext1) if ext1 else width // 2
            end = int(ext2) if ext2 else width // 2
            routes.append(f"{layer} {width} ( {x1} {y1} {start} ) ( {x2} {y2} {end} )")
        else:
            sys.exit(f"def_routing: unparsed routing of {name}: {statement}")
    return routes


def cell_sizes(paths):
    """Width and height of each cell and macro, in DEF units."""
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", read(path), re.M | re.S):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def low_shapes(routes):
    """Boxes of a net's shapes on M1 and M2 and its vias from them."""
    boxes = []
    for route in routes:
        words = route.replace("(", " ").replace(")", " ").split()
        layer = words[0]
        if layer not in ("M1", "M2"):
            continue
        if len(words) == 5:
            x, y = int(words[2]), int(words[3])
            boxes.append((x - 50, y - 50, x + 50, y + 50))
        else:
            width = int(words[1])
            x1, y1, e1, x2, y2, e2 = (int(word) for word in words[2:8])
            half = width // 2
            if y1 == y2:
                boxes.append((min(x1, x2) - max(e1, e2), y1 - half, max(x1, x2) + max(e1, e2), y1 + half))
            else:
                boxes.append((x1 - half, min(y1, y2) - max(e1, e2), x1 + half, max(y1, y2) + max(e1, e2)))
    return boxes


def released_nets(text, nets, routed, sizes, widths, rules, margin, scope):
    """Kept nets whose M1 or M2 shapes pass over a cell of a routed net."""
    places = {}
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y in re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", match.group(1), re.M):
        places[name] = (master, int(x), int(y))
    grid = {}
    step = 2000
    for name, chunk in nets:
        if name not in routed:
            continue
        for inst in re.findall(r"\( (\S+) \S+ \)", chunk.split("+")[0]):
            if inst == "PIN" or inst not in places or (scope == "new" and not inst.startswith("eco_")):
                continue
            master, x, y = places[inst]
            width, height = sizes[master]
            box = (x - margin, y - margin, x + width + margin, y + height + margin)
            for column in range(box[0] // step, box[2] // step + 1):
                for row in range(box[1] // step, box[3] // step + 1):
                    grid.setdefault((column, row), []).append(box)
    released = set()
    for name, chunk in nets:
        if name in routed or "+ ROUTED" not in chunk:
            continue
        for x1, y1, x2, y2 in low_shapes(special_routes(name, chunk, widths, rules)):
            hit = any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2
                      for column in range(x1 // step, x2 // step + 1)
                      for row in range(y1 // step, y2 // step + 1)
                      for bx1, by1, bx2, by2 in grid.get((column, row), ()))
            if hit:
                released.add(name)
                break
    return released


def hold(args):
    text = read(args.defin)
    routed = set(read(args.nets).split())
    widths = layer_widths(args.lef)
    rules = rule_widths(text)
    head, specials, tail = section(text, "SPECIALNETS")
    middle, nets, rest = section(tail, "NETS")
    if args.release:
        routed |= set(read(args.release).split()) & {name for name, _ in nets}
    if args.cell_lef:
        released = released_nets(text, nets, routed, cell_sizes(args.cell_lef), widths, rules,
                                 args.margin, args.scope)
        print(f"def_routing: {len(released)} kept nets pass over cells of the routed nets and are routed too")
        routed |= released
    with open(args.out + ".nets", "w") as handle:
        handle.write("\n".join(sorted(routed)) + "\n")
    kept = []
    for name, chunk in nets:
        if name in routed:
            kept.append((name, chunk))
            continue
        header = chunk.split("+ ROUTED")[0]
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip().rstrip(";").rstrip()
        routes = special_routes(name, chunk, widths, rules) if "+ ROUTED" in chunk else []
        lines = [header]
        for index, route in enumerate(routes):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + route)
        lines[-1] += " ;"
        specials.append((name, "\n".join(lines)))
    missing = routed - {name for name, _ in kept}
    if missing:
        sys.exit(f"def_routing: nets to route not in the DEF: {sorted(missing)[:5]}")
    text = join_section(head, "SPECIALNETS", specials, join_section(middle, "NETS", kept, rest))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"def_routing: {len(specials)} special nets, {len(kept)} nets to route")


def splice(args):
    text = read(args.defin)
    routed = dict(section(read(args.routed), "NETS")[1])
    head, nets, tail = section(text, "NETS")
    count = 0
    for index, (name, chunk) in enumerate(nets):
        if name in routed:
            nets[index] = (name, routed.pop(name))
            count += 1
    if routed:
        sys.exit(f"def_routing: routed nets not in the patched DEF: {sorted(routed)[:5]}")
    with open(args.out, "w") as handle:
        handle.write(join_section(head, "NETS", nets, tail))
    print(f"def_routing: {count} routed nets spliced")


def blockers(args):
    """Kept nets that the router names in a violation against a routed net."""
    routed = set(read(args.nets).split())
    found = set()
    for line in read(args.report).splitlines():
        if line.strip().startswith("srcs:"):
            names = re.findall(r"net:(\S+)", line)
            if any(name in routed for name in names):
                found |= {name for name in names if name not in routed and name not in ("VDD", "VSS")}
    for name in sorted(found):
        print(name)


def clear_fill(args):
    """Fill cells with no signal wire or via on M1 or M2 over their rows' inside."""
    text = read(args.defin)
    widths = layer_widths(args.lef)
    rules = rule_widths(text)
    sizes = cell_sizes(args.cell_lef)
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    fills = []
    for name, master, x, y in re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", match.group(1), re.M):
        if master.startswith(("FILLER", "DECAP")):
            width, height = sizes[master]
            fills.append((name, int(x), int(y), width, height))
    _, nets, _ = section(text[text.index("\nEND SPECIALNETS"):], "NETS")
    step = 2000
    grid = {}
    for name, chunk in nets:
        if "+ ROUTED" not in chunk:
            continue
        for box in low_shapes(special_routes(name, chunk, widths, rules)):
            for column in range(box[0] // step, box[2] // step + 1):
                for row in range(box[1] // step, box[3] // step + 1):
                    grid.setdefault((column, row), []).append(box)
    # the supply rails on the row edges are not counted
    rail = args.rail
    clear = []
    for name, x, y, width, height in fills:
        x1, y1, x2, y2 = x, y + rail, x + width, y + height - rail
        hit = any(bx1 < x2 and x1 < bx2 and by1 < y2 and y1 < by2
                  for column in range(x1 // step, x2 // step + 1)
                  for row in range(y1 // step, y2 // step + 1)
                  for bx1, by1, bx2, by2 in grid.get((column, row), ()))
        if not hit:
            clear.append(name)
    with open(args.out, "w") as handle:
        handle.write("\n".join(clear) + "\n")
    print(f"def_routing: {len(clear)} of {len(fills)} fill cells have no signal wire on M1 or M2")


def via_shapes(lef_path):
    """Metal rectangles of each via of the technology LEF, in DEF units."""
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", read(lef_path), re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer and layer.startswith("M"):
                shapes.append((layer, *(round(float(value) * 1000) for value in words[1:5])))
        vias[name] = shapes
    return vias


def metal_boxes(routes, vias):
    """Rectangles of a net's special wiring, by metal layer."""
    boxes = []
    for route in routes:
        words = route.replace("(", " ").replace(")", " ").split()
        if len(words) == 5:
            x, y = int(words[2]), int(words[3])
            for layer, x1, y1, x2, y2 in vias.get(words[4], ()):
                boxes.append((layer, x + x1, y + y1, x + x2, y + y2))
        else:
            layer, width = words[0], int(words[1])
            x1, y1, e1, x2, y2, e2 = (int(word) for word in words[2:8])
            half = width // 2
            if y1 == y2:
                boxes.append((layer, min(x1, x2) - (e1 if x1 <= x2 else e2), y1 - half,
                              max(x1, x2) + (e2 if x1 <= x2 else e1), y1 + half))
            else:
                boxes.append((layer, x1 - half, min(y1, y2) - (e1 if y1 <= y2 else e2),
                              x1 + half, max(y1, y2) + (e2 if y1 <= y2 else e1)))
    return boxes


def merged(boxes):
    """A net's shapes merged into polygons, by metal layer."""
    import klayout.db as db
    regions = {}
    for layer, x1, y1, x2, y2 in boxes:
        regions.setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
    for region in regions.values():
        region.merge()
    return regions


def convex_corners(region):
    points = []
    for polygon in region.each():
        hull = list(polygon.each_point_hull())
        for index, point in enumerate(hull):
            before, after = hull[index - 1], hull[(index + 1) % len(hull)]
            # the hull runs clockwise, so a right turn is a convex corner
            if (point.x - before.x) * (after.y - point.y) - (point.y - before.y) * (after.x - point.x) < 0:
                points.append((point.x, point.y))
    return points


def corners(args):
    """Kept nets with a convex corner diagonally next to one of a routed net.

    The router keeps routed wires clear of the special wires of kept nets,
    but it does not check corner spacing against them. A kept net with a
    convex corner closer than the given distance to a convex corner of a
    routed net on the same metal, with the gap between them outside both, is
    named so that the next round routes it too.
    """
    import klayout.db as db
    text = read(args.routed)
    widths = layer_widths(args.lef)
    vias = via_shapes(args.lef)
    rules = rule_widths(text)
    routed = set(read(args.nets).split())
    step = 2000
    grid = {}
    for name, chunk in section(text, "NETS")[1]:
        if "+ ROUTED" not in chunk:
            continue
        for layer, region in merged(metal_boxes(special_routes(name, chunk, widths, rules), vias)).items():
            for x, y in convex_corners(region):
                grid.setdefault((layer, x // step, y // step), []).append((x, y, region))
    distance = args.distance
    found = set()
    for name, chunk in section(read(args.held), "SPECIALNETS")[1]:
        if name in routed or name in ("VDD", "VSS") or "+ ROUTED" not in chunk:
            continue
        routes = [re.sub(r"^(\+ ROUTED|NEW) ", "", line.strip()).rstrip(" ;")
                  for line in chunk.splitlines() if line.strip().startswith(("+ ROUTED", "NEW"))]
        boxes = metal_boxes(routes, vias)
        if not any(grid.get((layer, column, row))
                   for layer, x1, y1, x2, y2 in boxes
                   for column in range((x1 - distance) // step, (x2 + distance) // step + 1)
                   for row in range((y1 - distance) // step, (y2 + distance) // step + 1)):
            continue
        for layer, region in merged(boxes).items():
            for x, y in convex_corners(region):
                for column in range((x - distance) // step, (x + distance) // step + 1):
                    for row in range((y - distance) // step, (y + distance) // step + 1):
                        for other_x, other_y, other in grid.get((layer, column, row), ()):
                            dx, dy = abs(other_x - x), abs(other_y - y)
                            if dx == 0 or dy == 0 or dx * dx + dy * dy >= distance * distance:
                                continue
                            middle = db.Region(db.Box((x + other_x) // 2 - 1, (y + other_y) // 2 - 1,
                                                      (x + other_x) // 2 + 1, (y + other_y) // 2 + 1))
                            if (middle & region).is_empty() and (middle & other).is_empty():
                                found.add(name)
    for name in sorted(found):
        print(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="defin", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", required=True)
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--release")
    hold_parser.add_argument("--cell-lef", nargs="*", default=[])
    hold_parser.add_argument("--margin", type=int, default=36)
    hold_parser.add_argument("--scope", choices=("new", "all"), default="new")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="defin", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--out", required=True)
    clear_parser = commands.add_parser("clear")
    clear_parser.add_argument("--def", dest="defin", required=True)
    clear_parser.add_argument("--lef", required=True)
    clear_parser.add_argument("--cell-lef", nargs="*", required=True)
    clear_parser.add_argument("--rail", type=int, default=18)
    clear_parser.add_argument("--out", required=True)
    corners_parser = commands.add_parser("corners")
    corners_parser.add_argument("--routed", required=True)
    corners_parser.add_argument("--held", required=True)
    corners_parser.add_argument("--nets", required=True)
    corners_parser.add_argument("--lef", required=True)
    corners_parser.add_argument("--distance", type=int, default=20)
    blockers_parser = commands.add_parser("blockers")
    blockers_parser.add_argument("--report", required=True)
    blockers_parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "blockers": blockers, "clear": clear_fill, "corners": corners}[args.command](args)


if __name__ == "__main__":
    main()
