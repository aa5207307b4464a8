#!/usr/bin/env python3
"""Write the SymbiYosys file of the histogram pending-carry proof, or list its tasks.

The same layers run for each of the three histograms, once with the small
weights of the no-wrap proof and once with the tight weights of the two-carry
bound (tasks bound_*). The deliberately false twins run on histogram 0.
Tasks lowest_first_* check the bound and the no-wrap assertion with the flush
order of mutant 0 of the second mutant draw, and both must fail.
"""
import argparse
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HISTOGRAMS = (0, 1, 2)

# layer name, CHECK_LAYER, engine tag
LAYERS = [("links", 1, "linkcheck"), ("bins", 2, "layered")]
LAYERS += [(f"level{level}", 2 + level, "layered") for level in range(1, 7)]
LAYERS += [("identity", 9, "sums"), ("select", 10, "layered"), ("budget", 11, "layered"),
           ("queue", 12, "layered"), ("limits", 13, "layered"), ("prove", 14, "layered")]
TOP_LAYER = 10

FALSE_TWINS = [("false_links", 1, "-D FALSE_LINK"), ("false_bins", 2, "-D FALSE_TREE"),
               ("false_tree", 5, "-D FALSE_TREE"), ("false_select", 10, "-D FALSE_SELECT"),
               ("false_prove", 11, "-D FALSE_BUDGET")]

# Mutant 0 of the second draw flushes histogram 1 lowest bin first. Its tasks cut the RTL's
# flush_bin and let the bench drive it in that order (LOWEST_FIRST) on a fixed close schedule
# (CLOSE_SCHEDULE), so rtl/ stays as it is. The schedule holds three carries in bin 63 at step 323
# and wraps it at step 331. bmc3 checks only from the step given here on (-S), just before the
# failures, which saves most of its time.
# name, define, first step checked, depth
LOWEST_FIRST_HISTOGRAM = 1
LOWEST_FIRST = [("lowest_first_bound", "-D PENDING_BOUND", 315, 340), ("lowest_first_wrap", "", 320, 340)]

SOURCES = "histogram_ram.sv bseg_hist.sv bseg_csr.sv histogram_carry.sv --top histogram_carry"


def proof_tasks():
    """Every proof task: {name: (histogram, read_slang defines, tags, cut)}."""
    tasks = {}
    for histogram in HISTOGRAMS:
        suffix = f"_h{histogram}"
        tasks["spacing" + suffix] = (histogram, "-D READ_SPACING", ["spacing", "pdr"], None)
        for bound in (False, True):
            for name, layer, engine in LAYERS:
                defines = f"-D CARRY_INVARIANT -D CHECK_LAYER={layer}"
                if bound:
                    defines += " -D TWO_COUNT_WEIGHTS"
                    name = "bound" if name == "prove" else "bound_" + name
                    if name == "bound":
                        defines += " -D PENDING_BOUND"
                tags = [engine] + (["layer"] if layer < 14 else [])
                cut = None
                if name.endswith(tuple(f"level{level}" for level in range(1, 7))):
                    cut = f"sums{int(name[-1]) - 1}"
                elif layer >= TOP_LAYER:
                    cut = "sums6"
                tasks[name + suffix] = (histogram, defines, tags, cut)
    return tasks


def false_tasks():
    tasks = {}
    for name, layer, define in FALSE_TWINS:
        cut = "sums2" if name == "false_tree" else "sums6" if name == "false_select" else None
        tasks[name] = (0, f"-D CARRY_INVARIANT -D CHECK_LAYER={layer} {define}", ["falsebmc", "layer"], cut)
    tasks["false_bound"] = (0, "-D FALSE_BOUND", ["pdr"], None)
    for name, define, _, _ in LOWEST_FIRST:
        defines = f"-D LOWEST_FIRST -D CLOSE_SCHEDULE {define}".strip()
        cut = f"hist.histogram[{LOWEST_FIRST_HISTOGRAM}].flush_bin"
        tasks[f"{name}_h{LOWEST_FIRST_HISTOGRAM}"] = (LOWEST_FIRST_HISTOGRAM, defines, ["lowest"], cut)
    return tasks


def sby_text(rtl=os.path.join(ROOT, "rtl")):
    tasks = {**proof_tasks(), **false_tasks()}
    lines = ["# Written by formal/histogram_tasks.py; edit that script, not this file.", "", "[tasks]"]
    for name, (histogram, _, tags, _) in tasks.items():
        lines.append(" ".join([name] + tags + ([] if "spacing" in tags else [f"hist{histogram}"])))
    lines += ["", "[options]", "mode prove", "aigsmt z3"]
    for tag in ("layered", "sums", "linkcheck"):
        lines += [f"{tag}: depth 1", f"{tag}: timeout 10800"]
    lines += ["spacing: timeout 10800", "falsebmc: mode bmc", "falsebmc: depth 24", "lowest: mode bmc"]
    for name, _, _, depth in LOWEST_FIRST:
        lines.append(f"{name}_h{LOWEST_FIRST_HISTOGRAM}: depth {depth}")
    lines += ["", "[engines]", "pdr: abc pdr", "layered: smtbmc z3", "sums: smtbmc z3",
              "linkcheck: smtbmc --unroll z3 -- --noincr", "falsebmc: abc bmc3"]
    for name, _, first, _ in LOWEST_FIRST:
        lines.append(f"{name}_h{LOWEST_FIRST_HISTOGRAM}: abc bmc3 -S {first}")
    lines += ["", "[script]", "read_verilog -formal -sv macro_stubs.sv"]
    for name, (histogram, defines, _, _) in tasks.items():
        lines.append(f"{name}: read_slang -D HISTOGRAM={histogram} {defines} {SOURCES}")
    lines += ["hierarchy -top histogram_carry", "proc", "flatten"]
    for name, (_, _, _, cut) in tasks.items():
        if cut:
            lines.append(f"{name}: cutpoint w:{cut}")
    lines.append("spacing: chformal -remove w:hist.histogram*.pending %co* t:$check %i")
    for histogram in HISTOGRAMS:
        others = " ".join(f"w:hist.histogram[{other}].pending" for other in HISTOGRAMS if other != histogram)
        lines.append(f"hist{histogram}: chformal -remove {others} %u %co* t:$check %i")
    lines.append("layer: chformal -remove t:$check a:src=*bseg_hist.sv* %i")
    # The identity task keeps every adder at its full width: wreduce would narrow the sums.
    lines += ["sums: opt_expr -keepdc", "sums: opt_clean", "sums: opt -noff -keepdc", "sums: opt_clean", "sums: check"]
    for tag in ("pdr", "layered", "linkcheck", "falsebmc", "lowest"):
        lines.append(f"{tag}: prep -top histogram_carry")
    lines += ["", "[files]"]
    lines += [os.path.join(ROOT, "formal", name) for name in ("macro_stubs.sv", "histogram_carry.sv")]
    lines += [os.path.join(rtl, name) for name in ("histogram_ram.sv", "bseg_hist.sv", "bseg_csr.sv")]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", choices=["proofs", "false"], help="print the task names of one kind")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL to prove")
    arguments = parser.parse_args()
    if arguments.list == "proofs":
        print(" ".join(proof_tasks()))
    elif arguments.list == "false":
        print(" ".join(false_tasks()))
    else:
        print(sby_text(arguments.rtl), end="")


if __name__ == "__main__":
    main()
