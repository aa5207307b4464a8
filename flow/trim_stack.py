#!/usr/bin/env python3
"""Write the seven-metal technology views of the installed ASAP7 kit."""

import argparse
import os
import re
import sys

# V9 only reaches M9, and Pad only sits on V9, so both go with M8 and M9:
# left in, Pad would become a routing layer directly above M7.
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
TOP_METAL = 7


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {path}")


def trim_lef(text):
    """Drop the LAYER, VIA and VIARULE blocks of the removed layers."""
    lines = text.splitlines(keepends=True)
    kept, block, block_name = [], [], None
    start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    removed_blocks = []
    for line in lines:
        if block_name is None:
            found = start.match(line)
            if found:
                block_name, block = found.group(2), [line]
                if re.match(rf"^END\s+{re.escape(block_name)}\s*$", line):
                    block_name = None
                    kept.extend(block)
                continue
            kept.append(line)
            continue
        block.append(line)
        if re.match(rf"^END\s+{re.escape(block_name)}\s*$", line):
            body = "".join(block)
            header = block[0].split()
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            if (header[0] == "LAYER" and header[1] in REMOVED_LAYERS) or layers & REMOVED_LAYERS:
                removed_blocks.append(f"{header[0]} {header[1]}")
            else:
                kept.extend(block)
            block_name = None
    trimmed = "".join(kept)
    for name in REMOVED_LAYERS:
        if re.search(rf"\b{name}\b", re.sub(r"#.*", "", trimmed)):
            sys.exit(f"trim_stack: {name} is still named in the technology LEF")
    return trimmed, removed_blocks


def trim_set_rc(text):
    kept = [line for line in text.splitlines(keepends=True)
            if not re.search(r"-(layer|via)\s+(%s)\b" % "|".join(REMOVED_LAYERS), line)]
    return "".join(kept)


def trim_tracks(text):
    kept = [line for line in text.splitlines(keepends=True)
            if not re.match(r"^\s*make_tracks\s+(%s)\b" % "|".join(REMOVED_LAYERS), line)]
    return "".join(kept)


def trim_rcx(text):
    """Keep the coupling tables among M1 to M7 only.

    Sections are 'Metal N KIND' with a width table, followed by tables
    'Metal N KIND k' or 'Metal N OVER i UNDER k' that each end in END DIST.
    The new top metal gets empty UNDER and DIAGUNDER tables and no OVERUNDER,
    as the kit writes its own top metal.
    """
    lines = text.splitlines(keepends=True)
    out, index = [], 0
    section, drop_table = None, False
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["LayerCount"]:
            out.append(f"LayerCount {TOP_METAL}\n")
            index += 1
            continue
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            if len(words) == 3:
                section = (metal, words[2])
                header = [line]
                index += 1
                if index < len(lines) and lines[index].startswith("WIDTH Table"):
                    header.append(lines[index])
                    index += 1
                if metal > TOP_METAL:
                    drop_table = True
                    continue
                if metal == TOP_METAL and words[2] == "OVERUNDER":
                    drop_table = True
                    continue
                if metal == TOP_METAL and words[2] in ("UNDER", "DIAGUNDER"):
                    out.append(line)
                    out.append("WIDTH Table 0 entries: \n")
                    drop_table = True
                    continue
                drop_table = False
                out.extend(header)
                continue
            others = [int(word) for word in words[3:] if word.isdigit()]
            above = [layer for layer in others if layer > metal]
            drop_table = metal > TOP_METAL or any(layer > TOP_METAL for layer in above)
            if metal == TOP_METAL and section and section[1] in ("UNDER", "DIAGUNDER", "OVERUNDER"):
                drop_table = True
        if line.startswith("END DensityModel"):
            out.append(line)
            index += 1
            continue
        if not drop_table:
            out.append(line)
        index += 1
    trimmed = "".join(out)
    for line in trimmed.splitlines():
        words = line.split()
        if words[:1] == ["Metal"] and any(word.isdigit() and int(word) > TOP_METAL for word in words[1:]):
            sys.exit(f"trim_stack: RC rules still hold '{line}'")
    return trimmed


def trim_lyt(text, kit_dir, lef_files):
    def keep_map_entry(entry):
        name = entry.strip("'").split(":")[0].strip()
        return name.split(".")[0] not in REMOVED_LAYERS

    def trim_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        return "layer_map(" + ";".join(entry for entry in entries if keep_map_entry(entry)) + ")"

    text = re.sub(r"layer_map\(((?:'[^']*';?)+)\)", trim_map, text)
    text = "".join(line for line in text.splitlines(keepends=True)
                   if not re.search(r"<connection>[^<]*\b(%s)\b" % "|".join(REMOVED_LAYERS), line)
                   and not re.search(r"<symbols>(%s)=" % "|".join(REMOVED_LAYERS), line))
    text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{kit_dir}/KLayout</base-path>", text)
    text = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                  f"<layer-properties_file>{kit_dir}/KLayout/asap7.lyp</layer-properties_file>", text)
    lefs = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", lefs, text)
    for name in ("M8", "M9", "V7", "V8", "V9"):
        if re.search(rf"'{name}[ .:]", text) or re.search(rf"\b{name}=", text):
            sys.exit(f"trim_stack: {name} is still in the layer map")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs for the KLayout reader")
    args = parser.parse_args()
    kit = os.path.realpath(args.kit)
    os.makedirs(args.out, exist_ok=True)

    tech_lef, removed = trim_lef(read(f"{kit}/lef/asap7_tech_1x_201209.lef"))
    tech_path = os.path.join(os.path.realpath(args.out), "asap7_tech_m7.lef")
    write(tech_path, tech_lef)
    print("removed: " + ", ".join(removed))

    write(os.path.join(args.out, "setRC.tcl"), trim_set_rc(read(f"{kit}/setRC.tcl")))
    write(os.path.join(args.out, "rcx_patterns.rules"), trim_rcx(read(f"{kit}/rcx_patterns.rules")))
    write(os.path.join(args.out, "tracks.tcl"), trim_tracks(read(f"{kit}/openRoad/make_tracks.tcl")))
    write(os.path.join(args.out, "asap7_m7.lyt"),
          trim_lyt(read(f"{kit}/KLayout/asap7.lyt"), kit, [tech_path] + [os.path.realpath(p) for p in args.lef]))


if __name__ == "__main__":
    main()
