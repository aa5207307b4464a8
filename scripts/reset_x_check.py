#!/usr/bin/env python3
"""Four-state reset check in Icarus: no control output is X or Z once reset has acted."""

import argparse
import shutil
import sys
import tempfile
from pathlib import Path

from netlist_sim import (REPO, CheckError, kit_model_libraries, liberty_cell_models, macro_models,
                         read_netlist, rtl_files, run, support_models)

BENCH = REPO / "tests" / "reset_x_tb.sv"


def simulate(sources, libraries, work_dir, cycles, timeout):
    work_dir.mkdir(parents=True, exist_ok=True)
    image = work_dir / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image), str(BENCH)]
    status, output = run(command + sources + libraries, timeout=600)
    (work_dir / "compile.log").write_text(output)
    if status != 0:
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        raise CheckError("iverilog failed: " + (errors[0] if errors else output.strip()[-200:]))

    status, output = run(["vvp", "-n", str(image), f"+cycles={cycles}"], timeout=timeout)
    (work_dir / "sim.log").write_text(output)
    verdicts = [line for line in output.splitlines() if line.startswith("reset_x_tb: PASS")
                or line.startswith("reset_x_tb: FAIL")]
    if status != 0 or len(verdicts) != 1:
        raise CheckError(f"simulation ended without a verdict (exit {status}), see {work_dir}/sim.log")
    unknown = [line for line in output.splitlines() if line.startswith("reset_x_tb: ")
               and "PASS" not in line and "FAIL" not in line]
    return verdicts[0].startswith("reset_x_tb: PASS"), verdicts[0], unknown


def rtl_sources(rtl_dir=None):
    files = rtl_files()
    if rtl_dir:
        files = [str(rtl_dir / Path(name).name) for name in files]
    return files + macro_models(), kit_model_libraries()


def netlist_sources(netlist, work_dir):
    if not Path(netlist).exists():
        raise CheckError(f"missing netlist {netlist}")
    work_dir.mkdir(parents=True, exist_ok=True)
    _, instances, _ = read_netlist(netlist)
    cell_types = {cell for cell, _, _ in instances}
    cells = liberty_cell_models(work_dir)
    support = support_models(cell_types, work_dir)
    return [str(netlist), str(cells), str(support)] + macro_models(), []


# Self-test: the scan outputs lose their tie in a copy of the RTL, so they float.
def self_test(work_dir, cycles):
    with tempfile.TemporaryDirectory(prefix="reset_x_") as scratch:
        rtl_dir = Path(scratch)
        for name in rtl_files():
            shutil.copy(name, rtl_dir)
        top = rtl_dir / "bseg.sv"
        text = top.read_text()
        tie = "assign scan_out = '0;"
        if tie not in text:
            raise CheckError("self-test: scan_out tie not found in bseg.sv")
        top.write_text(text.replace(tie, ""))
        sources, libraries = rtl_sources(rtl_dir)
        passed, verdict, unknown = simulate(sources, libraries, work_dir, cycles, timeout=300)
    caught = not passed and any(line.startswith("reset_x_tb: scan_out") for line in unknown)
    return caught, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default=str(REPO / "build" / "verif" / "reset_x"))
    parser.add_argument("--self-test", action="store_true",
                        help="run on an RTL copy with floating scan outputs, which must fail")
    args = parser.parse_args()
    work_dir = Path(args.work)

    try:
        if args.self_test:
            caught, verdict = self_test(work_dir / "self_test", args.cycles)
            print(("PASS" if caught else "FAIL") + f" reset X self-test: broken copy gave '{verdict}'")
            return 0 if caught else 1
        if args.netlist:
            label = Path(args.netlist).name
            sources, libraries = netlist_sources(args.netlist, work_dir)
        else:
            label = "RTL"
            sources, libraries = rtl_sources()
        passed, verdict, unknown = simulate(sources, libraries, work_dir, args.cycles, args.timeout)
    except CheckError as error:
        print(f"FAIL reset X check: {error}")
        return 1

    for line in unknown:
        print(line)
    print(("PASS" if passed else "FAIL") + f" reset X check ({label}): {verdict.split(': ', 1)[1]}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
