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


def hold(args):
    text = read(args.defin)
    routed = set(read(args.nets).split())
    widths = layer_widths(args.lef)
    rules = rule_widths(text)
    head, specials, tail = section(text, "SPECIALNETS")
    middle, nets, rest = section(tail, "NETS")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="defin", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", required=True)
    hold_parser.add_argument("--out", required=True)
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
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "clear": clear_fill}[args.command](args)


if __name__ == "__main__":
    main()
