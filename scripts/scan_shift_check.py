#!/usr/bin/env python3
"""Scan shift through every chain of the stitched netlist, in Icarus."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist_sim import (REPO, CheckError, liberty_cell_models, macro_models, read_netlist, run,
                         support_models)

BENCH = REPO / "tests" / "scan_shift_tb.sv"
CHAINS = 8
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_")


def canonical(name):
    return name.lstrip("\\").strip()


def trace_chains(netlist):
    """Flop names, length and inversion parity of each chain, from scan_in[k] to scan_out[k]."""
    _, instances, assigns = read_netlist(netlist)

    # assigns join nets
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in assigns.items():
        left, right = root(canonical(left)), root(canonical(right))
        if left != right:
            alias[left] = right

    sinks = defaultdict(list)
    flops = {}
    for cell, name, pins in instances:
        pins = {pin: root(canonical(net)) for pin, net in pins.items()}
        if SCAN_FLOP.match(cell):
            flops[name] = pins
            if "SI" in pins:
                sinks[pins["SI"]].append(("SI", name, None))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins and "Y" in pins:
                sinks[pins["A"]].append(("A", pins["Y"], bool(INVERTER.match(cell))))

    outputs = {root(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    # next stage: the SI pins and scan outputs behind a net, through buffers and inverters
    def reach(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("out", outputs[net], inversions))
            for kind, target, inverting in sinks.get(net, []):
                if kind == "SI":
                    found.append(("flop", target, inversions))
                else:
                    pending.append((target, inversions + inverting))
        return found

    chains = []
    used = set()
    problems = []
    for chain in range(CHAINS):
        net = root(f"scan_in[{chain}]")
        members = []
        inversions = 0
        while True:
            found = reach(net)
            if len(found) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                targets = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                problems.append(f"chain {chain}: after {where} the scan path reaches {targets}")
                break
            kind, target, extra = found[0]
            inversions += extra
            if kind == "out":
                if target != chain:
                    problems.append(f"chain {chain} ends at scan_out[{target}]")
                elif not members:
                    problems.append(f"chain {chain} has no flops")
                else:
                    chains.append((chain, members, inversions % 2))
                break
            if target in used:
                problems.append(f"chain {chain}: {target} is reached twice")
                break
            used.add(target)
            members.append(target)
            inversions += 1
            net = flops[target].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {target} has no QN net")
                break

    unchained = len(flops) - len(used)
    if unchained and not problems:
        problems.append(f"{unchained} scan flops are on no chain")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(REPO / "build" / "flow" / "final" / "bseg.v"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default=str(REPO / "build" / "verif" / "scan_shift"))
    args = parser.parse_args()
    work_dir = Path(args.work)
    netlist = Path(args.netlist)

    try:
        if not netlist.exists():
            raise CheckError(f"missing netlist {netlist}")
        chains, problems = trace_chains(netlist)
        if problems:
            for problem in problems:
                print(problem)
            print(f"FAIL scan shift: {len(problems)} chain problems in {netlist.name}")
            return 1

        work_dir.mkdir(parents=True, exist_ok=True)
        _, instances, _ = read_netlist(netlist)
        cells = liberty_cell_models(work_dir)
        support = support_models({cell for cell, _, _ in instances}, work_dir)
        image = work_dir / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(BENCH),
                   str(netlist), str(cells), str(support)] + macro_models()
        status, output = run(command, timeout=600)
        (work_dir / "compile.log").write_text(output)
        if status != 0:
            errors = [line for line in output.splitlines() if "error" in line.lower()]
            raise CheckError("iverilog failed: " + (errors[0] if errors else output.strip()[-200:]))

        plusargs = []
        for chain, members, invert in chains:
            plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={invert}"]
        status, output = run(["vvp", "-n", str(image)] + plusargs, timeout=args.timeout)
        (work_dir / "sim.log").write_text(output)
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        return 1

    lines = [line for line in output.splitlines() if line.startswith("scan_shift_tb: ")]
    verdicts = [line for line in lines if re.match(r"scan_shift_tb: (PASS|FAIL)", line)]
    for line in lines:
        if line not in verdicts:
            print(line)
    if status != 0 or len(verdicts) != 1:
        print(f"FAIL scan shift: simulation ended without a verdict (exit {status}), see {work_dir}/sim.log")
        return 1
    passed = verdicts[0].startswith("scan_shift_tb: PASS")
    lengths = " ".join(str(len(members)) for _, members, _ in chains)
    print(("PASS" if passed else "FAIL") + f" scan shift ({netlist.name}, lengths {lengths}): "
          + verdicts[0].split(": ", 1)[1])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
